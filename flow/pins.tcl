# ==============================================================================
# pins.tcl -- block pins by edge and data order
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_lx [expr { [$die xMin] / double($dbu) }]
set die_ux [expr { [$die xMax] / double($dbu) }]
set die_uy [expr { [$die yMax] / double($dbu) }]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]

# ------------------------------------------------------------------------------
# Ports by edge
# ------------------------------------------------------------------------------

proc bit_order { a b } {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $b -> name_b bit_b
  if { $name_a ne $name_b } {
    return [string compare $name_a $name_b]
  }
  return [expr { ($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b) }]
}

set fill_data {}
set fill_other {}
set lookup {}
set response {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  switch -glob -- $name {
    fill_data*  { lappend fill_data $name }
    fill_*      { lappend fill_other $name }
    lookup_*    { lappend lookup $name }
    response_*  { lappend response $name }
    clk - rst_n - scan_* { lappend north $name }
    default     { utl::error FLW 920 "Port $name belongs to no edge" }
  }
}

set west [concat [lsort -command bit_order $fill_data] [lsort -command bit_order $fill_other]]
set east [concat [lsort -command bit_order $lookup] [lsort -command bit_order $response]]

# Chain pins pair up west to east in chain order, with clock and reset mid-edge
set chains $::env(LPD_SCAN_CHAINS)
set north_order {}
for { set i 0 } { $i < $chains } { incr i } {
  if { $i == $chains / 2 } {
    lappend north_order scan_enable clk rst_n
  }
  lappend north_order "scan_in\[$i\]" "scan_out\[$i\]"
}
if { [lsort $north_order] ne [lsort $north] } {
  utl::error FLW 921 "North ports differ from the expected set: $north"
}

# ------------------------------------------------------------------------------
# Macro array extent
# ------------------------------------------------------------------------------

set macro_master [[ord::get_db] findMaster fakeram_256x64]
set macro_width  [expr { [$macro_master getWidth] / double($dbu) }]
set macro_height [expr { [$macro_master getHeight] / double($dbu) }]
set array_width  [expr { 4 * $macro_width + 2 * $::env(LPD_PIN_CHANNEL) + $::env(LPD_LANE_GAP) }]
set array_height [expr { 4 * $macro_height + 3 * $::env(LPD_BANK_GAP) }]
set strip_top    [expr { $core_uy - $array_height - $::env(MACRO_ROWS_HALO_Y) }]
set west_part    [expr { $core_ux - $array_width }]

# ------------------------------------------------------------------------------
# Placement along each edge
# ------------------------------------------------------------------------------

# Pins go on every Nth track of a span, centred, from north or from west in
# list order. M4 and M5 tracks both start at 0.012 um with a 0.048 um pitch.
proc spread_pins { ports layer edge low high edge_position } {
  set offset 0.012
  set pitch  0.048
  set count  [llength $ports]
  set first  [expr { int(ceil(($low - $offset) / $pitch)) }]
  set last   [expr { int(floor(($high - $offset) / $pitch)) }]
  set step   [expr { ($last - $first) / $count }]
  if { $step < 2 } {
    utl::error FLW 922 "$count pins do not fit on $layer between $low and $high um"
  }
  set spare  [expr { ($last - $first - $step * ($count - 1)) / 2 }]

  set index 0
  foreach port $ports {
    if { $edge eq "north" } {
      set position [expr { $offset + ($first + $spare + $index * $step) * $pitch }]
      set location [list $position $edge_position]
    } else {
      set position [expr { $offset + ($last - $spare - $index * $step) * $pitch }]
      set location [list $edge_position $position]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  utl::info FLW 923 [format "%s edge: %d pins on %s, every %d tracks (%.3f um)" \
    $edge $count $layer $step [expr { $step * $pitch }]]
}

spread_pins $west M4 west $core_ly $core_uy $die_lx
spread_pins $east M4 east [expr { $core_ly + 1.0 }] [expr { $strip_top - 1.0 }] $die_ux
spread_pins $north_order M5 north [expr { $core_lx + 1.0 }] [expr { $west_part - 1.0 }] $die_uy
