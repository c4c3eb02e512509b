# ==============================================================================
# vt_swap.tcl -- leakage recovery on the routed database by threshold swap
# ==============================================================================

# RVT and LVT cells share footprint and pins, so a swap moves no cell and
# changes no wire. The clock tree stays LVT, since the insertion and skew
# limits rest on it.

# Each corner is timed twice: with the sign-off command's extraction and with
# the flow's, which goes into the hand-off views. The two differ by up to
# 20 ps on swapped paths, either way, so every floor holds under both.
set scenes {slow SLOW fast FAST slow_flow SLOW fast_flow FAST}
define_corners {*}[dict keys $scenes]
dict for {scene libs} $scenes {
  foreach lib $::env(${libs}_LIB_FILES) {
    read_liberty -corner $scene $lib
  }
}

read_db $::env(RESULTS_DIR)/6_0_vt.odb
set_thread_count $::env(NUM_CORES)

set db    [ord::get_db]
set block [ord::get_db_block]

set setup_floor [expr {$::env(VT_SETUP_FLOOR) * 1e-12}]
set hold_floor  [expr {$::env(VT_HOLD_FLOOR) * 1e-12}]
set from_tag    $::env(VT_FROM)
set to_tag      $::env(VT_TO)

# The RVT masters join the database beside the LVT ones.
if { [$db findLib [file rootname [file tail $::env(VT_TO_LEF)]]] == "NULL" } {
  read_lef -library $::env(VT_TO_LEF)
}

# ------------------------------------------------------------------------------
# Parasitics and the flow's constraints on the built tree
# ------------------------------------------------------------------------------

read_spef -corner slow      $::env(VT_SPEF_SLOW)
read_spef -corner fast      $::env(VT_SPEF_FAST)
read_spef -corner slow_flow $::env(VT_SPEF_FLOW)
read_spef -corner fast_flow $::env(VT_SPEF_FLOW)
set ::clock_tree_built 1
read_sdc $::env(LPD_SDC_FILE)

set setup_scenes [list [sta::find_scene slow] [sta::find_scene slow_flow]]
set hold_scenes  [list [sta::find_scene fast] [sta::find_scene fast_flow]]

# Pin properties come in the command's time unit, worst slacks in seconds.
set ::time_unit [sta::unit_scale time]

# ------------------------------------------------------------------------------
# Cells by purpose
# ------------------------------------------------------------------------------

# The clock tree: every buffer, inverter and gate between the clock port and
# the registers' and macros' clock pins.
proc clock_tree_insts { block } {
  set tree [dict create]
  set todo [list [[$block findBTerm clk] getNet]]
  while { [llength $todo] > 0 } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master getType] ne "CORE" } { continue }
      set mname [$master getName]
      # A register's clock pin ends the tree.
      if { [regexp {^(SDF|DFF|DHL|DLL)} $mname] } { continue }
      if { [dict exists $tree [$inst getName]] } { continue }
      dict set tree [$inst getName] 1
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $tree
}

set tree [clock_tree_insts $block]

proc purpose { inst tree } {
  set name [$inst getName]
  set mname [[$inst getMaster] getName]
  if { [[$inst getMaster] getType] eq "BLOCK" } { return macro }
  if { [string match spare_* $name] } { return spare }
  if { [dict exists $tree $name] } { return clock_tree }
  if { [regexp {^(SDF|DFF|DHL|DLL)} $mname] } { return register }
  if { [string match hold* $name] } { return hold_buffer }
  if { [regexp {^(rebuffer|split|load_slew|max_cap|max_length|wire|input|output|clone|gate_)} $name] } {
    return repair_buffer
  }
  return logic
}

proc vt_of { mname } {
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $mname -> tag] } { return $tag }
  return ""
}

# Cells with a timing model: fill, decap and tap cells have none.
proc timed { inst } {
  return [expr { [sta::find_liberty_cell [[$inst getMaster] getName]] != "NULL" }]
}

# ------------------------------------------------------------------------------
# Slack through a cell
# ------------------------------------------------------------------------------

# Worst slack over the cell's signal pins, in seconds; "" when no path is
# timed through it.
proc inst_slack { inst min_max } {
  set property [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]
  set worst ""
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if { [get_property $pin direction] ni {input output} } { continue }
    set s [get_property $pin $property]
    if { $s eq "" || ![string is double -strict $s] || abs($s) > 1e6 } { continue }
    if { $worst eq "" || $s < $worst } { set worst $s }
  }
  if { $worst eq "" } { return "" }
  return [expr {$worst * $::time_unit}]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set purposes {logic register hold_buffer repair_buffer clock_tree spare macro}
set bins     {0 10 20 30 50 100 150 200 300 500}

