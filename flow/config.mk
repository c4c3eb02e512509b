# ==============================================================================
# config.mk -- lpd settings for OpenROAD-flow-scripts
# ==============================================================================

FLOW_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME     = lpd
export PLATFORM        = asap7

export VERILOG_FILES   = $(SYNTH_NETLIST)
export SDC_FILE        = $(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

include $(MEMORY_LIST)

# LVT is the base flavour and gives the flops and clock buffers. Timing
# repair may swap a cell on a path that misses to SLVT (specification,
# section 12: at most 25%, planned under 15%).
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(MEMORY_LEFS)
export ADDITIONAL_LIBS = $(MEMORY_LIBS_SLOW)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS_FAST)

# M8 and M9 carry the grid and need a resistance for the drop reports
export LAYER_PARASITICS_FILE = $(FLOW_SOURCE)/layer_rc.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core sized from the netlist unless DIE_AREA and CORE_AREA are frozen
export LPD_UTILIZATION     = 62
export LPD_ASPECT_RATIO    = 1.5
export LPD_CORE_MARGIN     = 2.16
-include $(FLOW_SOURCE)/outline.mk

export PRE_FLOORPLAN_TCL   = $(FLOW_SOURCE)/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SOURCE)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_SOURCE)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SOURCE)/macros.tcl
export TAPCELL_TCL         = $(FLOW_SOURCE)/tapcell.tcl
export PDN_TCL             = $(FLOW_SOURCE)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SOURCE)/floorplan_end.tcl

# Macro array: pin channels between lanes 0-1 and 2-3, backs of lanes 1-2 and
# the banks of a lane 2.16 um apart (8 rows, 45 M4 tracks). A channel carries
# its two lanes' write data, read data and words over the whole height of the
# array, and at 12.0 um its vertical tracks ran full from the mouth to bank 0
# (run R12).
# At 13.08 um (20 sites more) the array is 95.2 um wide, as planned.
export LPD_PIN_CHANNEL     = 13.08
export LPD_LANE_GAP        = 2.16
export LPD_BANK_GAP        = 2.16
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export LPD_SCAN_CHAINS         = 16
export LPD_SCAN_BUFFER         = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
# The placer's route estimate comes before the clock tree's nets and the hold
# buffers of the tree and route stages. Aimed at 85% of the capacity instead
# of all of it, the placement leaves them room (at 90% one gcell edge stayed
# over with two of three placer seeds, at 85% none did, run R12).
export GLOBAL_PLACEMENT_ARGS   = -routability_target_rc_metric 0.85
export PLACE_DENSITY_LB_ADDON  = 0.20
export PRE_GLOBAL_PLACE_TCL    = $(FLOW_SOURCE)/place_guide.tcl
export POST_GLOBAL_PLACE_TCL   = $(FLOW_SOURCE)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL   = $(FLOW_SOURCE)/place_repair.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# One tree from the north pin over every register and macro gate. The
# router's own limits on skew and slew come in through PNR_CTS_ARGS, and
# the trunk's spacing rule is assigned in post_cts.tcl.
export LPD_CLOCK_BUFFERS       = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                 -buf_list {$(LPD_CLOCK_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_L \
                                 $(PNR_CTS_ARGS)
# Leaves of the registers that capture from the fill ports are sized up
# after the tree while they lie more than 4 ps after the registers' mean
# arrival at FF (flow/port_leaves.tcl). The bound leaves room for the 1 to 2
# ps that routing moves a leaf's arrival, inside release 2.1's target of
# 10 ps between the fill registers and the reference arrival.
export LPD_PORT_LEAF_PORTS     = fill_*
export LPD_PORT_LEAF_LATE      = 4
export PRE_CTS_TCL             = $(FLOW_SOURCE)/cts.tcl
export POST_CTS_TCL            = $(FLOW_SOURCE)/post_cts.tcl

# The port delays count from the registers' mean clock arrival, so the
# constraints are read again once the tree stands and timing is repaired
# there instead.
export SKIP_CTS_REPAIR_TIMING  = 1
export LPD_SDC_FILE            = $(SYNTH_SDC)
# The repairs after the tree and after global routing aim at 40 ps, above
# the specification's 30 ps floor, to cover the routes to come (run R26: a
# 10 ps aim ended at +18.8 ps after routing). Placement's repair takes no
# margin and aims at 0 ps.
export SETUP_SLACK_MARGIN      = 40
export HOLD_SLACK_MARGIN       = 10
# Hold repair alone may use the kit's delay cells (flow/repair.tcl)
export LPD_HOLD_CELLS          = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L \
                                 HB4xp67_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER   = M5
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_SOURCE)/route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_SOURCE)/grt_end.tcl
export POST_FILLCELL_TCL       = $(FLOW_SOURCE)/route_end.tcl

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# M8 and M9 get their resistance from layer_rc.tcl in every stage, so the
# final drop analysis runs (PSM-0021) without a hook of its own.
export POST_FINAL_REPORT_TCL   = $(FLOW_SOURCE)/final.tcl

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The closing ECO repairs setup on extracted wires to the specification's
# 30 ps with a guard, then hold to the 10 ps of the earlier repairs with a
# guard, since it pads only the ends under its margin. The guards cover the
# new wires of the cells that it adds, which it times only by estimate, and
# sign-off's extraction: aimed at 35 and 11 ps, the ECO ended at +34.1 and
# +10.3 ps by the flow's extraction and +39.5 and +9.0 ps by sign-off's
# (run R33's first start), under the leakage stage's floors.
export ECO_SETUP_MARGIN        = 37
export ECO_HOLD_MARGIN         = 13

# ------------------------------------------------------------------------------
# Leakage recovery
# ------------------------------------------------------------------------------

# The threshold swap after the closing ECO keeps 35 ps of setup at the slow
# corner (the specification's 30 ps margin and the ECO's 5 ps guard) and the
# 10 ps of hold at the fast one, each under sign-off's extraction and the
# flow's. The decode fix's joins and term inputs may lose at most
# LEAKAGE_FIX_TOLERANCE ps, which leaves room only for the load change of
# swapped cells beside their cones.
export LEAKAGE_SETUP_FLOOR     = 35
export LEAKAGE_HOLD_FLOOR      = 10
export LEAKAGE_FIX_TOLERANCE   = 0.5
export LEAKAGE_CHUNK           = 256
# Port paths keep their cells. scan_enable's registers (every scan flop) may
# swap, the cells between the port and them may not (flow/leakage.tcl).
export LEAKAGE_FREE_PORTS      = scan_enable
