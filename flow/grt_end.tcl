# ==============================================================================
# grt_end.tcl -- global route summary
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

# Overflow left after the repairs. An empty incremental route reports on the
# routes as they stand. The router writes its congestion report only when an
# edge overflows, so the file is removed first and its absence means none.
set congestion $::env(REPORTS_DIR)/congestion_5_1_grt_end.rpt
file delete -force $congestion
global_route -start_incremental
global_route -end_incremental -verbose -congestion_report_file $congestion

set overflow 0
if { [file exists $congestion] } {
  set file [open $congestion]
  set overflow [regexp -all -line {^violation type:} [read $file]]
  close $file
  if { $overflow == 0 } {
    utl::error FLW 971 "Congestion report without a violation: $congestion"
  }
}

report_stage 5_1_grt [list "overflowing gcell edges" $overflow]
