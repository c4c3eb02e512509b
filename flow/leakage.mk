# ==============================================================================
# leakage.mk -- leakage recovery stage on the routed database
# ==============================================================================

.PHONY: leakage check-same-layout-selftest

# The closing ECO's layout (BASE_DIR) goes through a threshold swap as a flow
# variant of its own, and the result is published in LEAKAGE_DIR, the final
# layout of the level (FINAL_DIR).
LEAKAGE_DIR      = $(FLOW_BUILD)/leakage/final
LEAKAGE_RESULTS  = $(FLOW_BUILD)/results/asap7/$(TOP)/leakage
LEAKAGE_REPORTS  = $(FLOW_BUILD)/reports/asap7/$(TOP)/leakage
LEAKAGE_LOGS     = $(FLOW_BUILD)/logs/asap7/$(TOP)/leakage
LEAKAGE_INPUTS   = flow/leakage.tcl flow/leakage_check.tcl flow/leakage.mk scripts/same_layout.tcl \
                   scripts/leakage_ss.py scripts/decode_fix_cost.py $(FINAL_INPUTS)

# The swap adds RVT to the flow's LVT and SLVT. Every step that reads the
# final layout loads all three flavours: report, GDS, picture, views,
# checks, timing scripts and the decode fix.
FINAL_VT         = ASAP7_USE_VT='LVT SLVT RVT'
LEAKAGE_FLOW     = $(PNR) $(PNR_SETTINGS) FLOW_VARIANT=leakage $(FINAL_VT)

# ------------------------------------------------------------------------------
# Inputs of the swap
# ------------------------------------------------------------------------------

# Sign-off's extraction of the layout before the stage, one file a corner.
# A run may name one made earlier of that same layout instead
# (LEAKAGE_BASE_PARASITICS).
LEAKAGE_SIGNOFF          = $(BUILD)/signoff-base
LEAKAGE_BASE_PARASITICS ?=
LEAKAGE_PARASITICS       = $(or $(LEAKAGE_BASE_PARASITICS),$(LEAKAGE_SIGNOFF)/parasitics)

# The decode fix's joins and term inputs, from the nets pass on the layout
# before the stage, and each cell's leakage at SS 100 C
LEAKAGE_FIX_DIR  = $(LEAKAGE_RESULTS)/decode-fix
LEAKAGE_MASTERS  = $(LEAKAGE_RESULTS)/masters.tsv

LEAKAGE_SETTINGS = LEAKAGE_SPEF_SLOW=$(abspath $(LEAKAGE_PARASITICS))/SS.spef \
                   LEAKAGE_SPEF_FAST=$(abspath $(LEAKAGE_PARASITICS))/FF.spef \
                   LEAKAGE_SPEF_FLOW=$(abspath $(BASE_DIR))/$(TOP).spef \
                   LEAKAGE_MASTERS=$(abspath $(LEAKAGE_MASTERS)) \
                   LEAKAGE_FIX_NETS=$(abspath $(LEAKAGE_FIX_DIR))/fix_nets.tsv

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------

