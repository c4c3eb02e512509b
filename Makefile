# ==============================================================================
# Makefile -- build, test and hand-off targets for lpd
# ==============================================================================

SHELL      := /bin/bash
BUILD      := build
TOP        := lpd

.PHONY: all signoff signoff-base signoff-eco synth-base ci ci-function ci-sources ci-layout check-flow clean

all: views

# The layout of every release starts from the release 1.3 database, which is
# rebuilt from the frozen release 1.3 sources. The sources at the top of the
# tree carry the newest function, which reaches the layout as a metal-only
# ECO (eco/metal.mk) and is proved against their own synthesis.
BASE_DESIGN    = frozen/release-1.3/design.json
BASE_SYNTH_DIR = $(BUILD)/synth-1.3
SYNTH_NETLIST  = $(BASE_SYNTH_DIR)/$(TOP).v
SYNTH_SDC      = $(BASE_SYNTH_DIR)/$(TOP).sdc

# Tool-specific recipes and flow stages
include tools/tools.mk
include tools/pnr.mk
include flow/flow.mk
include eco/eco.mk
include eco/metal.mk
include tools/sim.mk
include model/model.mk
include scripts/checks.mk
include scripts/picture.mk
include scripts/leakage.mk
include scripts/spares.mk
include tests/bench/entry_fill.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The level is signed off on the metal-only ECO's layout (release 1.4 on).
# The base and leakage ECO configurations judge the release 1.3 layout that
# it starts from, with the release 1.3 function.
SIGNOFF        = signoff run signoff/$(TOP).toml
SIGNOFF_ECO    = signoff run signoff/$(TOP)_eco.toml
SIGNOFF_LEVEL  = signoff run signoff/$(TOP)_metal.toml
SIGNOFF_ARGS  ?=
PENDING        = signoff/pending
# The hold ECO stage stops by itself on a router violation of its own.
FLOW_SUMMARIES = $(FLOW_REPORTS)/5_1_grt_summary.rpt $(FLOW_REPORTS)/5_route_summary.rpt \
                 $(ECO_REPORTS)/6_final_summary.rpt $(VT_REPORTS)/6_final_summary.rpt \
                 $(METAL_REPORTS)/6_final_summary.rpt

# The final netlist against the RTL, with the register map of the spare
# flops that the metal-only ECO took into use
FINAL_EQUIV    = $(MAKE) equiv NETLIST=$(FINAL_DIR)/$(TOP).v \
                   EQUIV_REGISTER_MAP=$(abspath $(METAL_REPORTS))/metal_registers.tsv

ci: ci-function ci-sources ci-layout

# Lock, sources, testbench, coverage and mutants, and the testbench at 32
# offsets and with a planted write-order fault
ci-function:
	$(SIGNOFF_LEVEL) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci-function
	$(MAKE) sim-offsets32 sim-write-order sim-entry-fill-mutants

# Corpus, memory list and the withdrawn-shape check's own cases
ci-sources:
	tclsh tests/cases/gen_corpus.tcl -check $(BUILD)/corpus-check
	$(MAKE) check-memory-list check-withdrawn-selftest check-leakage-selftest check-spares-selftest

# Full-size flow through detailed routing and both ECOs, their checks, early
# sign-off on the placed layout and equivalence of the final netlist
ci-layout:
	$(MAKE) synth synth-base
	$(MAKE) metal
	$(MAKE) check-floorplan check-withdrawn check-flow check-bump-sources leakage-ss check-spares
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.def --out $(BUILD)/signoff-ci-early
	$(FINAL_EQUIV)

check-flow:
	tclsh scripts/check_flow.tcl $(FINAL_DIR)/$(TOP).def $(PENDING) $(FLOW_SUMMARIES)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Rebuilds the level from the sources, base and ECO, and runs the sign-off
# command on the ECO's layout with the project's own checks. Its misses
# stand in signoff/pending.
signoff:
	$(MAKE) synth synth-base
	$(MAKE) views
	$(MAKE) check-floorplan check-withdrawn check-flow check-bump-sources leakage-ss check-spares
	$(FINAL_EQUIV)
	$(MAKE) scan-sim xprop-sim
	tclsh scripts/check_slvt.tcl $(FINAL_DIR)/$(TOP).def
	$(MAKE) clock-check
	$(SIGNOFF_LEVEL) -j 4 $(SIGNOFF_ARGS)

# Synthesis of the frozen release 1.3 sources, which the layout starts from
synth-base:
	$(MAKE) synth DESIGN_JSON=$(BASE_DESIGN) SYNTH_DIR=$(BASE_SYNTH_DIR)

# The release 1.3 databases alone, each in a folder of its own, judged
# against the release 1.3 function
signoff-base:
	$(MAKE) synth-base
	$(MAKE) eco
	$(SIGNOFF) -j 4 --out $(BUILD)/signoff-base $(SIGNOFF_ARGS)

signoff-eco:
	$(MAKE) synth-base
	$(MAKE) vt
	$(SIGNOFF_ECO) -j 4 --out $(BUILD)/signoff-eco $(SIGNOFF_ARGS)

clean:
	rm -rf $(BUILD)/*
