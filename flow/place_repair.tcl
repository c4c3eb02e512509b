# ==============================================================================
# place_repair.tcl -- setup repair after placement, reports
# ==============================================================================

# The list of barred cells lives in the session, not in the database, so it
# is set again for this repair.
set_dont_use $::env(DONT_USE_CELLS)

# Hold waits for the clock tree, so only setup is repaired
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/3_place_worst_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end \
  > $reports/3_place_endpoints.rpt

sta::redirect_file_begin $reports/3_place_summary.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
sta::redirect_file_end
report_design_area
check_power_grid -net VDD
check_power_grid -net VSS

write_def $::env(RESULTS_DIR)/3_place.def