# The floors are judged again as the flow's final report and sign-off time
# the result (flow/leakage_check.tcl). The swap moves no cell and changes no
# wire: the DEF must equal the base's but for masters. The SPEF is not
# compared: the flavours' cell views differ in some pin shapes (an SE pin of
# a swapped flop took a coupling capacitance that a wire node had), so the
# new extraction differs from the base's in its lines although no wire
# moved (run R33).
leakage: eco
	$(call stage_changed,leakage,eco,$(LEAKAGE_INPUTS))
	@if $(STAGE_TODO); then \
	  rm -rf $(LEAKAGE_RESULTS) $(LEAKAGE_REPORTS) $(LEAKAGE_LOGS) && \
	  mkdir -p $(LEAKAGE_RESULTS) $(LEAKAGE_REPORTS) $(LEAKAGE_LOGS) && \
	  $(if $(LEAKAGE_BASE_PARASITICS),,$(SIGNOFF_LEVEL) --only parasitics -D final=$(BASE_DIR) \
	    --out $(LEAKAGE_SIGNOFF) &&) \
	  for corner in SS FF; do test -s $(LEAKAGE_PARASITICS)/$$corner.spef || \
	    { echo "leakage: no $(LEAKAGE_PARASITICS)/$$corner.spef"; exit 1; }; done && \
	  $(MAKE) --no-print-directory decode-fix-nets FIX_DIR=$(LEAKAGE_FIX_DIR) FIX_FINAL_DIR=$(BASE_DIR) && \
	  $(LEAKAGE_SS) --masters $(LEAKAGE_MASTERS) > $(LEAKAGE_LOGS)/masters.log && \
	  cp $(BASE_DIR)/$(TOP).odb $(LEAKAGE_RESULTS)/6_0_leakage.odb && \
	  cp $(BASE_DIR)/$(TOP).sdc $(LEAKAGE_RESULTS)/6_0_leakage.sdc && \
	  env time -o $(LEAKAGE_LOGS)/leakage.time -f 'leakage: elapsed %e s, peak memory %M KB' \
	    $(LEAKAGE_FLOW) $(LEAKAGE_SETTINGS) run RUN_SCRIPT=$(abspath flow/leakage.tcl) \
	    RUN_LOG_NAME_STEM=6_0_leakage && \
	  cp $(LEAKAGE_RESULTS)/6_1_fill.sdc $(LEAKAGE_RESULTS)/6_final.sdc && \
	  $(LEAKAGE_FLOW) do-6_report && \
	  $(ORFS) FLOW_VARIANT=leakage $(FINAL_VT) do-gds && \
	  $(call publish_final,$(LEAKAGE_RESULTS),leakage,$(LEAKAGE_DIR),$(FINAL_VT)) && \
	  for check in summary slow fast; do \
	    $(LEAKAGE_FLOW) $(LEAKAGE_SETTINGS) run RUN_SCRIPT=$(abspath flow/leakage_check.tcl) \
	      RUN_LOG_NAME_STEM=6_check_$$check LEAKAGE_CHECK=$$check \
	      LEAKAGE_CHECK_ODB=$(abspath $(LEAKAGE_DIR))/$(TOP).odb \
	      LEAKAGE_CHECK_SDC=$(abspath constraints/func.sdc) || exit 1; \
	  done && \
	  tclsh scripts/same_layout.tcl $(BASE_DIR)/$(TOP).def $(LEAKAGE_DIR)/$(TOP).def && \
	  $(LEAKAGE_SS) --def $(BASE_DIR)/$(TOP).def --report $(LEAKAGE_REPORTS)/leakage_ss_before.rpt > /dev/null && \
	  $(LEAKAGE_SS) --def $(LEAKAGE_DIR)/$(TOP).def --report $(LEAKAGE_REPORTS)/leakage_ss_after.rpt > /dev/null && \
	  tclsh scripts/check_slvt.tcl $(LEAKAGE_DIR)/$(TOP).def > $(LEAKAGE_REPORTS)/slvt_share.rpt; \
	fi
	$(call stage_done,leakage)
	@cat $(LEAKAGE_REPORTS)/leakage.rpt $(LEAKAGE_REPORTS)/6_final_summary.rpt $(LEAKAGE_LOGS)/leakage.time
	@for report in before after; do grep -H 'total without macros' $(LEAKAGE_REPORTS)/leakage_ss_$$report.rpt; done
	@tail -1 $(LEAKAGE_REPORTS)/slvt_share.rpt

WITHDRAWN_CHECK_FILES += $(LEAKAGE_DIR)/$(TOP).def $(LEAKAGE_DIR)/$(TOP).gds

# ------------------------------------------------------------------------------
# Planted cases
# ------------------------------------------------------------------------------

# Masters alone may differ. A moved cell, a changed wire, a lost line and a
# SPEF net with another total must each exit 1.
SAME_LAYOUT_CASES = tests/cases/same_layout

check-same-layout-selftest:
	tclsh scripts/same_layout.tcl $(SAME_LAYOUT_CASES)/base.def $(SAME_LAYOUT_CASES)/swapped.def
	tclsh scripts/same_layout.tcl $(SAME_LAYOUT_CASES)/base.spef $(SAME_LAYOUT_CASES)/renumbered.spef
	@for bad in moved.def rewired.def short.def; do \
	  tclsh scripts/same_layout.tcl $(SAME_LAYOUT_CASES)/base.def $(SAME_LAYOUT_CASES)/$$bad; \
	  if [ $$? -ne 1 ]; then echo "selftest: $$bad not caught"; exit 1; fi; \
	done
	@tclsh scripts/same_layout.tcl $(SAME_LAYOUT_CASES)/base.spef $(SAME_LAYOUT_CASES)/heavier.spef; \
	if [ $$? -ne 1 ]; then echo "selftest: heavier.spef not caught"; exit 1; fi
	@tclsh scripts/same_layout.tcl $(SAME_LAYOUT_CASES)/base.def $(SAME_LAYOUT_CASES)/missing.def; \
	if [ $$? -ne 1 ]; then echo "selftest: a missing file not caught"; exit 1; fi
	@echo "same-layout selftest: PASS"
