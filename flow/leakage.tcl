# ==============================================================================
# leakage.tcl -- threshold swap for leakage on the routed database
# ==============================================================================

# The SLVT, LVT and RVT masters of a cell share footprint and pins, so a swap
# moves no cell and changes no wire.

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 970 "$name is not set"
  }
  return $::env($name)
}

set setup_floor   [setting LEAKAGE_SETUP_FLOOR]
set hold_floor    [setting LEAKAGE_HOLD_FLOOR]
set fix_tolerance [setting LEAKAGE_FIX_TOLERANCE]
set chunk         [setting LEAKAGE_CHUNK]
set free_ports    [setting LEAKAGE_FREE_PORTS]
set reports       $::env(REPORTS_DIR)

foreach name {LEAKAGE_SPEF_SLOW LEAKAGE_SPEF_FAST LEAKAGE_SPEF_FLOW LEAKAGE_MASTERS LEAKAGE_FIX_NETS
              LPD_SDC_FILE} {
  if { ![file readable [setting $name]] } {
    utl::error FLW 971 "$name: cannot read [setting $name]"
  }
}

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/6_0_leakage.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# The database holds the flavours that the flow placed. The others join it
# before the libraries are read, so that their cells are not taken as
# having no layout.
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  if { [$db findLib [file rootname [file tail $lef]]] == "NULL" } {
    read_lef -library $lef
  }
}

# Each corner is timed with sign-off's extraction and with the flow's, which
# the hand-off SPEF and models carry. The two differ by several ps on the
# same path, so every floor must hold under both.
set scenes {slow SLOW fast FAST slow_flow SLOW fast_flow FAST}
set setup_scenes {slow slow_flow}
set hold_scenes  {fast fast_flow}
define_corners {*}[dict keys $scenes]
dict for {scene libraries} $scenes {
  foreach library $::env(${libraries}_LIB_FILES) {
    read_liberty -corner $scene $library
  }
}

read_spef -corner slow      $::env(LEAKAGE_SPEF_SLOW)
read_spef -corner fast      $::env(LEAKAGE_SPEF_FAST)
read_spef -corner slow_flow $::env(LEAKAGE_SPEF_FLOW)
read_spef -corner fast_flow $::env(LEAKAGE_SPEF_FLOW)

# Port budgets against the registers' mean arrival on the routed tree
set ::clock_tree_built 1
read_sdc $::env(LPD_SDC_FILE)

# ------------------------------------------------------------------------------
# Leakage of each master at SS 100 C
# ------------------------------------------------------------------------------

set leakage [dict create]
set stream [open $::env(LEAKAGE_MASTERS)]
while { [gets $stream line] >= 0 } {
  if { [string match #* $line] || [string match master\t* $line] } {
    continue
  }
  lassign [split $line \t] master threshold nanowatts
  if { ![string is double -strict $nanowatts] } {
    utl::error FLW 972 "$::env(LEAKAGE_MASTERS): line not understood: $line"
  }
  dict set leakage $master $nanowatts
}
close $stream
if { [dict size $leakage] == 0 } {
  utl::error FLW 972 "$::env(LEAKAGE_MASTERS) holds no cell"
}

proc leakage_of { master } {
  if { ![dict exists $::leakage $master] } {
    utl::error FLW 973 "no leakage figure for $master"
  }
  return [dict get $::leakage $master]
}

# ------------------------------------------------------------------------------
# Timing queries
# ------------------------------------------------------------------------------

# Worst slack over the scenes, in ps
proc worst { side scene_names } {
  set result ""
  foreach name $scene_names {
    set slack [expr { [sta::worst_slack_scene [sta::find_scene $name] $side] * 1e12 }]
    if { $result eq "" || $slack < $result } {
      set result $slack
    }
  }
  return $result
}

proc limit_misses {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]
}

# Worst setup slack through a cell's signal pins, in ps, or "" when no path
# is timed through it
proc cell_slack { name } {
  set result ""
  foreach pin [get_pins -of_objects [sta::find_instance $name]] {
    if { [get_property $pin direction] ni {input output} } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
      continue
    }
    if { $result eq "" || $slack < $result } {
      set result $slack
    }
  }
  return $result
}

proc escaped { name } {
  string map {[ \\[ ] \\]} $name
}

