# ==============================================================================
# grt.tcl -- global route of the placed design
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# The router writes the congestion report only when an edge overflows, so an
# old one is removed first.
file delete -force $::env(REPORTS_DIR)/3_grt_congestion.rpt
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_grt_congestion.rpt \
  -guide_file $::env(RESULTS_DIR)/3_grt.guide
