# ==============================================================================
# eco.mk -- leakage ECO on the routed base database
# ==============================================================================
#
# The base (flow/flow.mk: place and route and the hold ECO) is published in
# BASE_DIR. This stage swaps LVT cells to RVT on that database, as a flow
# variant of its own, and publishes the release 1.3 layout in VT_DIR, from
# which the metal-only ECO (eco/metal.mk) starts.
# Its timing reads the sign-off command's extraction of the base layout and
# the flow's, which the swap leaves valid: no wire changes.

.PHONY: vt base-parasitics

VT_DIR           = $(FLOW_BUILD)/vt/final
VT_RESULTS       = $(FLOW_BUILD)/results/asap7/$(TOP)/vt
VT_REPORTS       = $(FLOW_BUILD)/reports/asap7/$(TOP)/vt
VT_LOGS          = $(FLOW_BUILD)/logs/asap7/$(TOP)/vt
VT_INPUTS        = eco/vt_swap.tcl eco/eco.mk eco/same_layout.tcl $(FINAL_INPUTS)

# Sign-off's extraction of the base layout, one file a corner
BASE_SIGNOFF     = $(BUILD)/signoff-base-parasitics
BASE_PARASITICS  = $(BASE_SIGNOFF)/parasitics

# Swap settings. Floors in ps: about 3% of the period in setup at the slow
# corner and 10 ps of hold at the fast one, each with a small guard for the
# difference between this timing and sign-off's modes. Both the sign-off
# extraction and the flow's, which the hand-off views carry, must meet them.
VT_SETTINGS      = VT_FROM=L VT_TO=R \
                   VT_TO_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                   VT_SETUP_FLOOR=33 VT_HOLD_FLOOR=11 VT_CHUNK=256 VT_MIN_GAIN=3 \
                   VT_SPEF_SLOW=$(abspath $(BASE_PARASITICS))/SS.spef \
                   VT_SPEF_FAST=$(abspath $(BASE_PARASITICS))/FF.spef \
                   VT_SPEF_FLOW=$(abspath $(BASE_DIR))/$(TOP).spef
# Both thresholds' libraries, views and fill lists, in this variant and in
# every step that reads the final layout
FINAL_VT         = ASAP7_USE_VT='LVT RVT'
VT_FLOW          = $(PNR) $(PNR_SETTINGS) FLOW_VARIANT=vt $(FINAL_VT)

base-parasitics: eco
	$(SIGNOFF) --only parasitics --out $(BASE_SIGNOFF)
	@for corner in SS TT FF; do test -s $(BASE_PARASITICS)/$$corner.spef || \
	  { echo "base-parasitics: no $$corner.spef"; exit 1; }; done

vt: eco
	$(call stage_changed,vt,eco,$(VT_INPUTS))
	@if $(STAGE_TODO); then \
	  $(MAKE) --no-print-directory base-parasitics && \
	  rm -rf $(VT_RESULTS) $(VT_REPORTS) $(VT_LOGS) && \
	  mkdir -p $(VT_RESULTS) $(VT_REPORTS) $(VT_LOGS) && \
	  cp $(BASE_DIR)/$(TOP).odb $(VT_RESULTS)/6_0_vt.odb && \
	  cp $(BASE_DIR)/$(TOP).sdc $(VT_RESULTS)/6_0_vt.sdc && \
	  env time -o $(VT_LOGS)/vt.time -f 'vt: elapsed %e s, peak memory %M KB' \
	    $(VT_FLOW) $(VT_SETTINGS) run RUN_SCRIPT=$(abspath eco/vt_swap.tcl) RUN_LOG_NAME_STEM=6_0_vt && \
	  cp $(VT_RESULTS)/6_1_fill.sdc $(VT_RESULTS)/6_final.sdc && \
	  $(VT_FLOW) do-6_report && \
	  $(ORFS) FLOW_VARIANT=vt $(FINAL_VT) do-gds && \
	  $(call publish_final,$(VT_RESULTS),vt,$(VT_DIR),$(FINAL_VT)) && \
	  tclsh eco/same_layout.tcl $(BASE_DIR)/$(TOP).def $(VT_DIR)/$(TOP).def && \
	  tclsh eco/same_layout.tcl $(BASE_DIR)/$(TOP).spef $(VT_DIR)/$(TOP).spef; \
	fi
	$(call stage_done,vt)
	@cat $(VT_REPORTS)/vt_swap.rpt $(VT_REPORTS)/6_final_summary.rpt $(VT_LOGS)/vt.time
