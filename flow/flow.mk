# ==============================================================================
# flow.mk -- layout stages of lpd
# ==============================================================================

.PHONY: floorplan place grt images check-floorplan cts route final eco

FLOW_BUILD     ?= $(BUILD)/flow
SYNTH_NETLIST  ?= $(BUILD)/synth/$(TOP).v
SYNTH_SDC      ?= $(BUILD)/synth/$(TOP).sdc
MEMORY_LIST    ?= flow/memory_list.mk
FLOW_THREADS   ?= 8

FLOW_RESULTS   = $(FLOW_BUILD)/results/asap7/$(TOP)/base
FLOW_REPORTS   = $(FLOW_BUILD)/reports/asap7/$(TOP)/base
FLOW_LOGS      = $(FLOW_BUILD)/logs/asap7/$(TOP)/base

# The platform's list bars scan flops and clock gates. This one bars the
# flops that have no scan twin instead, and the weak and delay cells.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL*

FLOW_SETTINGS  = DESIGN_CONFIG=$(abspath flow/config.mk) \
                 WORK_HOME=$(abspath $(FLOW_BUILD)) \
                 SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
                 SYNTH_SDC=$(abspath $(SYNTH_SDC)) \
                 MEMORY_LIST=$(abspath $(MEMORY_LIST)) \
                 NUM_CORES=$(FLOW_THREADS) \
                 DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS           = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(FLOW_SETTINGS)
PNR            = $(ORFS) OPENROAD_EXE=$(PNR_EXE)
VIEWER         = $(ORFS) OPENROAD_EXE=$(shell command -v openroad)
STAGE_TIME     = env time -f '$@: elapsed %e s, peak memory %M KB'

# A stage runs again only when the content of its inputs, the settings or the
# previous stage's inputs change. Each keeps the hash of all of them beside
# its databases.
# $(1) stage, $(2) previous stage, $(3) input files
define stage_changed
@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set"; exit 1; }
@mkdir -p $(FLOW_BUILD)
@{ cat $(3) $(if $(2),$(FLOW_BUILD)/$(2).hash); echo "$(FLOW_SETTINGS) $(PNR_EXE)"; } \
  | sha256sum | cut -d' ' -f1 > $(FLOW_BUILD)/$(1).hash.new
@if cmp -s $(FLOW_BUILD)/$(1).hash.new $(FLOW_BUILD)/$(1).hash; then \
  echo "$(1): inputs unchanged"; rm $(FLOW_BUILD)/$(1).hash.new; \
else \
  rm -f $(FLOW_BUILD)/$(1).hash; \
fi
endef

# $(1) stage
define stage_done
@if [ -f $(FLOW_BUILD)/$(1).hash.new ]; then mv $(FLOW_BUILD)/$(1).hash.new $(FLOW_BUILD)/$(1).hash; fi
endef

STAGE_TODO     = test -f $(FLOW_BUILD)/$@.hash.new

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SYNTH_SDC) $(MEMORY_LIST) flow/config.mk \
                   $(wildcard flow/outline.mk) flow/layer_rc.tcl flow/outline.tcl \
                   flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/tapcell.tcl \
                   flow/pdn.tcl flow/floorplan_end.tcl

floorplan: $(SYNTH_NETLIST) $(SYNTH_SDC)
	$(call stage_changed,floorplan,,$(FLOORPLAN_INPUTS))
	@if $(STAGE_TODO); then \
	  mkdir -p $(FLOW_RESULTS) && \
	  cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && \
	  cp $(SYNTH_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc && \
	  $(PNR) do-1_synth do-floorplan; \
	fi
	$(call stage_done,floorplan)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

place: floorplan
	$(call stage_changed,place,floorplan,flow/place_guide.tcl flow/spares.tcl flow/scan_stitch.tcl flow/place_repair.tcl)
	@if $(STAGE_TODO); then $(PNR) do-place; fi
	$(call stage_done,place)

# Global route of the placed design, for the congestion map only
grt: place
	$(call stage_changed,grt,place,flow/grt.tcl)
	@if $(STAGE_TODO); then \
	  $(STAGE_TIME) $(PNR) run RUN_SCRIPT=$(abspath flow/grt.tcl) RUN_LOG_NAME_STEM=3_grt; \
	fi
	$(call stage_done,grt)

images: grt
	$(call stage_changed,images,grt,flow/images.tcl)
	@if $(STAGE_TODO); then \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) run RUN_SCRIPT=$(abspath flow/images.tcl) \
	    RUN_LOG_NAME_STEM=3_images; \
	fi
	$(call stage_done,images)

