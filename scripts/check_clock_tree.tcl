# ==============================================================================
# check_clock_tree.tcl -- clock insertion, skew and tree slew
# ==============================================================================

# The specification's targets at the slow corner, in the SDC's time unit (ps)
set insertion_limit 380.0
set skew_limit      60.0

set failures 0
proc fail { message } {
  global failures
  puts "FAIL  $message"
  incr failures
}
proc pass { message } {
  puts "ok    $message"
}
proc stop { message } {
  puts "FAIL  $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
  return $::env($name)
}
proc optional { name } {
  return [expr { [info exists ::env($name)] ? $::env($name) : "" }]
}

set def    [setting CHECK_DEF]
set mode   [setting CHECK_MODE]
set sdcs   [setting CHECK_SDC]
set corner [setting CHECK_CORNER]
switch -- $corner {
  slow    { set libraries [setting SLOW_LIB_FILES] }
  typical { set libraries [concat [setting TC_NLDM_LIB_FILES] [setting CHECK_TYPICAL_MACRO_LIBS]] }
  fast    { set libraries [setting FAST_LIB_FILES] }
  default { stop "CHECK_CORNER must be slow, typical or fast, not '$corner'" }
}
set lefs [concat [setting TECH_LEF] [setting SC_LEF] [optional ADDITIONAL_LEFS]]
set spef [optional CHECK_SPEF]
if { $spef eq "" } {
  set rc_script [setting SET_RC_TCL]
}
foreach file [concat $lefs $libraries $def $spef $sdcs] {
  if { ![file readable $file] } {
    stop "cannot read $file"
  }
}
puts "clock tree of $def, mode $mode, $corner corner"

# ------------------------------------------------------------------------------
# Layout, parasitics and constraints
# ------------------------------------------------------------------------------

foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_def $def

if { $spef ne "" } {
  read_spef $spef
  puts "parasitics from $spef"
} else {
  source $rc_script
  estimate_parasitics -placement
  puts "parasitics estimated from placement, no SPEF given"
}

# Record every slew limit that the SDC puts on a clock, through a trace, because
# the timer offers no query for it.
set clock_limits {}
proc record_limit { command operation } {
  global clock_limits
  set arguments [lrange $command 1 end]
  set path_flags [lsearch -all -inline -regexp $arguments {^-(clock|data)_path$}]
  set values [lsearch -all -inline -not -regexp $arguments {^-}]
  if { [llength $values] != 2 } {
    stop "cannot read the clock slew limit in: $command"
  }
  lassign $values slew objects
  if { [llength $path_flags] > 0 && "-clock_path" ni $path_flags } {
    return
  }
  foreach object $objects {
    if { [catch { sta::object_type $object } type] || $type ne "Clock" } {
      continue
    }
    lappend clock_limits $slew
  }
}
trace add execution [namespace origin set_max_transition] enter record_limit

