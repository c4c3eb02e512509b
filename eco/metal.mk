# ==============================================================================
# metal.mk -- metal-only ECO on the leakage ECO's layout
# ==============================================================================

.PHONY: metal

METAL_EDITS     ?= eco/entry_fill.eco
METAL_DIR        = $(FLOW_BUILD)/metal/final
# The level's final layout from release 1.4 on
FINAL_DIR        = $(METAL_DIR)
METAL_RESULTS    = $(FLOW_BUILD)/results/asap7/$(TOP)/metal
METAL_REPORTS    = $(FLOW_BUILD)/reports/asap7/$(TOP)/metal
METAL_LOGS       = $(FLOW_BUILD)/logs/asap7/$(TOP)/metal
METAL_INPUTS     = $(METAL_EDITS) eco/metal_eco.tcl eco/metal.mk flow/route.tcl flow/scan_def.tcl \
                   $(FINAL_INPUTS)
METAL_FLOW       = $(PNR) $(PNR_SETTINGS) FLOW_VARIANT=metal $(FINAL_VT)

# The edit list changes cells' connections only. The stage routes the nets
# that it touches, times them on extracted wires and traces the scan chains
# again, so the scan DEF is written anew from its own chain report.
metal: vt
	@test -f $(METAL_EDITS) || { echo "metal: no edit list $(METAL_EDITS)"; exit 1; }
	$(call stage_changed,metal,vt,$(METAL_INPUTS))
	@if $(STAGE_TODO); then \
	  rm -rf $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS) && \
	  mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS) && \
	  cp $(VT_RESULTS)/6_final.odb $(METAL_RESULTS)/6_0_metal.odb && \
	  cp $(VT_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_0_metal.sdc && \
	  env time -o $(METAL_LOGS)/metal.time -f 'metal: elapsed %e s, peak memory %M KB' \
	    $(METAL_FLOW) METAL_EDITS=$(abspath $(METAL_EDITS)) \
	    run RUN_SCRIPT=$(abspath eco/metal_eco.tcl) RUN_LOG_NAME_STEM=6_0_metal && \
	  cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc && \
	  $(METAL_FLOW) do-6_report && \
	  $(ORFS) FLOW_VARIANT=metal $(FINAL_VT) do-gds && \
	  $(call publish_final,$(METAL_RESULTS),metal,$(METAL_DIR),$(FINAL_VT)) && \
	  $(METAL_FLOW) run RUN_SCRIPT=$(abspath flow/scan_def.tcl) RUN_LOG_NAME_STEM=6_scan_def \
	    VIEWS_ODB=$(abspath $(METAL_DIR))/$(TOP).odb \
	    VIEWS_SCAN_DEF=$(abspath $(METAL_DIR))/$(TOP)_scan.def \
	    VIEWS_SCAN_REPORT=$(abspath $(METAL_REPORTS))/scan_chains.rpt; \
	fi
	$(call stage_done,metal)
	@cat $(METAL_REPORTS)/metal_eco.rpt $(METAL_REPORTS)/6_final_summary.rpt $(METAL_LOGS)/metal.time