proc latest { pin } {
  expr { max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# Every buffer, inverter and clock gate from a clock port to the registers'
# and macros' clock pins. The cells that drive the clock nets are the ones
# walked through, so none of them changes.
set sequential {^(SDF|DFF|DHL|DLL)}
set clock_cells [dict create]
set todo {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
      lappend todo [$bterm getNet]
    }
  }
}
if { [llength $todo] == 0 } {
  utl::error FLW 974 "no clock port found, so the clock network can't be held"
}
while { [llength $todo] > 0 } {
  set todo [lassign $todo net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" || [regexp $sequential [$master getName]] } {
      continue
    }
    if { [dict exists $clock_cells [$inst getName]] } {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend todo [$output getNet]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------------------

# The port budgets count from a register clock pin near the mean arrival,
# which every timing session picks anew. A swapped register's clock pin
# moves the arrivals by a fraction of a ps, and the pick with them, which
# moves the port paths' slack by the change in clock reconvergence credit,
# by several ps. The cells on port paths, their registers included, therefore
# keep their flavour and the slack that the closing ECO left them. The free
# ports (LEAKAGE_FREE_PORTS) reach every scan flop, which may swap; the cells
# between such a port and its registers are held all the same, since
# scan_enable also gates the macros' write enables: swapped to RVT, that path
# read +34.9 ps in the flow's final report against +35.0 ps in the stage's
# session (run R35).
set port_cells [dict create]
set sources [lmap source [concat {*}[lmap clock [all_clocks] { get_property $clock sources }]] {
  get_full_name $source
}]
set inputs [lmap port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if { $name in $sources || $name in $free_ports } { continue }
  set port
}]
set outputs [get_ports -filter "direction == output"]
# Names as the database gives them, with the escapes of bracketed names,
# which the timer's full names leave out.
proc db_name { cell } {
  set inst [sta::sta_to_db_inst $cell]
  if { $inst eq "NULL" } {
    return ""
  }
  return [$inst getName]
}
foreach cell [concat [get_fanout -from $inputs -flat -only_cells] \
                [get_fanin -to $outputs -flat -only_cells]] {
  set name [db_name $cell]
  if { $name ne "" } {
    dict set port_cells $name 1
  }
}
set free_inputs [get_ports -quiet $free_ports]
if { [llength $free_ports] != [llength $free_inputs] } {
  utl::error FLW 985 "LEAKAGE_FREE_PORTS names a port that the design lacks: $free_ports"
}
if { [llength $free_inputs] > 0 } {
  set free_ends [dict create]
  foreach pin [get_fanout -from $free_inputs -flat -endpoints_only] {
    if { ![get_property $pin is_port] } {
      dict set free_ends [db_name [get_cells -of_objects $pin]] 1
    }
  }
  set free_held 0
  foreach cell [get_fanout -from $free_inputs -flat -only_cells] {
    set name [db_name $cell]
    if { $name ne "" && ![dict exists $free_ends $name] && ![dict exists $port_cells $name] } {
      dict set port_cells $name 1
      incr free_held
    }
  }
  utl::info FLW 986 "Cells between the free ports and their registers, held: $free_held"
}
# The registers that launch to an output and capture from an input, whose
# clock-to-output and setup times sit on the port paths too: the cone search
# stops at them (a chain's last flop, swapped to RVT, took 15 ps off its
# scan_out path, run R33).
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
               [get_fanin -to $outputs -flat -startpoints_only]] {
  if { [get_property $pin is_port] } {
    continue
  }
  set name [db_name [get_cells -of_objects $pin]]
  if { $name ne "" } {
    dict set port_cells $name 1
  }
}
utl::info FLW 984 "Cells on port paths, held: [dict size $port_cells]"

# ------------------------------------------------------------------------------
# Decode fix cones
# ------------------------------------------------------------------------------

