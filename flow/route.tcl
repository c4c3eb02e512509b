# ==============================================================================
# route.tcl -- routing layers and global route capacity
# ==============================================================================

# Signals on M2 to M7 with pin access on M1. The trunk of the clock tree
# keeps to M5 to M7 under its spacing rule. M8 and M9 carry the grid.
set_routing_layers -signal M2-M7 -clock M5-M7

# ------------------------------------------------------------------------------
# Capacity reserve
# ------------------------------------------------------------------------------

# M2 to M5 keep the platform's reserve of a quarter for pin access and vias.
# M6 and M7 keep it over the wide row areas only. Over the macros M6 is the one
# horizontal layer left between the grid straps, and the lane words that
# cross lanes 1 and 2 to the pick logic overflowed it there at the full
# reserve, although no pin lies under it.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stacked rows of equal extent in x make one rectangle
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set rectangles {}
dict for {span heights} $spans {
  lassign $span lx ux
  set heights [lsort -integer -index 0 $heights]
  lassign [lindex $heights 0] low high
  foreach height [lrange $heights 1 end] {
    lassign $height bottom top
    if { $bottom > $high } {
      lappend rectangles [list $lx $low $ux $high]
      set low $bottom
    }
    set high [expr { max($high, $top) }]
  }
  lappend rectangles [list $lx $low $ux $high]
}

foreach rectangle $rectangles {
  set region [lmap value $rectangle { expr { $value / double($dbu) } }]
  # M6 and M7 cross the pin channels at the full capacity that they have
  # over the macros on either side: with a quarter held back there, the lane
  # words that cross the array on M6 overflowed the channels' edges (runs
  # R27, R29; with the reserve moved one gcell into the channels, the edges
  # moved with it), and with M6 alone freed, M7 overflowed in the same
  # column (run R33).
  set width [expr { [lindex $region 2] - [lindex $region 0] }]
  if { $width >= $::env(LPD_PIN_CHANNEL) } {
    set_global_routing_region_adjustment $region -layer M6 -adjustment 0.25
    set_global_routing_region_adjustment $region -layer M7 -adjustment 0.25
    utl::info FLW 970 [format "Reserve on M6 and M7 over rows %.3f %.3f %.3f %.3f" {*}$region]
  }
}

# ------------------------------------------------------------------------------
# Repair after global routing
# ------------------------------------------------------------------------------

# Setup and hold are repaired apart, hold with the hold cells freed
source [file join [file dirname [info script]] repair.tcl]
