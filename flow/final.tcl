# ==============================================================================
# final.tcl -- final timing by corner and reports
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

# The final report reads the SPEF once for both scenes, which leaves the
# fast scene's hold a few ps off. Each scene reads it again on its own.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}

# Port budgets against the registers' mean arrival on the routed tree
set ::clock_tree_built 1
read_sdc $::env(LPD_SDC_FILE)

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/6_final_worst_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/6_final_worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.rpt
report_stage 6_final
