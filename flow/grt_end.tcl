# ==============================================================================
# grt_end.tcl -- global route summary
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

# Overflow left by the last incremental route, which follows the repairs.
# A report older than this stage would be from an earlier run.
set congestion $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if { ![file exists $congestion] || [file mtime $congestion] < $::global_route_started } {
  utl::error FLW 971 "No congestion report from this run: $congestion"
}
set file [open $congestion]
set overflow [regexp -all -line {^violation type:} [read $file]]
close $file

report_stage 5_1_grt [list "overflowing gcell edges" $overflow]
