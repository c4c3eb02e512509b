# ==============================================================================
# route_end.tcl -- routed summary on extracted wires, DEF
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

# Router violations left at the end of detailed routing
set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file

# Extracted wires, read by each scene on its own
set spef $::env(RESULTS_DIR)/5_route.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}

# Reports and DEF
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/5_route_worst_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/5_route_worst_hold.rpt
report_stage 5_route [list "router violations" $violations]

write_def $::env(RESULTS_DIR)/5_route.def
