# ==============================================================================
# check_floorplan.tcl -- floorplan and scan targets on a layout
# ==============================================================================

# CHECK_STAGE is floorplan or placed, CHECK_DEF the layout and CHECK_PENDING
# the pending list, whose row floorplan_utilization turns a miss of the
# starting utilization into an open item.

set failures 0
proc fail { message } {
  global failures
  puts "FAIL  $message"
  incr failures
}
proc pass { message } {
  puts "ok    $message"
}
set open_items 0
proc open_item { message } {
  global open_items
  puts "OPEN  $message"
  incr open_items
}

set stage $::env(CHECK_STAGE)
set def   $::env(CHECK_DEF)
if { $stage ni {floorplan placed} } {
  puts "FAIL  CHECK_STAGE must be floorplan or placed, not '$stage'"
  exit 1
}
if { ![file readable $def] } {
  puts "FAIL  cannot read $def"
  exit 1
}

# Rows of the pending list under the project's own keys (no colon)
if { ![info exists ::env(CHECK_PENDING)] || [catch {open $::env(CHECK_PENDING)} file] } {
  puts "FAIL  cannot read the pending list '[expr { [info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : {} }]'"
  exit 1
}
set pending {}
foreach line [split [read $file] \n] {
  set key [lindex [split [string trim $line]] 0]
  if { $key ne "" && ![string match "#*" $key] && [string first : $key] < 0 } {
    lappend pending $key
  }
}
close $file

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

