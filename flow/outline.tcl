# ==============================================================================
# outline.tcl -- core and die outline from netlist area
# ==============================================================================

if { [env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA] } {
  utl::info FLW 900 "Frozen outline: die {$::env(DIE_AREA)} core {$::env(CORE_AREA)}"
  return
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cell and macro area
# ------------------------------------------------------------------------------

# Each DFFHQN flop is counted at the size of its scan twin, because the swap
# to SDFH follows right after the floorplan.
set cell_area  0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if { [regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $name -> suffix] } {
    set twin [$db findMaster SDFH$suffix]
    if { $twin != "NULL" } {
      set master $twin
    }
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    incr macro_count
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

# Width on a 0.432 um step (8 sites, 9 M5 tracks) and height on 2.16 um
# (8 rows, 45 M4 tracks), so macro pins land on tracks and rows stay whole.
# Of the sizes around the ideal one, the pair whose utilization (in points)
# and aspect (in percent) stray least is taken.
set utilization $::env(LPD_UTILIZATION)
set aspect      $::env(LPD_ASPECT_RATIO)
set margin      $::env(LPD_CORE_MARGIN)
set used_area   [expr { $cell_area + $macro_area }]
set ideal_width [expr { sqrt($used_area / ($utilization / 100.0) / $aspect) }]
set width_steps [expr { round($ideal_width / 0.432) }]
set height_steps [expr { round($ideal_width * $aspect / 2.16) }]
set best_error 1e9
for { set w [expr { $width_steps - 1 }] } { $w <= $width_steps + 1 } { incr w } {
  for { set h [expr { $height_steps - 1 }] } { $h <= $height_steps + 1 } { incr h } {
    set width  [expr { $w * 0.432 }]
    set height [expr { $h * 2.16 }]
    set error  [expr { max(abs(100.0 * $used_area / ($width * $height) - $utilization), \
      abs(100.0 * ($height / $width / $aspect - 1.0))) }]
    if { $error < $best_error } {
      set best_error  $error
      set core_width  $width
      set core_height $height
    }
  }
}

set die_width   [expr { $core_width + 2 * $margin }]
set die_height  [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

utl::info FLW 901 [format "Cells %.1f um2, %d macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%, aspect %.4f" \
  $cell_area $macro_count $macro_area $core_width $core_height \
  [expr { 100.0 * $used_area / ($core_width * $core_height) }] [expr { $core_height / $core_width }]]
