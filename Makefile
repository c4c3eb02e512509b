# ==============================================================================
# Makefile -- build, test and hand-off targets for lpd
# ==============================================================================

SHELL      := /bin/bash
BUILD      := build
TOP        := lpd

.PHONY: all signoff signoff-909 ci ci-function ci-sources ci-layout check-flow clean

all: views

# The 1.25 GHz grade: the RTL of the tree, closed at 800 ps on release
# 1.4's outline, pins and macros. Its final layout is the routed database
# after the closing ECO (flow/flow.mk) and the leakage recovery's threshold
# swap (flow/leakage.mk).

# Tool-specific recipes and flow stages
include tools/tools.mk
include tools/pnr.mk
include flow/flow.mk
include flow/leakage.mk
include tools/sim.mk
include model/model.mk
include scripts/checks.mk
include scripts/picture.mk
include scripts/leakage.mk
include scripts/spares.mk
include scripts/census.mk
include scripts/decode_fix.mk
include tests/bench/entry_fill.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/$(TOP)_1g25.toml
SIGNOFF_LEVEL  = signoff run $(SIGNOFF_CONFIG)
SIGNOFF_ARGS  ?=
PENDING        = signoff/pending
# The hold ECO stage stops by itself on a router violation of its own.
FLOW_SUMMARIES = $(FLOW_REPORTS)/5_1_grt_summary.rpt $(FLOW_REPORTS)/5_route_summary.rpt \
                 $(ECO_REPORTS)/6_final_summary.rpt $(LEAKAGE_REPORTS)/6_final_summary.rpt

# The routed netlist's cones are rebuilt by repair, so its proof takes the
# synthesis register map alone as a hint (tools/README.rst, section 4).
FINAL_EQUIV    = $(MAKE) equiv NETLIST=$(FINAL_DIR)/$(TOP).v EQUIV_HINT=map

ci: ci-function ci-sources ci-layout

# Lock, sources, testbench, coverage and mutants, and the testbench at 32
# offsets and with a planted write-order fault
ci-function:
	$(SIGNOFF_LEVEL) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci-function
	$(MAKE) sim-offsets32 sim-write-order sim-entry-fill-mutants

# Corpus, memory list and the planted cases of the own checks
ci-sources:
	tclsh tests/cases/gen_corpus.tcl -check $(BUILD)/corpus-check
	$(MAKE) check-memory-list check-withdrawn-selftest check-leakage-selftest check-spares-selftest \
	  check-census-selftest check-same-layout-selftest

# Full-size flow through detailed routing and the closing ECO, its checks,
# early sign-off on the placed layout and equivalence of the closing ECO's
# netlist. The leakage recovery (about 20 minutes more, with its sign-off
# extraction, run R33) would take CI past its 30-minute aim, so make signoff
# runs it and proves its netlist.
CI_LAYOUT = FINAL_DIR=$(BASE_DIR) \
            FLOW_SUMMARIES='$(filter-out $(LEAKAGE_REPORTS)/%,$(FLOW_SUMMARIES))' \
            WITHDRAWN_CHECK_FILES='$(filter-out $(LEAKAGE_DIR)/%,$(WITHDRAWN_CHECK_FILES))'

ci-layout:
	$(MAKE) synth
	$(MAKE) eco
	$(MAKE) $(CI_LAYOUT) check-floorplan check-withdrawn check-flow check-bump-sources leakage-ss \
	  check-spares
	$(SIGNOFF_LEVEL) --early $(FLOW_RESULTS)/3_place.def --out $(BUILD)/signoff-ci-early
	$(MAKE) equiv NETLIST=$(BASE_DIR)/$(TOP).v EQUIV_HINT=map

check-flow:
	tclsh scripts/check_flow.tcl $(FINAL_DIR)/$(TOP).def $(PENDING) $(FLOW_SUMMARIES)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Rebuilds the level from the sources and runs the sign-off command on the
# final layout with the project's own checks. Its misses stand in
# signoff/pending.
signoff:
	$(MAKE) synth
	$(MAKE) views
	$(MAKE) check-floorplan check-withdrawn check-flow check-bump-sources leakage-ss check-spares
	$(FINAL_EQUIV)
	$(MAKE) scan-sim xprop-sim
	tclsh scripts/check_slvt.tcl $(FINAL_DIR)/$(TOP).def
	$(MAKE) clock-check
	$(SIGNOFF_LEVEL) -j 4 $(SIGNOFF_ARGS)

# The same layout timed at the 1.1 GHz grade's 909 ps, the timing group
# alone. Run after make signoff, which builds the layout.
signoff-909:
	$(SIGNOFF_LEVEL) --only timing -D period=909 -j 4 --out $(BUILD)/signoff-909

clean:
	rm -rf $(BUILD)/*
