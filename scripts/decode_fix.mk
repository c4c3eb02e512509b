# ==============================================================================
# decode_fix.mk -- spare fit of the 0F 0E decode fix
# ==============================================================================

.PHONY: decode-fix-place decode-fix-final decode-fix-nets

FIX_FLOW_RESULTS ?= $(FLOW_RESULTS)
FIX_FINAL_DIR    ?= $(FINAL_DIR)
FIX_SDC          ?= constraints/func.sdc
FIX_PLAN         ?= $(FIX_FLOW_RESULTS)/spare_plan.csv
FIX_REGIONS      ?= $(FIX_FLOW_RESULTS)/spare_regions.csv
FIX_MIN_SLACK    ?= 0
# exact: the term decodes the second byte in full, as integration notes
# section 11.2 costs it; any: the proof may use cases that the surrounding
# logic ignores, which holds for one netlist only
FIX_TERM         ?= exact
FIX_THREADS      ?= 4
FIX_SOLVER       ?= z3
FIX_FIT_SOLVER   ?= $(firstword $(shell command -v scip) /opt/or-tools/bin/scip)

# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------

# Every flavour of the final layout: timing repair swaps cells to SLVT and
# the leakage recovery to LVT and RVT. The cost script needs cell functions
# and sizes only.
FIX_VT            = $(FINAL_VT)
FIX_KIT           = $(FLOW_HOME)/platforms/asap7
FIX_LIBERTY      ?= $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                      $(wildcard $(FIX_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                    $(MEMORY_LIBS_SLOW)
FIX_LEFS         ?= $(foreach tag,L SL R,$(FIX_KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(MEMORY_LEFS)

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

FIX_NETS          = $(FIX_DIR)/fix_nets.tsv
FIX_STATE         = $(FIX_DIR)/fix_state.pkl
FIX_SLACK         = $(FIX_DIR)/fix_slack.tsv
FIX_REPORT        = $(FIX_DIR)/decode_fix.rpt
FIX_PLACED_V      = $(FIX_DIR)/$(TOP)_placed.v
FIX_OUTPUTS       = $(FIX_NETS) $(FIX_NETS).* $(FIX_STATE) $(FIX_SLACK) $(FIX_REPORT)

FIX_COST          = $${PYTHON_EXE:-python3} scripts/decode_fix_cost.py \
                    $(addprefix --lef ,$(FIX_LEFS)) $(addprefix --liberty ,$(FIX_LIBERTY)) \
                    --plan $(FIX_PLAN) --regions $(FIX_REGIONS) --solver $(FIX_SOLVER) \
                    --fit-solver $(FIX_FIT_SOLVER) --min-slack $(FIX_MIN_SLACK) --term $(FIX_TERM) \
                    --nets $(FIX_NETS) --state $(FIX_STATE) --report $(FIX_REPORT)
FIX_PATHS         = $(VIEWER) $(FIX_VT) NUM_CORES=$(FIX_THREADS) WORK_HOME=$(abspath $(FIX_DIR))/flow \
                    FLOW_VARIANT=decode_fix run RUN_SCRIPT=$(abspath scripts/decode_fix_paths.tcl)

# The nets pass exits 1 when a start byte has no proved join. The others are
# still timed and fitted, and the report pass fails on the same problem.
# $(1) DEF, $(2) netlist, $(3) timing settings
define decode_fix
$(FIX_COST) --def $(1) --netlist $(2) || test $$? -eq 1
$(FIX_PATHS) RUN_LOG_NAME_STEM=decode_fix_paths PATHS_DEF=$(abspath $(1)) PATHS_SDC=$(abspath $(FIX_SDC)) \
  FIX_NETS=$(abspath $(FIX_NETS)) FIX_SLACK=$(abspath $(FIX_SLACK)) $(3)
$(FIX_COST) --def $(1) --netlist $(2) --slack $(FIX_SLACK)
endef

# ------------------------------------------------------------------------------
# Placed layout
# ------------------------------------------------------------------------------

# Wires are estimated from the placement and the clock is ideal. The
# netlist is written from the placed DEF.
decode-fix-place: FIX_DIR ?= $(BUILD)/decode-fix/place
decode-fix-place:
	mkdir -p $(FIX_DIR) && rm -f $(FIX_OUTPUTS) $(FIX_PLACED_V)
	$(FIX_PATHS) RUN_LOG_NAME_STEM=decode_fix_netlist PATHS_STEP=netlist \
	  PATHS_DEF=$(abspath $(FIX_FLOW_RESULTS))/3_place.def PATHS_NETLIST=$(abspath $(FIX_PLACED_V))
	$(call decode_fix,$(FIX_FLOW_RESULTS)/3_place.def,$(FIX_PLACED_V),PATHS_PARASITICS=placement)

# ------------------------------------------------------------------------------
# Routed final layout
# ------------------------------------------------------------------------------

FIX_FINAL_TIMING  = PATHS_PARASITICS=spef PATHS_SPEF=$(abspath $(FIX_FINAL_DIR))/$(TOP).spef

decode-fix-final: FIX_DIR ?= $(BUILD)/decode-fix/final
decode-fix-final:
	mkdir -p $(FIX_DIR) && rm -f $(FIX_OUTPUTS)
	$(call decode_fix,$(FIX_FINAL_DIR)/$(TOP).def,$(FIX_FINAL_DIR)/$(TOP).v,$(FIX_FINAL_TIMING))

# ------------------------------------------------------------------------------
# Joins and term inputs alone
# ------------------------------------------------------------------------------

# The nets pass on a routed layout, whose rows the leakage recovery holds
# (flow/leakage.mk). A start byte without a proved join has no rows, and the
# fit on the final layout reports it.
decode-fix-nets: FIX_DIR ?= $(BUILD)/decode-fix/nets
decode-fix-nets:
	mkdir -p $(FIX_DIR) && rm -f $(FIX_OUTPUTS)
	$(FIX_COST) --def $(FIX_FINAL_DIR)/$(TOP).def --netlist $(FIX_FINAL_DIR)/$(TOP).v || test $$? -eq 1
	@test -s $(FIX_NETS) || { echo "decode-fix-nets: no $(FIX_NETS)"; exit 1; }
