# ==============================================================================
# repair.tcl -- hold repair with the kit's hold buffers
# ==============================================================================

# The flow bars the kit's weak and delay cells (*xp*) from every repair.
# Hold repair alone may use the delay cells named in LPD_HOLD_CELLS
# (HB1xp67 to HB4xp67, LVT): at the fast corner HB4xp67 gives about 31 ps
# for 0.102 um2 against BUFx2's 14 ps for 0.073 um2, so a fill pin's hold
# gap takes a third of the cells. Setup repair never sees them, and a later
# setup repair may size them only within their own kind.

proc lpd_hold_cells {} {
  set cells {}
  foreach pattern $::env(LPD_HOLD_CELLS) {
    set found [get_lib_cells -quiet */$pattern]
    if { [llength $found] == 0 } {
      utl::error FLW 990 "No library cell matches the hold cell $pattern"
    }
    lappend cells {*}$found
  }
  return $cells
}

# Hold repair keeps the setup margin that the setup repair aimed at: without
# -setup_margin it takes setup down to 0.
proc lpd_repair_hold { args } {
  set cells [lpd_hold_cells]
  unset_dont_use $cells
  set status [catch { repair_timing -hold {*}$args -verbose } message]
  set_dont_use $cells
  if { $status } {
    error $message
  }
}

proc lpd_margin { name } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return 0
}

# The flow's repair helper, after the tree and after global routing, repairs
# setup and then hold in one call. Here the two run apart, so that the hold
# cells are free for the second alone.
if { [info procs repair_timing_helper] ne "" && [info procs lpd_flow_repair_timing] eq "" } {
  rename repair_timing_helper lpd_flow_repair_timing
  proc repair_timing_helper { args } {
    if { "-setup" in $args || "-hold" in $args } {
      error "repair_timing_helper: setup and hold are repaired apart here"
    }
    lpd_flow_repair_timing -setup {*}$args
    lpd_repair_hold -setup_margin [lpd_margin SETUP_SLACK_MARGIN] \
      -hold_margin [lpd_margin HOLD_SLACK_MARGIN] {*}$args
  }
}