WITHDRAWN_CHECK_FILES += $(FLOW_RESULTS)/3_place.def

CHECK_FLOORPLAN_DEF ?= $(FLOW_RESULTS)/2_floorplan.def
CHECK_PLACED_DEF    ?= $(FLOW_RESULTS)/3_place.def
CHECK               = $(VIEWER) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl)

check-floorplan: place
	$(CHECK) RUN_LOG_NAME_STEM=check_floorplan CHECK_STAGE=floorplan CHECK_PENDING=$(abspath $(PENDING)) CHECK_DEF=$(abspath $(CHECK_FLOORPLAN_DEF))
	$(CHECK) RUN_LOG_NAME_STEM=check_placed CHECK_STAGE=placed CHECK_PENDING=$(abspath $(PENDING)) CHECK_DEF=$(abspath $(CHECK_PLACED_DEF))

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Wall time and peak memory of a whole stage, beside its logs
STAGE_CLOCK    = env time -o $(FLOW_LOGS)/$@.time -f '$@: elapsed %e s, peak memory %M KB'

CTS_INPUTS     = flow/cts.tcl flow/post_cts.tcl flow/repair.tcl flow/scan_reorder.tcl flow/port_leaves.tcl \
                 flow/stage_report.tcl tools/pnr.mk

# A latency left on a clock pin after the tree would time its registers as
# ideal in every later stage.
cts: place
	$(call stage_changed,cts,place,$(CTS_INPUTS))
	@if $(STAGE_TODO); then $(STAGE_CLOCK) $(PNR) $(PNR_SETTINGS) do-cts; fi
	@if grep -q set_clock_latency $(FLOW_RESULTS)/4_cts.sdc; then \
	  echo "cts: set_clock_latency left in 4_cts.sdc"; rm -f $(FLOW_BUILD)/cts.hash; exit 1; fi
	$(call stage_done,cts)
	@cat $(FLOW_REPORTS)/4_cts_summary.rpt $(FLOW_LOGS)/cts.time

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

ROUTE_INPUTS   = flow/route.tcl flow/repair.tcl flow/grt_end.tcl flow/route_end.tcl flow/stage_report.tcl

route: cts
	$(call stage_changed,route,cts,$(ROUTE_INPUTS))
	@if $(STAGE_TODO); then $(STAGE_CLOCK) $(PNR) $(PNR_SETTINGS) do-route; fi
	$(call stage_done,route)
	@cat $(FLOW_REPORTS)/5_1_grt_summary.rpt $(FLOW_REPORTS)/5_route_summary.rpt $(FLOW_LOGS)/route.time

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

FINAL_INPUTS   = flow/final.tcl flow/routed_image.tcl flow/stage_report.tcl

# The routed database after the closing ECO (setup and hold repair on the
# routed layout) is published in BASE_DIR. The final layout, FINAL_DIR, is
# the leakage recovery's, which starts from it (flow/leakage.mk).
BASE_DIR       = $(FLOW_BUILD)/final
FINAL_DIR      = $(LEAKAGE_DIR)

# Copies one variant's final views into a folder and draws the picture.
# The merged GDS leaves fakeram_256x64 empty, because the kit ships no
# layout of it (GDS_ALLOW_EMPTY).
# $(1) results folder, $(2) flow variant, $(3) folder, $(4) more settings
define publish_final
rm -rf $(3) && mkdir -p $(3) && \
for view in odb def gds v spef sdc; do cp $(1)/6_final.$$view $(3)/$(TOP).$$view || exit 1; done && \
QT_QPA_PLATFORM=offscreen $(VIEWER) FLOW_VARIANT=$(2) $(4) run RUN_SCRIPT=$(abspath flow/routed_image.tcl) \
  RUN_LOG_NAME_STEM=6_image ROUTED_IMAGE=$(abspath $(3))/$(TOP).png