# The 0F 0E decode fix enters at one of the proved join nets of each start
# byte and reuses product terms of the second byte (core integration notes,
# section 11.2). The nets pass of scripts/decode_fix_cost.py lists them:
# every join with the load pins that the fix cuts, and every term input. The
# fix adds up to about 42 ps at a join, so the cones through the cut loads,
# from the registers that launch them to the registers that capture them,
# and the cones of the term inputs keep their cells and slack.
set fix_loads   {}
set fix_drivers {}
set fix_starts  {}
set stream [open $::env(LEAKAGE_FIX_NETS)]
set header [gets $stream]
if { $header ne "start\tkind\tindex\tnet\tloads" } {
  utl::error FLW 975 "$::env(LEAKAGE_FIX_NETS): header '$header' not understood"
}
while { [gets $stream line] >= 0 } {
  set fields [split $line \t]
  lassign $fields start kind index net loads
  if { [llength $fields] != 5 || ![string is integer -strict $start] || $kind ni {join input} } {
    utl::error FLW 975 "$::env(LEAKAGE_FIX_NETS): row not understood: $line"
  }
  if { $start ni $fix_starts } {
    lappend fix_starts $start
  }
  if { $kind eq "join" } {
    foreach load $loads {
      set pin [get_pins -quiet [escaped $load]]
      if { $pin eq "" } {
        utl::error FLW 976 "decode fix load pin $load is not in the layout"
      }
      lappend fix_loads $pin
    }
  } else {
    set driver [get_pins -quiet -of_objects [get_nets -quiet [escaped $net]] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      utl::error FLW 976 "decode fix term input $net has [llength $driver] drivers in the layout"
    }
    lappend fix_drivers $driver
  }
}
close $stream
if { [llength $fix_loads] == 0 || [llength $fix_drivers] == 0 } {
  utl::error FLW 975 "$::env(LEAKAGE_FIX_NETS) lists no join or no term input"
}

set fix_cells [dict create]
foreach cell [concat [get_fanin -to $fix_loads -flat -only_cells] \
                [get_fanout -from $fix_loads -flat -only_cells] \
                [get_fanin -to $fix_drivers -flat -only_cells]] {
  set name [db_name $cell]
  if { $name ne "" } {
    dict set fix_cells $name 1
  }
}

# Slack at the cut loads and arrival at the term inputs, as
# scripts/decode_fix_paths.tcl reads them
proc fix_figures {} {
  set figures {}
  foreach pin $::fix_loads {
    lappend figures [get_property $pin slack_max]
  }
  foreach pin $::fix_drivers {
    lappend figures [latest $pin]
  }
  return $figures
}

# The worst loss of slack at a join, or of arrival at a term input, against
# the figures before the stage, in ps
proc fix_loss { before } {
  set count [llength $::fix_loads]
  set loss 0.0
  set index 0
  foreach was $before now [fix_figures] {
    set change [expr { $index < $count ? $was - $now : $now - $was }]
    set loss [expr { max($loss, $change) }]
    incr index
  }
  return $loss
}

# ------------------------------------------------------------------------------
# Cells by purpose
# ------------------------------------------------------------------------------

proc purpose { inst } {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] } { return macro }
  if { [dict exists $::clock_cells $name] } { return clock_tree }
  if { [string match spare_* $name] } { return spare }
  if { [dict exists $::fix_cells $name] } { return decode_fix }
  if { [dict exists $::port_cells $name] } { return port_path }
  if { [regexp $::sequential $master] } { return register }
  if { [string match hold* $name] } { return hold_buffer }
  if { [regexp {^(rebuffer|split|load_slew|max_cap|max_length|wire|input|output|clone|gate_)} $name] } {
    return repair_buffer
  }
  return logic
}

proc flavour { master } {
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag] } {
    return $tag
  }
  return ""
}

# Fill, decap and tap cells have no timing model.
proc timed { inst } {
  expr { [sta::find_liberty_cell [[$inst getMaster] getName]] != "NULL" }
}

set purposes {logic register hold_buffer repair_buffer port_path decode_fix clock_tree spare}

proc census {} {
  set count [dict create]
  set nanowatts 0.0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] || ![timed $inst] } {
      continue
    }
    dict incr count "[purpose $inst],[flavour $master]"
    set nanowatts [expr { $nanowatts + [leakage_of $master] }]
  }
  return [list $count $nanowatts]
}

proc count_of { count key } {
  expr { [dict exists $count $key] ? [dict get $count $key] : 0 }
}

# ------------------------------------------------------------------------------
# Before
# ------------------------------------------------------------------------------

lassign [census] census_before leakage_before
set fix_before [fix_figures]
set setup_before [lmap scene $setup_scenes { worst max $scene }]
set hold_before  [lmap scene $hold_scenes { worst min $scene }]
set limits_before [limit_misses]
utl::info FLW 977 [format "before: setup %s ps, hold %s ps, slew/cap/fanout misses %s, decode fix cones %d cells" \
  [join [lmap value $setup_before { format %.1f $value }] /] \
  [join [lmap value $hold_before { format %.1f $value }] /] $limits_before [dict size $fix_cells]]