foreach {name expected} {
  MAX_ROUTING_LAYER M7
  LPD_UTILIZATION   62
  LPD_ASPECT_RATIO  1.5
  LPD_SCAN_CHAINS   16
  CORNERS           {slow fast}
} {
  if { ![info exists ::env($name)] || $::env($name) ne $expected } {
    fail "setting $name is '[expr { [info exists ::env($name)] ? $::env($name) : {} }]', not '$expected'"
  } else {
    pass "setting $name = $expected"
  }
}
if { [lindex $::env(ASAP7_USE_VT) 0] ne "LVT" } {
  fail "base flavour is [lindex $::env(ASAP7_USE_VT) 0], not LVT"
} else {
  pass "base flavour LVT"
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um { value } {
  return [expr { $value / double($::dbu) }]
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr { $core_height / $core_width }]
if { abs($aspect / 1.5 - 1.0) > 0.01 } {
  fail [format "core %.3f x %.3f um has aspect %.4f, not 1.5 within 1%%" $core_width $core_height $aspect]
} else {
  pass [format "core %.3f x %.3f um, aspect %.4f" $core_width $core_height $aspect]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]
set message [format "utilization %.2f%% (cells %.1f um2, macros %.1f um2)" $utilization $cell_area $macro_area]
# The target is 62% within a point at the floorplan. A miss passes only as an
# open item, while the row floorplan_utilization stands in the pending list,
# and that row fails once the target is met.
set on_target [expr { abs($utilization - 62.0) <= 1.0 }]
if { $stage ne "floorplan" } {
  pass $message
} elseif { $on_target && "floorplan_utilization" in $pending } {
  fail "$message meets 62% within a point, but the pending row floorplan_utilization stands: remove it"
} elseif { $on_target } {
  pass $message
} elseif { "floorplan_utilization" in $pending } {
  open_item "$message, not 62% within a point (pending floorplan_utilization)"
} else {
  fail "$message, not 62% within a point"
}

# ------------------------------------------------------------------------------
# Macro array
# ------------------------------------------------------------------------------

set macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match fakeram_256x128* $master] } {
    fail "withdrawn macro $master instanced as [$inst getName]"
  }
  if { $master ne "fakeram_256x64" } {
    continue
  }
  if { ![regexp {g_bank\\?\[(\d+)\\?\].*g_lane\\?\[(\d+)\\?\]} [$inst getName] -> bank lane] } {
    fail "no bank and lane in [$inst getName]"
    continue
  }
  dict set macros $bank,$lane $inst
}
if { [dict size $macros] != 16 } {
  fail "[dict size $macros] fakeram_256x64 macros, not 16 in a 4x4 array"
} else {
  set m4_grid [$block findTrackGrid [$tech findLayer M4]]
  set m4_origin [lindex [$m4_grid getGridY] 0]
  set m4_pitch  [expr { [lindex [$m4_grid getGridY] 1] - $m4_origin }]
  for { set bank 0 } { $bank < 4 } { incr bank } {
    for { set lane 0 } { $lane < 4 } { incr lane } {
      if { ![dict exists $macros $bank,$lane] } {
        fail "no macro for bank $bank lane $lane"
        continue
      }
      set inst [dict get $macros $bank,$lane]
      set box  [$inst getBBox]
      set x($bank,$lane) [$box xMin]
      set y($bank,$lane) [$box yMin]
      set top($bank,$lane) [$box yMax]
      set right($bank,$lane) [$box xMax]
      set expected [expr { $lane % 2 == 0 ? "MY" : "R0" }]
      if { [$inst getOrient] ne $expected } {
        fail "bank $bank lane $lane is [$inst getOrient], not $expected"
      }
      if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
        fail "bank $bank lane $lane is [$inst getPlacementStatus], not fixed"
      }
      if { [$inst getHalo] == "NULL" } {
        fail "bank $bank lane $lane has no halo"
      }
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
          continue
        }
        set pin [$iterm getBBox]
        set centre [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
        if { ($centre - $m4_origin) % $m4_pitch != 0 } {
          fail "bank $bank lane $lane pin [[$iterm getMTerm] getName] is off the M4 tracks"
          break
        }
      }
    }
  }

  # Columns and rows line up, lanes west to east and banks north to south
  for { set bank 0 } { $bank < 4 } { incr bank } {
    for { set lane 1 } { $lane < 4 } { incr lane } {
      if { $y($bank,$lane) != $y($bank,0) } {
        fail "bank $bank is not on one row"
      }
      if { $x($bank,$lane) <= $x($bank,[expr { $lane - 1 }]) } {
        fail "bank $bank lanes are not in order west to east"
      }
    }
  }
  for { set lane 0 } { $lane < 4 } { incr lane } {
    for { set bank 1 } { $bank < 4 } { incr bank } {
      if { $x($bank,$lane) != $x(0,$lane) } {
        fail "lane $lane is not one column"
      }
      if { $y($bank,$lane) >= $y([expr { $bank - 1 }],$lane) } {
        fail "lane $lane banks are not in order north to south"
      }
    }
  }
  if { $top(0,0) != [$core yMax] } {
    fail "bank 0 is not flush with the north edge of the core"
  }
  if { [$core xMax] - $right(0,3) >= round(0.054 * $dbu) } {
    fail "lane 3 is not flush with the east edge of the core"
  }
  foreach {west east} {0 1 2 3} {
    set channel [um [expr { $x(0,$east) - $right(0,$west) }]]
    if { abs($channel - 13.08) > 0.5 } {
      fail [format "pin channel between lanes %d and %d is %.3f um, not about 13.08" $west $east $channel]
    }
  }
  set array_width  [um [expr { $right(0,3) - $x(0,0) }]]
  set array_height [um [expr { $top(0,0) - $y(3,0) }]]
  pass [format "macro array %.3f x %.3f um, lanes 0 and 2 mirrored" $array_width $array_height]
}

set blockages [llength [$block getBlockages]]
if { $blockages == 0 } {
  fail "no placement blockages"
} else {
  pass "$blockages placement blockages"
}

# ------------------------------------------------------------------------------
# Pins by edge
# ------------------------------------------------------------------------------