set ::clock_tree_built 1
foreach sdc $sdcs {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if { [llength [all_clocks]] == 0 } {
  stop "mode $mode defines no clock"
}

# ------------------------------------------------------------------------------
# Tree pins and sinks
# ------------------------------------------------------------------------------

# Sinks are the clock pins of registers and macros. Every other cell that the
# clock reaches (buffers, inverters, clock gates, muxes) belongs to the tree,
# with all its input and output pins on a clock net.
foreach pin [all_registers -clock_pins] {
  set sink([get_full_name $pin]) 1
}
foreach cell [all_registers -cells] {
  set register([get_full_name $cell]) 1
}

set tree_pins {}
set sink_pins {}
set data_pins {}
set visited [dict create]
foreach clock [all_clocks] {
  set pending {}
  foreach source [get_property $clock sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
      lappend pending [get_nets [[$bterm getNet] getName]]
    } else {
      lappend pending {*}[get_nets -quiet -of_objects $source]
    }
  }
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $visited [get_full_name $net]] } {
      continue
    }
    dict set visited [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      set cell [get_cells -of_objects $pin]
      if { [get_property $pin direction] eq "output" } {
        lappend tree_pins $pin
      } elseif { [info exists sink($name)] } {
        lappend sink_pins $pin
      } elseif { [info exists register([get_full_name $cell])] } {
        lappend data_pins $pin
      } else {
        lappend tree_pins $pin
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend pending {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
  }
}

set sink_count [array size sink]
set reached [llength $sink_pins]
puts "tree: [llength $tree_pins] pins, $reached of $sink_count sinks reached"
foreach pin $sink_pins {
  unset sink([get_full_name $pin])
}
foreach name [lrange [lsort [array names sink]] 0 9] {
  fail "clock pin $name is not on a clock net"
}
if { [array size sink] > 10 } {
  fail "[expr { [array size sink] - 10 }] more clock pins are not on a clock net"
}
foreach pin [lrange $data_pins 0 9] {
  fail "clock reaches the data pin [get_full_name $pin]"
}

# ------------------------------------------------------------------------------
# Insertion and skew, functional mode
# ------------------------------------------------------------------------------

# The limits hold at the slow corner. The other corners give the insertion
# that the core's trees must match there.
# Insertion is the late rising arrival at each sink with the mode's derates,
# and skew is the spread of those arrivals over all sinks. Mode shift is left
# out because OpenSTA passes no clock edge through a gate whose test enable is
# held at 1, so the sinks behind gates would have no arrival.
if { $mode eq "func" } {
  set arrivals {}
  set unclocked {}
  foreach pin $sink_pins {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend arrivals [list [get_full_name $pin] $arrival]
  }
  foreach name [lrange $unclocked 0 9] {
    fail "no clock arrival at $name"
  }
  if { [llength $unclocked] > 10 } {
    fail "[expr { [llength $unclocked] - 10 }] more sinks have no clock arrival"
  }
  if { [llength $arrivals] == 0 } {
    stop "no sink has a clock arrival"
  }

  set arrivals [lsort -real -index 1 $arrivals]
  set earliest [lindex $arrivals 0 1]
  set latest [lindex $arrivals end 1]
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr { $sum + [lindex $entry 1] }]
  }
  set mean [expr { $sum / [llength $arrivals] }]
  set skew [expr { $latest - $earliest }]

  puts [format "%-10s %10s" insertion ps]
  puts [format "%-10s %10.1f" min $earliest]
  puts [format "%-10s %10.1f" mean $mean]
  puts [format "%-10s %10.1f" max $latest]
  puts [format "%-10s %10.1f" skew $skew]
  puts "latest sinks"
  foreach entry [lrange [lreverse $arrivals] 0 4] {
    puts [format "  %10.1f  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  puts "earliest sinks"
  foreach entry [lrange $arrivals 0 4] {
    puts [format "  %10.1f  %s" [lindex $entry 1] [lindex $entry 0]]
  }

  if { $corner eq "slow" } {
    set message [format "insertion %.1f ps at most, limit %.0f ps" $latest $insertion_limit]
    if { $latest > $insertion_limit } {
      fail $message
    } else {
      pass $message
    }
    set message [format "skew %.1f ps, limit %.0f ps" $skew $skew_limit]
    if { $skew > $skew_limit } {
      fail $message
    } else {
      pass $message
    }
  }
}

# ------------------------------------------------------------------------------
# Slew on the tree against the SDC's clock-path limits
# ------------------------------------------------------------------------------

set worst_slew 0.0
set worst_pin ""
foreach pin [concat $tree_pins $sink_pins] {
  set slew [get_property $pin slew_max]
  if { ![string is double -strict $slew] } {
    fail "no slew at [get_full_name $pin]"
    continue
  }
  set slew_of([get_full_name $pin]) $slew
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "worst slew on the tree %.1f ps at %s" $worst_slew $worst_pin]

if { [llength $clock_limits] == 0 } {
  puts "note  the SDC of mode $mode sets no clock-path slew limit"
} else {
  set limit [::tcl::mathfunc::min {*}$clock_limits]
  set over {}
  foreach {name slew} [array get slew_of] {
    if { $slew > $limit } {
      lappend over [list $name $slew]
    }
  }
  set message [format "clock-path slew limit %.1f ps, %d of %d tree pins over" \
    $limit [llength $over] [array size slew_of]]
  if { [llength $over] > 0 } {
    fail $message
    foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
      puts [format "  %10.1f  %s" [lindex $entry 1] [lindex $entry 0]]
    }
  } else {
    pass $message
  }
}

if { $failures > 0 } {
  puts "FAIL  clock tree, mode $mode, $corner corner: $failures failures"
  exit 1
}
puts "ok    clock tree, mode $mode, $corner corner"