# A layout that starts under a floor keeps its own worst slack as that
# floor: no chunk may take it lower, and a swap on a path under the floor
# (a slower cell on a short path adds hold) may lift it. The report gives
# both the configured and the kept floors, and leakage_check.tcl judges the
# result against the configured ones.
set setup_floor_set $setup_floor
set hold_floor_set $hold_floor
set setup_start [worst max $setup_scenes]
set hold_start [worst min $hold_scenes]
if { $setup_start < $setup_floor } {
  utl::warn FLW 978 [format "setup starts at %.1f ps, under the %.1f ps floor, and keeps that" \
    $setup_start $setup_floor]
  set setup_floor $setup_start
}
if { $hold_start < $hold_floor } {
  utl::warn FLW 983 [format "hold starts at %.1f ps, under the %.1f ps floor, and keeps that" \
    $hold_start $hold_floor]
  set hold_floor $hold_start
}

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

# Each move takes a cell one flavour up: SLVT to LVT, LVT to RVT.
set moves {SL L L R}

proc twin_of { master } {
  set tag [flavour $master]
  if { ![dict exists $::moves $tag] } {
    return ""
  }
  regsub "_$tag\$" $master "_[dict get $::moves $tag]" twin
  if { [sta::find_liberty_cell $twin] == "NULL" || [$::db findMaster $twin] == "NULL" } {
    return ""
  }
  return $twin
}

proc swap { name master } {
  replace_cell [sta::find_instance $name] [sta::find_liberty_cell $master]
}

# Delay through each cell, in ps: the latest arrival at an output less the
# latest at an input, or at the clock pin of a register. Edge delays would be
# exact, but each query of one costs a timing update.
proc cell_delays { names } {
  set delays [dict create]
  foreach name $names {
    set register [regexp $::sequential [get_property [sta::find_instance $name] ref_name]]
    set in ""
    set out ""
    foreach pin [get_pins -of_objects [sta::find_instance $name]] {
      set direction [get_property $pin direction]
      if { $direction eq "input" && $register && [get_property $pin lib_pin_name] ne "CLK" } {
        continue
      }
      if { $direction ni {input output} } {
        continue
      }
      set time [latest $pin]
      if { ![string is double -strict $time] || abs($time) > 1e6 } {
        continue
      }
      if { $direction eq "input" } {
        set in [expr { $in eq "" ? $time : max($in, $time) }]
      } else {
        set out [expr { $out eq "" ? $time : max($out, $time) }]
      }
    }
    if { $in ne "" && $out ne "" } {
      dict set delays $name [expr { $out - $in }]
    }
  }
  return $delays
}

# A cell's cost is the delay that a swap adds to it, read with every
# candidate swapped at once, so that neighbours' slower slews count.
proc costs { candidates } {
  set names [lmap candidate $candidates { lindex $candidate 0 }]
  set before [cell_delays $names]
  foreach candidate $candidates {
    swap [lindex $candidate 0] [lindex $candidate 2]
  }
  set after [cell_delays $names]
  foreach candidate $candidates {
    swap [lindex $candidate 0] [lindex $candidate 1]
  }
  set result {}
  foreach candidate $candidates {
    set name [lindex $candidate 0]
    set cost 0.0
    if { [dict exists $before $name] && [dict exists $after $name] } {
      set cost [expr { max(0.0, [dict get $after $name] - [dict get $before $name]) }]
    }
    lappend result [concat $candidate $cost]
  }
  return $result
}

# Candidates as {name master twin purpose gain_nw cost_ps}, ordered by
# leakage saved for each ps of delay added
proc candidates { names } {
  set found {}
  foreach name $names {
    set inst [$::block findInst $name]
    if { ![timed $inst] || [$inst isDoNotTouch] } {
      continue
    }
    set purpose [purpose $inst]
    if { $purpose in {macro clock_tree spare decode_fix port_path} } {
      continue
    }
    set master [[$inst getMaster] getName]
    set twin [twin_of $master]
    if { $twin eq "" } {
      continue
    }
    lappend found [list $name $master $twin $purpose \
                     [expr { [leakage_of $master] - [leakage_of $twin] }]]
  }
  set found [costs $found]
  set keyed [lmap candidate $found {
    list [expr { [lindex $candidate 4] / max([lindex $candidate 5], 0.1) }] $candidate
  }]
  lmap entry [lsort -real -decreasing -index 0 $keyed] { lindex $entry 1 }
}

# ------------------------------------------------------------------------------
# Swaps in chunks
# ------------------------------------------------------------------------------

