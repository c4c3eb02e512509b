# ==============================================================================
# tools.mk -- synthesis, equivalence and memory checks for lpd
# ==============================================================================

.PHONY: synth equiv

-include flow/memory_list.mk

# ------------------------------------------------------------------------------
# Design sources
# ------------------------------------------------------------------------------

DESIGN_JSON ?= design.json

# One field of the design description as a list of words, empty if absent.
design_field = $(if $(wildcard $(DESIGN_JSON)),$(shell printf '%s\n' \
    'package require json' \
    'set design [json::json2dict [read [open $(DESIGN_JSON)]]]' \
    'if {[dict exists $$design $(1)]} { puts [join [dict get $$design $(1)]] }' | tclsh))

RTL_FILES    = $(call design_field,files)
RTL_INCLUDES = $(call design_field,inc)
RTL_DEFINES  = $(call design_field,defines)
RTL_RESET    = $(call design_field,reset port)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

SYNTH_KIT := $(FLOW_HOME)/platforms/asap7
SYNTH_LIB := $(SYNTH_KIT)/lib/NLDM

# Slow corner, LVT only, macro views last.
SYNTH_LIBS := $(SYNTH_LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
              $(SYNTH_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
              $(SYNTH_LIB)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
              $(SYNTH_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
              $(SYNTH_LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
              $(MEMORY_LIBS_SLOW)

SYNTH_LEFS := $(SYNTH_KIT)/lef/asap7_tech_1x_201209.lef \
              $(SYNTH_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(MEMORY_LEFS)

# One list of barred cells serves synthesis and layout. It stands with the
# layout settings, since it replaces the platform's own list there.
SYNTH_DONT_USE = $(FLOW_DONT_USE)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR     := $(BUILD)/synth
SYNTH_THREADS := 4
SIGNOFF_DIR   := /opt/signoff

synth: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).sdc

$(SYNTH_DIR)/$(TOP).v: tools/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(wildcard constraints/*.sdc) flow/memory_list.mk
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	@test -n "$(MEMORY_LIBS_SLOW)" || { echo "synth: no macro views, run make memory-list"; exit 1; }
	@test -n "$(SYNTH_DONT_USE)" || { echo "synth: the list of barred cells is empty"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	set -o pipefail; \
	SYNTH_DIR=$(SYNTH_DIR) TOP=$(TOP) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	PLATFORM_DIR=$(SYNTH_KIT) SIGNOFF_DIR=$(SIGNOFF_DIR) SDC_FILE=constraints/flow.sdc \
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" RTL_DEFINES="$(RTL_DEFINES)" RTL_RESET=$(RTL_RESET) \
	nice gatesyn tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cells.rpt

# The flow reads the committed constraints through this file. Its first line
# carries a hash of them, so that the flow sees when they change.
$(SYNTH_DIR)/$(TOP).sdc: $(wildcard constraints/*.sdc)
	mkdir -p $(SYNTH_DIR)
	{ echo "# constraints sha256 $$(cat $(sort $^) | sha256sum | cut -c1-16)"; \
	  echo "source $(abspath constraints/flow.sdc)"; } > $@

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV_DIR     := $(BUILD)/equiv
EQUIV_THREADS := 4
EQUIV_BUDGET  := 3600
# stages: the inner stages of the last synthesis guide the proof; map: the
# synthesis register map alone, for routed and ECO netlists
EQUIV_HINT         ?= stages
# RTL registers that spare flops hold in a metal-only ECO's netlist
EQUIV_REGISTER_MAP ?=

# The final netlist holds SLVT cells where timing repair swapped them and
# RVT cells where the leakage recovery did, so the checker reads all three
# flavours, with the macro views last as in synthesis.
EQUIV_LIBS    := $(filter-out $(MEMORY_LIBS_SLOW),$(SYNTH_LIBS)) \
                 $(subst _LVT_,_SLVT_,$(filter-out $(MEMORY_LIBS_SLOW),$(SYNTH_LIBS))) \
                 $(subst _LVT_,_RVT_,$(filter-out $(MEMORY_LIBS_SLOW),$(SYNTH_LIBS))) \
                 $(MEMORY_LIBS_SLOW)

equiv:
	@test -n "$(NETLIST)" || { echo "equiv: name the netlist, as in make equiv NETLIST=$(SYNTH_DIR)/$(TOP).v"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "equiv: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	@test -n "$(MEMORY_LIBS_SLOW)" || { echo "equiv: no macro views, run make memory-list"; exit 1; }
	NETLIST=$(NETLIST) EQUIV_DIR=$(EQUIV_DIR) TOP=$(TOP) STAGES=$(SYNTH_DIR)/stages \
	EQUIV_HINT=$(EQUIV_HINT) EQUIV_REGISTER_MAP=$(EQUIV_REGISTER_MAP) \
	SYNTH_LIBS="$(EQUIV_LIBS)" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) \
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" RTL_DEFINES="$(RTL_DEFINES)" \
	nice tclsh tools/eqcheck/equiv.tcl