endef

final: route
	$(call stage_changed,final,route,$(FINAL_INPUTS))
	@if $(STAGE_TODO); then \
	  $(STAGE_CLOCK) $(PNR) $(PNR_SETTINGS) do-final && \
	  $(ORFS) do-gds && \
	  $(call publish_final,$(FLOW_RESULTS),base,$(BASE_DIR)); \
	fi
	$(call stage_done,final)
	@cat $(FLOW_REPORTS)/6_final_summary.rpt $(FLOW_LOGS)/final.time

WITHDRAWN_CHECK_FILES += $(BASE_DIR)/$(TOP).def $(BASE_DIR)/$(TOP).gds

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Hold repair on the routed database as its own flow variant. Its final
# report and GDS then replace the views in BASE_DIR.
ECO_INPUTS     = flow/eco.tcl flow/repair.tcl flow/clock_gate_vt.tcl $(FINAL_INPUTS)
ECO_RESULTS    = $(FLOW_BUILD)/results/asap7/$(TOP)/eco
ECO_REPORTS    = $(FLOW_BUILD)/reports/asap7/$(TOP)/eco
ECO_LOGS       = $(FLOW_BUILD)/logs/asap7/$(TOP)/eco

eco: final
	$(call stage_changed,eco,final,$(ECO_INPUTS))
	@if $(STAGE_TODO); then \
	  rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) && \
	  mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) && \
	  cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco.odb && \
	  cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_eco.sdc && \
	  env time -o $(ECO_LOGS)/eco.time -f 'eco: elapsed %e s, peak memory %M KB' \
	    $(PNR) $(PNR_SETTINGS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco && \
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	  $(PNR) $(PNR_SETTINGS) FLOW_VARIANT=eco do-6_report && \
	  $(ORFS) FLOW_VARIANT=eco do-gds && \
	  $(call publish_final,$(ECO_RESULTS),eco,$(BASE_DIR)); \
	fi
	$(call stage_done,eco)
	@cat $(ECO_REPORTS)/6_final_summary.rpt $(ECO_LOGS)/eco.time

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

.PHONY: views views-check port-arcs

VIEWS_DIR          = $(FINAL_DIR)/views
VIEWS_WORK         = $(FLOW_BUILD)/views
VIEWS_THREADS     ?= 4
VIEWS_SCAN_REPORT ?= $(FLOW_REPORTS)/scan_chains.rpt
VIEWS_SETTINGS     = NUM_CORES=$(VIEWS_THREADS) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
                     VIEWS_ODB=$(abspath $(FINAL_DIR))/$(TOP).odb \
                     VIEWS_SPEF=$(abspath $(FINAL_DIR))/$(TOP).spef \
                     VIEWS_MODEL_SDC=$(abspath $(VIEWS_WORK))/model.sdc
VIEWS_SCRIPT       = $(PNR) $(FINAL_VT) $(VIEWS_SETTINGS) run RUN_SCRIPT=$(abspath flow/views.tcl)

# Each corner's model is written in a session of its own. With several
# corners loaded, the fast model takes the slow clock-to-output. The grade
# keeps release 1.4's outline, pins and blockages, so its abstract must equal
# release 1.4's LEF but for blockages on the SLVT and RVT implant layers,
# which no router reads.
RELEASE_LEF_SHA   ?= 3ef9bf2408855e89

views: leakage
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK) && mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(VIEWS_SCRIPT) RUN_LOG_NAME_STEM=views_abstract VIEWS_STEP=abstract
	@sha=$$(awk '/^ *LAYER (SLVT|RVT)[NP] ;/ { skip = 1; next } skip && /^ *RECT/ { next } { skip = 0; print }' \
	  $(VIEWS_DIR)/$(TOP).lef | sha256sum | cut -c1-16); \
	echo "views: abstract without SLVT and RVT implant blockages, sha256 $$sha"; \
	test "$$sha" = "$(RELEASE_LEF_SHA)" || { echo "views: abstract differs from release 1.4's $(RELEASE_LEF_SHA)"; exit 1; }
	for mode in func shift; do \
	  $(VIEWS_SCRIPT) RUN_LOG_NAME_STEM=views_$$mode VIEWS_STEP=constraints VIEWS_MODE=$$mode \
	    VIEWS_SDC=$(abspath constraints)/$$mode.sdc || exit 1; \
	done
	for corner in slow typical fast; do \
	  $(VIEWS_SCRIPT) RUN_LOG_NAME_STEM=views_$$corner VIEWS_STEP=model VIEWS_CORNER=$$corner \
	    VIEWS_TYPICAL_MACRO_LIBS='$(MEMORY_LIBS_TYPICAL)' || exit 1; \
	done
	$(PNR) $(FINAL_VT) $(VIEWS_SETTINGS) run RUN_SCRIPT=$(abspath flow/scan_def.tcl) RUN_LOG_NAME_STEM=views_scan \
	  VIEWS_SCAN_DEF=$(abspath $(VIEWS_DIR))/$(TOP)_scan.def VIEWS_SCAN_REPORT=$(abspath $(VIEWS_SCAN_REPORT))
	for view in odb def gds v spef; do cp $(FINAL_DIR)/$(TOP).$$view $(VIEWS_DIR)/ || exit 1; done
	tclsh scripts/memory_list.tcl $(MEMORY_LIST_ARGS) -o $(VIEWS_DIR)/memory_list.mk
	$(MAKE) --no-print-directory check-spares SPARE_LIST=$(abspath $(VIEWS_DIR))/$(TOP)_spares.csv
	$(MAKE) --no-print-directory views-check