set top_routing [[$tech findLayer M7] getRoutingLevel]
set edge_count [dict create west 0 east 0 north 0]
set fill_data_y {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  switch -glob -- $name {
    fill_*     { set edge west }
    lookup_*   { set edge east }
    response_* { set edge east }
    default    { set edge north }
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    fail "pin $name is not placed"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$layer getRoutingLevel] > $top_routing } {
        fail "pin $name is on [$layer getName], above M7"
      }
      switch $edge {
        west  { set on_edge [expr { [$box xMin] == [$die xMin] }] }
        east  { set on_edge [expr { [$box xMax] == [$die xMax] }] }
        north { set on_edge [expr { [$box yMax] == [$die yMax] }] }
      }
      if { !$on_edge } {
        fail "pin $name is not on the $edge edge"
      }
      if { $edge eq "east" && [dict size $macros] == 16 && [$box yMax] > $y(3,3) } {
        fail "pin $name is beside the macro array, not the south strip"
      }
      if { [regexp {^fill_data\[(\d+)\]$} $name -> bit] } {
        lappend fill_data_y [list $bit [$box yMin]]
      }
    }
  }
  dict incr edge_count $edge
}
foreach {edge expected} {west 594 east 83 north 35} {
  if { [dict get $edge_count $edge] != $expected } {
    fail "[dict get $edge_count $edge] pins on the $edge edge, not $expected"
  } else {
    pass "$expected pins on the $edge edge"
  }
}
set previous ""
foreach entry [lsort -integer -index 0 $fill_data_y] {
  if { $previous ne "" && [lindex $entry 1] >= $previous } {
    fail "fill_data\[[lindex $entry 0]\] is not south of the bit before it"
    break
  }
  set previous [lindex $entry 1]
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Spare registers stay out of the chains by plan.
set scan_flops [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match spare_* [$inst getName]] && [string match SDFH* $master] } {
    incr spare_flops
  } elseif { [string match SDFH* $master] } {
    dict set scan_flops [$inst getName] 0
  } elseif { [regexp {^(DFF|SDF|DHL|DLL)} $master] } {
    fail "flop [$inst getName] is $master, not a scan flop"
  }
}
pass "[dict size $scan_flops] scan flops, $spare_flops spare flops out of the chains"

# Scan enable reaches every SE pin through buffers and pairs of inverters
set reached [dict create]
set enable_net [[$block findBTerm scan_enable] getNet]
set queue [list [list $enable_net 0]]
while { [llength $queue] > 0 } {
  lassign [lindex $queue 0] net parity
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend queue [list $output [expr { $parity ^ [regexp {^(INV|CKINV)} $master] }]]
      }
    } elseif { $pin eq "SE" && $parity == 0 } {
      dict set reached [$inst getName] 1
    }
  }
}
set unreached 0
dict for {name unused} $scan_flops {
  if { ![dict exists $reached $name] } {
    incr unreached
  }
}
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    incr gates
    if { ![dict exists $reached [$inst getName]] } {
      incr unreached
    }
  }
}
if { $unreached > 0 } {
  fail "$unreached scan flops and clock gates have SE off scan_enable"
} else {
  pass "SE of every scan flop and of $gates clock gates on scan_enable"
}

# Follows a net through buffers and inverters to the scan pins it reaches
proc scan_loads { net } {
  set loads {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend loads [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend queue $output
        }
      } elseif { [[$iterm getMTerm] getName] eq "SI" } {
        lappend loads $inst
      }
    }
  }
  return $loads
}

if { $stage eq "placed" } {
  set lengths {}
  for { set i 0 } { $i < 16 } { incr i } {
    set scan_in [$block findBTerm "scan_in\[$i\]"]
    if { $scan_in == "NULL" || [$scan_in getNet] == "NULL" } {
      fail "chain $i has no scan_in"
      continue
    }
    set length 0
    set loads [scan_loads [$scan_in getNet]]
    while { 1 } {
      if { [llength $loads] != 1 } {
        fail "chain $i forks or breaks after $length flops"
        break
      }
      set next [lindex $loads 0]
      if { $next eq "scan_out\[$i\]" } {
        break
      }
      if { [string match scan_out* $next] } {
        fail "chain $i ends on $next"
        break
      }
      set name [$next getName]
      if { ![dict exists $scan_flops $name] || [dict get $scan_flops $name] } {
        fail "chain $i passes $name twice or a flop that is no scan flop"
        break
      }
      dict set scan_flops $name 1
      incr length
      set loads [scan_loads [[$next findITerm QN] getNet]]
    }
    lappend lengths $length
  }
  set loose 0
  dict for {name used} $scan_flops {
    if { !$used } {
      incr loose
    }
  }
  if { $loose > 0 } {
    fail "$loose scan flops are on no chain"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  if { [llength $lengths] != 16 || $longest - $shortest > 1 } {
    fail "chain lengths $lengths differ by more than one flop"
  } else {
    pass "16 chains of $shortest to $longest flops"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if { $failures > 0 } {
  puts "check_floorplan: $failures failures in $def"
  exit 1
}
puts "check_floorplan: $stage checks passed for $def, $open_items open (pending)"