# The checks of a chunk, cheapest first. A failure is counted by its kind.
proc timing_holds {} {
  if { [worst max $::setup_scenes] < $::setup_floor } {
    dict incr ::failures setup
    return 0
  }
  if { [worst min $::hold_scenes] < $::hold_floor } {
    dict incr ::failures hold
    return 0
  }
  foreach now [limit_misses] was $::limits_before kind {slew capacitance fanout} {
    if { $now > $was } {
      dict incr ::failures $kind
      return 0
    }
  }
  if { [fix_loss $::fix_before] > $::fix_tolerance } {
    dict incr ::failures decode_fix
    return 0
  }
  return 1
}

# Swapped cells through which a path now misses a floor
proc cells_below_floors { group } {
  set names [dict create]
  foreach candidate $group {
    set name [lindex $candidate 0]
    foreach pin [get_pins -of_objects [sta::find_instance $name]] {
      if { [get_property $pin direction] ni {input output} } {
        continue
      }
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if { ([string is double -strict $setup] && $setup < $::setup_floor)
           || ([string is double -strict $hold] && $hold < $::hold_floor) } {
        dict set names $name 1
        break
      }
    }
  }
  return $names
}

# A chunk that misses a floor gives back its cells on the failing paths. One
# that still fails, or breaks a limit or the decode fix cones' slack, is
# tried again in halves, down to single cells.
proc try_group { group } {
  foreach candidate $group {
    swap [lindex $candidate 0] [lindex $candidate 2]
  }
  while { [llength $group] > 0 } {
    if { [timing_holds] } {
      lappend ::swapped {*}$group
      return
    }
    set failing [cells_below_floors $group]
    if { [dict size $failing] == 0 } {
      break
    }
    set kept {}
    foreach candidate $group {
      if { [dict exists $failing [lindex $candidate 0]] } {
        swap [lindex $candidate 0] [lindex $candidate 1]
        dict incr ::rejected on_failing_path
      } else {
        lappend kept $candidate
      }
    }
    set group $kept
  }
  foreach candidate $group {
    swap [lindex $candidate 0] [lindex $candidate 1]
  }
  if { [llength $group] == 1 } {
    dict incr ::rejected failed_alone
  }
  if { [llength $group] <= 1 } {
    return
  }
  set half [expr { [llength $group] / 2 }]
  try_group [lrange $group 0 [expr { $half - 1 }]]
  try_group [lrange $group $half end]
}

# Earlier swaps use up slack, so each cell's slack is read again before its
# chunk. A cell whose room over the floor is less than its cost stays.
proc recover { round candidates } {
  set total [llength $candidates]
  for { set first 0 } { $first < $total } { incr first $::chunk } {
    set group {}
    foreach candidate [lrange $candidates $first [expr { $first + $::chunk - 1 }]] {
      set slack [cell_slack [lindex $candidate 0]]
      if { $slack ne "" && $slack - $::setup_floor < [lindex $candidate 5] } {
        dict incr ::rejected no_room
      } else {
        lappend group $candidate
      }
    }
    if { [llength $group] > 0 } {
      try_group $group
    }
    if { ($first / $::chunk) % 4 == 0 || $first + $::chunk >= $total } {
      utl::info FLW 979 [format "round %d: %d of %d tried, %d swapped, setup %.1f ps, hold %.1f ps, failed checks %s" \
        $round [expr { min($first + $::chunk, $total) }] $total [llength $::swapped] \
        [worst max $::setup_scenes] [worst min $::hold_scenes] $::failures]
    }
  }
}

set swapped {}
set rejected [dict create no_room 0 on_failing_path 0 failed_alone 0]
set failures [dict create setup 0 hold 0 slew 0 capacitance 0 fanout 0 decode_fix 0]

set names [lmap inst [$block getInsts] { $inst getName }]
set first_round [candidates $names]
utl::info FLW 980 "round 1: [llength $first_round] cells may change flavour"
recover 1 $first_round

# Cells that left SLVT may go on to RVT.
set moved [lmap candidate $swapped {
  if { [flavour [lindex $candidate 1]] ne "SL" } { continue }
  lindex $candidate 0
}]
set second_round [candidates $moved]
utl::info FLW 980 "round 2: [llength $second_round] cells may change flavour"
recover 2 $second_round

# ------------------------------------------------------------------------------
# After
# ------------------------------------------------------------------------------

lassign [census] census_after leakage_after
set setup_after [lmap scene $setup_scenes { worst max $scene }]
set hold_after  [lmap scene $hold_scenes { worst min $scene }]
set limits_after [limit_misses]
set fix_after_loss [fix_loss $fix_before]