# Every part runs, so that one report lists all failing views.
VIEWS_CHECK_PARTS  = abstract netlist func shift scan
VIEWS_CHECK        = $(VIEWER) $(FINAL_VT) run RUN_SCRIPT=$(abspath scripts/check_views.tcl) \
                     CHECK_VIEWS_DIR=$(abspath $(VIEWS_DIR)) CHECK_WORK=$(abspath $(VIEWS_WORK))/check \
                     CHECK_MEMORY_LIST=$(abspath $(MEMORY_LIST)) CHECK_SCAN_REPORT=$(abspath $(VIEWS_SCAN_REPORT))

views-check:
	@failed=""; \
	for part in $(VIEWS_CHECK_PARTS); do \
	  $(VIEWS_CHECK) RUN_LOG_NAME_STEM=check_views_$$part CHECK_PART=$$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "views-check: FAIL in$$failed"; exit 1; fi; \
	echo "views-check: PASS"

# The slow model's port arcs against the flat layout's, as a table for the
# documents. Run after views.
PORT_ARCS_DOC     ?= doc/port_arcs.rst
PORT_ARCS_RUN     ?= commit $(shell git rev-parse --short HEAD)
PORT_ARCS          = PORT_ARCS_VIEWS=$(abspath $(VIEWS_DIR)) PORT_ARCS_WORK=$(abspath $(VIEWS_WORK))/port_arcs

port-arcs:
	for step in model layout; do \
	  $(VIEWER) $(FINAL_VT) $(PORT_ARCS) run RUN_SCRIPT=$(abspath scripts/port_arcs.tcl) \
	    RUN_LOG_NAME_STEM=port_arcs_$$step PORT_ARCS_STEP=$$step || exit 1; \
	done
	DESIGN_NAME=$(TOP) PORT_ARCS_STEP=table $(PORT_ARCS) PORT_ARCS_DOC=$(PORT_ARCS_DOC) \
	  PORT_ARCS_RUN='$(PORT_ARCS_RUN)' tclsh scripts/port_arcs.tcl