proc census { file tree purposes } {
  set count [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![timed $inst] } { continue }
    set mname [[$inst getMaster] getName]
    set vt [vt_of $mname]
    if { $vt eq "" } { set vt macro }
    dict incr count "[purpose $inst $tree],$vt"
  }
  set out [open $file w]
  puts $out [format "%-14s %8s %8s %8s %8s" purpose LVT RVT SLVT macro]
  foreach p $purposes {
    set row [list $p]
    foreach vt {L R SL macro} {
      lappend row [expr {[dict exists $count "$p,$vt"] ? [dict get $count "$p,$vt"] : 0}]
    }
    puts $out [format "%-14s %8d %8d %8d %8d" {*}$row]
  }
  close $out
}

proc histogram { file tree purposes bins } {
  set count [dict create]
  set labels {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![timed $inst] } { continue }
    set s [inst_slack $inst max]
    if { $s eq "" } {
      set label "untimed"
    } else {
      set ps [expr {$s * 1e12}]
      set label "<[lindex $bins 0]"
      foreach b $bins {
        if { $ps >= $b } { set label ">=$b" }
      }
    }
    dict incr count "[purpose $inst $tree],$label"
  }
  set out [open $file w]
  set header [concat "<[lindex $bins 0]" [lmap b $bins {string cat ">=" $b}] untimed]
  puts $out "worst setup slack through each cell at the slow corner, either extraction, ps (bin = lower bound)"
  puts $out [format "%-14s[string repeat { %7s} [llength $header]]" purpose {*}$header]
  foreach p $purposes {
    set row {}
    foreach label $header {
      lappend row [expr {[dict exists $count "$p,$label"] ? [dict get $count "$p,$label"] : 0}]
    }
    puts $out [format "%-14s[string repeat { %7d} [llength $header]]" $p {*}$row]
  }
  close $out
}

proc worst { min_max scenes } {
  set worst ""
  foreach scene $scenes {
    set slack [sta::worst_slack_scene $scene $min_max]
    if { $worst eq "" || $slack < $worst } { set worst $slack }
  }
  return $worst
}

proc limit_misses {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
            [sta::max_fanout_violation_count]]
}

# ------------------------------------------------------------------------------
# Before
# ------------------------------------------------------------------------------

census    $::env(REPORTS_DIR)/vt_census_before.rpt $tree $purposes
histogram $::env(REPORTS_DIR)/vt_slack_before.rpt $tree $purposes $bins

set setup0  [worst max $setup_scenes]
set hold0   [worst min $hold_scenes]
set by_scene0 [lmap scene [concat $setup_scenes $hold_scenes] min_max {max max min min} {
  sta::worst_slack_scene $scene $min_max
}]
set limits0 [limit_misses]
utl::info FLW 990 [format "before: setup %.1f ps (slow), hold %.1f ps (fast), slew/cap/fanout misses %s" \
  [expr {$setup0 * 1e12}] [expr {$hold0 * 1e12}] $limits0]
if { $setup0 < $setup_floor || $hold0 < $hold_floor } {
  utl::error FLW 991 "the start database is below the floors already"
}

# ------------------------------------------------------------------------------
# Candidates, from the most slack down
# ------------------------------------------------------------------------------

set candidates {}
foreach inst [$block getInsts] {
  if { ![timed $inst] } { continue }
  set mname [[$inst getMaster] getName]
  if { [vt_of $mname] ne $from_tag } { continue }
  # Spares stay LVT, since a metal-only ECO can't change a threshold.
  if { [purpose $inst $tree] in {clock_tree spare} } { continue }
  regsub "_$from_tag\$" $mname "_$to_tag" twin
  if { [sta::find_liberty_cell $twin] == "NULL" || [$db findMaster $twin] == "NULL" } { continue }
  set s [inst_slack $inst max]
  set key [expr {$s eq "" ? 1.0 : $s}]
  lappend candidates [list $key [$inst getName] $mname $twin]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
utl::info FLW 992 "[llength $candidates] cells may change threshold"

proc swap { name master } {
  replace_cell [sta::find_instance $name] [sta::find_liberty_cell $master]
}

proc timing_holds { setup_floor hold_floor limits0 setup_scenes hold_scenes } {
  if { [worst max $setup_scenes] < $setup_floor } { return 0 }
  if { [worst min $hold_scenes] < $hold_floor } { return 0 }
  foreach now [limit_misses] was $limits0 {
    if { $now > $was } { return 0 }
  }
  return 1
}

# Cells on the worst setup path of each scene, as a dictionary
proc cells_on_worst_paths { scenes } {
  set names [dict create]
  foreach scene $scenes {
    foreach path_end [find_timing_paths -path_delay max -scenes [$scene name] -group_path_count 1] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set inst [$pin instance]
        if { $inst ne "NULL" } { dict set names [get_full_name $inst] 1 }
      }
    }
  }
  return $names
}

