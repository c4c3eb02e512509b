# ==============================================================================
# grt_end.tcl -- global route summary
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

# Overflow left after the repairs. An empty incremental route reports on the
# routes as they stand. The router writes its congestion report from the
# markers that it keeps in the database, and a route that stores none writes
# those of an earlier route instead, so the markers and the report are
# removed first; the file's absence then means no overflow.
set block [ord::get_db_block]
foreach category [$block getMarkerCategories] {
  if { [string match "Global route*" [$category getName]] } {
    odb::dbMarkerCategory_destroy $category
  }
}
set congestion $::env(REPORTS_DIR)/congestion_5_1_grt_end.rpt
file delete -force $congestion
global_route -start_incremental
global_route -end_incremental -verbose -congestion_report_file $congestion

# The stored markers and the report must agree
set markers 0
set category [$block findMarkerCategory "Global route"]
if { $category ne "NULL" } {
  set markers [$category getMarkerCount]
}
set overflow 0
if { [file exists $congestion] } {
  set file [open $congestion]
  set overflow [regexp -all -line {^violation type:} [read $file]]
  close $file
  if { $overflow == 0 && [file size $congestion] > 0 } {
    utl::error FLW 971 "Congestion report without a violation: $congestion"
  }
}
if { $overflow != $markers } {
  utl::error FLW 972 "Congestion report ($overflow) and stored markers ($markers) disagree"
}

report_stage 5_1_grt [list "overflowing gcell edges" $overflow]
