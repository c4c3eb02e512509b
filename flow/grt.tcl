# ==============================================================================
# grt.tcl -- global route of the placed design
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_grt_congestion.rpt \
  -guide_file $::env(RESULTS_DIR)/3_grt.guide
