# ==============================================================================
# checks.mk -- memory list, withdrawn-shape and bump checks
# ==============================================================================

.PHONY: memory-list check-memory-list check-withdrawn check-withdrawn-selftest clock-check \
        bump-sources check-bump-sources

# ------------------------------------------------------------------------------
# Memory list
# ------------------------------------------------------------------------------

MEMORY_LIST_ARGS := -use fakeram_256x64

memory-list:
	tclsh scripts/memory_list.tcl $(MEMORY_LIST_ARGS) -o flow/memory_list.mk

check-memory-list:
	mkdir -p $(BUILD)
	tclsh scripts/memory_list.tcl $(MEMORY_LIST_ARGS) -o $(BUILD)/memory_list.mk
	diff -u flow/memory_list.mk $(BUILD)/memory_list.mk

# ------------------------------------------------------------------------------
# Withdrawn SRAM shape
# ------------------------------------------------------------------------------

# The flow adds its DEF and GDS to this list. A file that is missing fails.
WITHDRAWN_CHECK_FILES += flow/memory_list.mk $(SYNTH_DIR)/$(TOP).v

check-withdrawn:
	tclsh scripts/check_withdrawn.tcl $(WITHDRAWN_CHECK_FILES)

# Each bad case must fail on its own, and the good cases must pass.
WITHDRAWN_CASES := $(BUILD)/withdrawn-cases

check-withdrawn-selftest:
	rm -rf $(WITHDRAWN_CASES)
	mkdir -p $(WITHDRAWN_CASES)
	$${PYTHON_EXE:-python3} tests/cases/withdrawn_gds.py $(WITHDRAWN_CASES)
	for bad in tests/cases/withdrawn_bad.v tests/cases/withdrawn_bad.def $(WITHDRAWN_CASES)/withdrawn_bad.gds; do \
	    result=$$(tclsh scripts/check_withdrawn.tcl $$bad); status=$$?; echo "$$result"; \
	    if [ $$status -ne 1 ] || ! grep -q '^FOUND' <<< "$$result"; then echo "selftest: $$bad not caught"; exit 1; fi; \
	done
	tclsh scripts/check_withdrawn.tcl tests/cases/withdrawn_good.v tests/cases/withdrawn_good.def \
	    $(WITHDRAWN_CASES)/withdrawn_good.gds

# ------------------------------------------------------------------------------
# Clock tree on the final layout
# ------------------------------------------------------------------------------

CLOCK_CHECKS := func-slow func-typical func-fast shift-slow shift-fast

clock-check: $(addprefix clock-check-,$(CLOCK_CHECKS))

clock-check-%:
	$(PNR) $(FINAL_VT) run RUN_SCRIPT=$(abspath scripts/check_clock_tree.tcl) \
	  RUN_LOG_NAME_STEM=check_clock_tree_$* \
	  CHECK_DEF=$(abspath $(FINAL_DIR))/$(TOP).def CHECK_SPEF=$(abspath $(FINAL_DIR))/$(TOP).spef \
	  CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	  CHECK_SDC=$(abspath constraints/$(word 1,$(subst -, ,$*)).sdc) \
	  CHECK_TYPICAL_MACRO_LIBS='$(MEMORY_LIBS_TYPICAL)'

# ------------------------------------------------------------------------------
# Supply bumps for the IR analysis
# ------------------------------------------------------------------------------

# The feed points follow the M9 straps, so a grid change needs a new file.
BUMP_SOURCES := signoff/$(TOP).bumps.toml
BUMP_DEF     ?= $(FINAL_DIR)/$(TOP).def

bump-sources:
	tclsh scripts/bump_sources.tcl -def $(BUMP_DEF) -out $(BUMP_SOURCES)

check-bump-sources:
	tclsh scripts/bump_sources.tcl -def $(BUMP_DEF) -out $(BUMP_SOURCES) -check

# ------------------------------------------------------------------------------
# Read-data paths, for the run records
# ------------------------------------------------------------------------------

.PHONY: read-paths

PATHS_DEF  ?= $(FINAL_DIR)/$(TOP).def
PATHS_SPEF ?= $(FINAL_DIR)/$(TOP).spef

read-paths:
	$(PNR) $(FINAL_VT) run RUN_SCRIPT=$(abspath scripts/read_paths.tcl) RUN_LOG_NAME_STEM=read_paths \
	  PATHS_DEF=$(abspath $(PATHS_DEF)) PATHS_SPEF=$(abspath $(PATHS_SPEF)) \
	  PATHS_SDC=$(abspath constraints/func.sdc)

# ------------------------------------------------------------------------------
# Setup paths by class, for the run records
# ------------------------------------------------------------------------------

.PHONY: path-classes-placed path-classes-routed

PATH_CLASSES = $(PNR) $(FINAL_VT) run RUN_SCRIPT=$(abspath scripts/path_classes.tcl) \
               PATHS_SDC=$(abspath constraints/func.sdc) PATHS_MARGIN=30

path-classes-placed:
	$(PATH_CLASSES) RUN_LOG_NAME_STEM=path_classes_placed PATHS_STAGE=placed \
	  PATHS_DEF=$(abspath $(FLOW_RESULTS))/3_place.def \
	  PATHS_REPORT=$(abspath $(FLOW_REPORTS))/path_classes_placed.rpt
	cat $(FLOW_REPORTS)/path_classes_placed.rpt

path-classes-routed:
	$(PATH_CLASSES) RUN_LOG_NAME_STEM=path_classes_routed PATHS_STAGE=routed \
	  PATHS_DEF=$(abspath $(PATHS_DEF)) PATHS_SPEF=$(abspath $(PATHS_SPEF)) \
	  PATHS_REPORT=$(abspath $(FLOW_REPORTS))/path_classes_routed.rpt
	cat $(FLOW_REPORTS)/path_classes_routed.rpt

# ------------------------------------------------------------------------------
# Power by purpose, for the run records
# ------------------------------------------------------------------------------

.PHONY: power-by-purpose

POWER_TABLE ?= $(BUILD)/signoff/$(TOP)_1g25/power/instances.tsv

power-by-purpose:
	python3 scripts/power_by_purpose.py $(POWER_TABLE)
