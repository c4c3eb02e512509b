# ==============================================================================
# macros.tcl -- 4x4 vector store array, north-east
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]

# ------------------------------------------------------------------------------
# Find the store macros by master
# ------------------------------------------------------------------------------

set macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "fakeram_256x128" } {
    utl::error FLW 930 "Withdrawn macro fakeram_256x128 instanced as [$inst getName]"
  }
  if { $master ne "fakeram_256x64" } {
    continue
  }
  if { ![regexp {g_bank\\?\[(\d+)\\?\].*g_lane\\?\[(\d+)\\?\]} [$inst getName] -> bank lane] } {
    utl::error FLW 931 "No bank and lane in macro name [$inst getName]"
  }
  if { [dict exists $macros $bank,$lane] } {
    utl::error FLW 932 "Two macros for bank $bank lane $lane"
  }
  dict set macros $bank,$lane $inst
}
if { [dict size $macros] != 16 } {
  utl::error FLW 933 "Expected 16 fakeram_256x64 macros, found [dict size $macros]"
}

# ------------------------------------------------------------------------------
# Lane columns and bank rows
# ------------------------------------------------------------------------------

set master  [[dict get $macros 0,0] getMaster]
set width   [expr { [$master getWidth] / double($dbu) }]
set height  [expr { [$master getHeight] / double($dbu) }]
set channel $::env(LPD_PIN_CHANNEL)
set site    0.054

# Lanes run west to east as 0 1 2 3, lane 3 flush with the east edge. Lanes 0
# and 2 are mirrored so that their pins face lanes 1 and 3 across a channel.
set lane_x(3) [expr { $core_ux - $width }]
set lane_x(2) [expr { $lane_x(3) - $channel - $width }]
set lane_x(1) [expr { $lane_x(2) - $::env(LPD_LANE_GAP) - $width }]
set lane_x(0) [expr { $lane_x(1) - $channel - $width }]
foreach lane {0 1 2 3} {
  set lane_x($lane) [expr { $core_lx + floor(($lane_x($lane) - $core_lx) / $site) * $site }]
}
set orientation(0) MY
set orientation(1) R0
set orientation(2) MY
set orientation(3) R0

# Bank 0 is flush with the north edge. The core top lies on the M4 track grid,
# so every bank row keeps the macro pins on tracks.
for { set bank 0 } { $bank < 4 } { incr bank } {
  set bank_y($bank) [expr { $core_uy - ($bank + 1) * $height - $bank * $::env(LPD_BANK_GAP) }]
}

dict for {key inst} $macros {
  lassign [split $key ,] bank lane
  place_macro -macro_name [$inst getName] -location [list $lane_x($lane) $bank_y($bank)] \
    -orientation $orientation($lane)
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Halos and blockages
# ------------------------------------------------------------------------------

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr { round($halo_x * $dbu) }]
set halo_y [expr { round($halo_y * $dbu) }]
dict for {key inst} $macros {
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}

# The gaps between banks of a lane and between the backs of lanes 1 and 2
# are too narrow for tapped rows, so they are blocked.
for { set bank 0 } { $bank < 3 } { incr bank } {
  set gap_top    [expr { $bank_y($bank) }]
  set gap_bottom [expr { $bank_y([expr { $bank + 1 }]) + $height }]
  foreach lane {0 1 2 3} {
    create_blockage -region [list $lane_x($lane) $gap_bottom [expr { $lane_x($lane) + $width }] $gap_top]
  }
}
create_blockage -region [list [expr { $lane_x(1) + $width }] $bank_y(3) $lane_x(2) $core_uy]

utl::info FLW 934 [format "Macro array %.3f x %.3f um at (%.3f, %.3f), channels %.3f and %.3f um" \
  [expr { $core_ux - $lane_x(0) }] [expr { $core_uy - $bank_y(3) }] $lane_x(0) $bank_y(3) \
  [expr { $lane_x(1) - $lane_x(0) - $width }] [expr { $lane_x(3) - $lane_x(2) - $width }]]