# A group that misses the setup floor gives back the cells that lie on the
# worst path, until it holds. A group that breaks another limit, or whose
# worst path holds none of its cells, is tried again in halves, down to
# single cells.
proc try_group { group } {
  global setup_floor hold_floor limits0 setup_scenes hold_scenes swapped rejected
  foreach c $group { swap [lindex $c 1] [lindex $c 3] }
  while { 1 } {
    if { [timing_holds $setup_floor $hold_floor $limits0 $setup_scenes $hold_scenes] } {
      lappend swapped {*}$group
      return
    }
    if { [worst max $setup_scenes] >= $setup_floor } { break }
    set on_path [cells_on_worst_paths $setup_scenes]
    set kept {}
    set back 0
    foreach c $group {
      if { [dict exists $on_path [lindex $c 1]] } {
        swap [lindex $c 1] [lindex $c 2]
        incr rejected
        incr back
      } else {
        lappend kept $c
      }
    }
    set group $kept
    if { $back == 0 || [llength $group] == 0 } { break }
  }
  foreach c $group { swap [lindex $c 1] [lindex $c 2] }
  if { [llength $group] == 0 } { return }
  if { [llength $group] == 1 } {
    incr rejected
    return
  }
  set half [expr {[llength $group] / 2}]
  try_group [lrange $group 0 [expr {$half - 1}]]
  try_group [lrange $group $half end]
}

set swapped {}
set rejected 0
set chunk $::env(VT_CHUNK)
set min_gain [expr {$::env(VT_MIN_GAIN) * 1e-12}]
set n [llength $candidates]
for { set i 0 } { $i < $n } { incr i $chunk } {
  # Earlier swaps use up slack, so each cell's slack is read again. A cell
  # whose paths keep less than VT_MIN_GAIN over the floor is left as it is.
  set group {}
  foreach c [lrange $candidates $i [expr {$i + $chunk - 1}]] {
    set slack [inst_slack [$block findInst [lindex $c 1]] max]
    if { $slack ne "" && $slack - $setup_floor < $min_gain } {
      incr rejected
    } else {
      lappend group $c
    }
  }
  if { [llength $group] > 0 } {
    try_group $group
  }
  utl::info FLW 993 [format "%d of %d tried, %d swapped, setup %.1f ps, hold %.1f ps" \
    [expr {min($i + $chunk, $n)}] $n [llength $swapped] \
    [expr {[worst max $setup_scenes] * 1e12}] [expr {[worst min $hold_scenes] * 1e12}]]
}

# ------------------------------------------------------------------------------
# After
# ------------------------------------------------------------------------------

set setup1  [worst max $setup_scenes]
set hold1   [worst min $hold_scenes]
set by_scene1 [lmap scene [concat $setup_scenes $hold_scenes] min_max {max max min min} {
  sta::worst_slack_scene $scene $min_max
}]
set limits1 [limit_misses]

census    $::env(REPORTS_DIR)/vt_census_after.rpt $tree $purposes
histogram $::env(REPORTS_DIR)/vt_slack_after.rpt $tree $purposes $bins

set out [open $::env(REPORTS_DIR)/vt_swaps.txt w]
foreach c $swapped { puts $out "[lindex $c 1] [lindex $c 2] [lindex $c 3]" }
close $out

set out [open $::env(REPORTS_DIR)/vt_swap.rpt w]
puts $out "candidates       [llength $candidates]"
puts $out "swapped          [llength $swapped]"
puts $out "kept             $rejected"
puts $out [format "setup_slow_ps    %.1f -> %.1f (floor %s)" [expr {$setup0 * 1e12}] [expr {$setup1 * 1e12}] $::env(VT_SETUP_FLOOR)]
puts $out [format "hold_fast_ps     %.1f -> %.1f (floor %s)" [expr {$hold0 * 1e12}] [expr {$hold1 * 1e12}] $::env(VT_HOLD_FLOOR)]
puts $out "limit_misses     $limits0 -> $limits1 (slew cap fanout)"
foreach name {setup_slow setup_slow_flow hold_fast hold_fast_flow} before $by_scene0 after $by_scene1 {
  puts $out [format "%-16s %.1f -> %.1f" ${name}_ps [expr {$before * 1e12}] [expr {$after * 1e12}]]
}
close $out

if { $setup1 < $setup_floor || $hold1 < $hold_floor } {
  utl::error FLW 994 "the swapped database is below the floors"
}

# No cell moved and no wire changed: the database goes on as it is.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