set out [open $reports/leakage_swaps.tsv w]
puts $out "# generated by flow/leakage.tcl"
puts $out [join {instance from to purpose gain_nw cost_ps} \t]
foreach candidate $swapped {
  puts $out [join [list {*}[lrange $candidate 0 4] [format %.2f [lindex $candidate 5]]] \t]
}
close $out

# Each cell's final flavour against its first one
set start_flavour [dict create]
foreach candidate $swapped {
  set name [lindex $candidate 0]
  if { ![dict exists $start_flavour $name] } {
    dict set start_flavour $name [flavour [lindex $candidate 1]]
  }
}
set by_move [dict create]
dict for {name from} $start_flavour {
  set inst [$block findInst $name]
  dict incr by_move "[purpose $inst],$from,[flavour [[$inst getMaster] getName]]"
}

set flavours {SL L R}
set out [open $reports/leakage.rpt w]
puts $out "# generated by flow/leakage.tcl"
puts $out ""
puts $out "Cells by purpose and flavour, before and after"
puts $out [format "%-14s %8s %8s %8s   %8s %8s %8s" purpose SLVT LVT RVT SLVT LVT RVT]
foreach purpose $purposes {
  set row [lmap tag $flavours { count_of $census_before "$purpose,$tag" }]
  lappend row {*}[lmap tag $flavours { count_of $census_after "$purpose,$tag" }]
  puts $out [format "%-14s %8d %8d %8d   %8d %8d %8d" $purpose {*}$row]
}
puts $out ""
puts $out "Cells swapped by purpose and move"
puts $out [format "%-14s %10s %10s %10s %8s" purpose SLVT-LVT SLVT-RVT LVT-RVT total]
set totals {0 0 0}
foreach purpose $purposes {
  set row [list [count_of $by_move "$purpose,SL,L"] [count_of $by_move "$purpose,SL,R"] \
             [count_of $by_move "$purpose,L,R"]]
  set totals [lmap total $totals value $row { expr { $total + $value } }]
  puts $out [format "%-14s %10d %10d %10d %8d" $purpose {*}$row [tcl::mathop::+ {*}$row]]
}
puts $out [format "%-14s %10d %10d %10d %8d" total {*}$totals [tcl::mathop::+ {*}$totals]]
puts $out ""
puts $out [format "%-34s %12s %12s" figure before after]
puts $out [format "%-34s %12.4f %12.4f" "standard-cell leakage, SS, mW" \
             [expr { $leakage_before * 1e-6 }] [expr { $leakage_after * 1e-6 }]]
foreach scene $setup_scenes before $setup_before after $setup_after {
  puts $out [format "%-34s %12.1f %12.1f" "setup WNS $scene, ps" $before $after]
}
foreach scene $hold_scenes before $hold_before after $hold_after {
  puts $out [format "%-34s %12.1f %12.1f" "hold WNS $scene, ps" $before $after]
}
puts $out [format "%-34s %12s %12s" "slew/cap/fanout misses" [join $limits_before /] [join $limits_after /]]
puts $out [format "%-34s %12s %12.2f" "decode fix cones, worst loss, ps" - $fix_after_loss]
puts $out ""
puts $out [format "floors: setup %.1f ps at %s, hold %.1f ps at %s (set: %s and %s ps)" \
  $setup_floor $setup_scenes $hold_floor $hold_scenes $setup_floor_set $hold_floor_set]
puts $out "held: [dict size $clock_cells] clock network cells, [dict size $port_cells] cells on port paths,\
  [dict size $fix_cells] cells in the decode fix cones ([llength $fix_starts] start bytes, [llength $fix_loads] cut loads,\
  [llength $fix_drivers] term inputs), spare_* cells"
puts $out "candidates: [llength $first_round] in round 1, [llength $second_round] in round 2"
puts $out "failed chunk checks: $failures"
puts $out "left as they were: [dict get $rejected no_room] with less room than their cost,\
  [dict get $rejected on_failing_path] given back from a failing path, [dict get $rejected failed_alone]\
  failing alone"
close $out
puts [exec cat $reports/leakage.rpt]

if { [worst max $setup_scenes] < $setup_floor || [worst min $hold_scenes] < $hold_floor } {
  utl::error FLW 981 "the swapped database is below the floors"
}
if { $fix_after_loss > $fix_tolerance } {
  utl::error FLW 982 [format "the decode fix cones lost %.2f ps" $fix_after_loss]
}

# No cell moved and no wire changed, so the database goes on as it is.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
