# ==============================================================================
# Makefile -- build, test and hand-off targets for lpd
# ==============================================================================

SHELL      := /bin/bash
BUILD      := build
TOP        := lpd

.PHONY: all signoff signoff-base ci ci-function ci-sources ci-layout check-flow clean

all: views

# Tool-specific recipes and flow stages
include tools/tools.mk
include tools/pnr.mk
include flow/flow.mk
include eco/eco.mk
include tools/sim.mk
include model/model.mk
include scripts/checks.mk
include scripts/picture.mk
include scripts/leakage.mk
include scripts/spares.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The level is signed off on the leakage ECO's layout. The base
# configuration judges the routed database that the ECO starts from.
SIGNOFF        = signoff run signoff/$(TOP).toml
SIGNOFF_ECO    = signoff run signoff/$(TOP)_eco.toml
SIGNOFF_ARGS  ?=
PENDING        = signoff/pending
# The hold ECO stage stops by itself on a router violation of its own.
FLOW_SUMMARIES = $(FLOW_REPORTS)/5_1_grt_summary.rpt $(FLOW_REPORTS)/5_route_summary.rpt \
                 $(ECO_REPORTS)/6_final_summary.rpt $(VT_REPORTS)/6_final_summary.rpt

ci: ci-function ci-sources ci-layout

# Lock, sources, testbench, coverage and mutants, and the testbench at 32
# offsets and with a planted write-order fault
ci-function:
	$(SIGNOFF_ECO) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci-function
	$(MAKE) sim-offsets32 sim-write-order

# Corpus, memory list and the withdrawn-shape check's own cases
ci-sources:
	tclsh tests/cases/gen_corpus.tcl -check $(BUILD)/corpus-check
	$(MAKE) check-memory-list check-withdrawn-selftest check-leakage-selftest check-spares-selftest

# Full-size flow through detailed routing and both ECOs, their checks, early
# sign-off on the placed layout and equivalence of the final netlist
ci-layout:
	$(MAKE) synth
	$(MAKE) vt
	$(MAKE) check-floorplan check-withdrawn check-flow check-bump-sources leakage-ss check-spares
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.def --out $(BUILD)/signoff-ci-early
	$(MAKE) equiv NETLIST=$(FINAL_DIR)/$(TOP).v

check-flow:
	tclsh scripts/check_flow.tcl $(FINAL_DIR)/$(TOP).def $(PENDING) $(FLOW_SUMMARIES)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Rebuilds the level from the sources, base and ECO, and runs the sign-off
# command on the ECO's layout with the project's own checks. Its misses
# stand in signoff/pending.
signoff:
	$(MAKE) synth
	$(MAKE) views
	$(MAKE) check-floorplan check-withdrawn check-flow check-bump-sources leakage-ss check-spares
	$(MAKE) equiv NETLIST=$(FINAL_DIR)/$(TOP).v
	$(MAKE) scan-sim xprop-sim
	tclsh scripts/check_slvt.tcl $(FINAL_DIR)/$(TOP).def
	$(MAKE) clock-check
	$(SIGNOFF_ECO) -j 4 $(SIGNOFF_ARGS)

# The base database alone, in a folder of its own
signoff-base:
	$(MAKE) synth
	$(MAKE) eco
	$(SIGNOFF) -j 4 --out $(BUILD)/signoff-base $(SIGNOFF_ARGS)

clean:
	rm -rf $(BUILD)/*
