#!/usr/bin/env tclsh
# ==============================================================================
# check_slvt.tcl -- SLVT share of standard cells
# ==============================================================================

# The specification allows at most 25% SLVT among the standard cells, counted
# by instance. Tap, fill and decap cells carry no logic and are counted apart.
set limit_pct 25.0

if { [llength $argv] != 1 } {
  puts "FAIL  usage: check_slvt.tcl LAYOUT.def|NETLIST.v"
  exit 1
}
set path [lindex $argv 0]
if { ![file readable $path] } {
  puts "FAIL  cannot read $path"
  exit 1
}

set channel [open $path r]
if { [string match *.gz $path] } {
  zlib push gunzip $channel
}
set text [read $channel]
close $channel

set masters [dict create]
set problems {}

# ------------------------------------------------------------------------------
# DEF components
# ------------------------------------------------------------------------------

proc read_def { text } {
  global masters problems
  if { ![regexp {\mEND\s+DESIGN\s*$} $text] } {
    lappend problems "no END DESIGN at the end of the DEF"
    return
  }
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text $start]
  if { $start < 0 || $end < 0 } {
    lappend problems "no COMPONENTS section"
    return
  }
  set section [string range $text $start $end]
  if { ![regexp {^\s*COMPONENTS\s+(\d+)\s*;} $section header declared] } {
    lappend problems "unparsed COMPONENTS header"
    return
  }
  set body [string range $section [string length $header] end]
  set found 0
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if { $statement eq "" } {
      continue
    }
    if { ![regexp {^-\s+(\S+)\s+(\S+)} $statement -> name master] } {
      lappend problems "unparsed component: [string range $statement 0 80]"
      continue
    }
    dict incr masters $master
    incr found
  }
  if { $found != $declared } {
    lappend problems "COMPONENTS declares $declared, $found read"
  }
}

# ------------------------------------------------------------------------------
# Verilog netlist
# ------------------------------------------------------------------------------

proc read_verilog { text } {
  global masters problems
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text " " text
  if { ![regexp {\mendmodule\s*$} $text] } {
    lappend problems "no endmodule at the end of the netlist"
    return
  }
  set modules [regexp -all {(?:^|[\s;])module\s} $text]
  if { $modules != 1 } {
    lappend problems "$modules modules, a flat netlist has one"
    return
  }

  set identifier {(?:\\\S+|[A-Za-z_][\w$]*)}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    regsub {^endmodule\M\s*} $statement "" statement
    if { $statement eq "" } {
      continue
    }
    if { [regexp {^(module|input|output|inout|wire|reg|tri|supply0|supply1|assign)\M} $statement] } {
      continue
    }
    if { ![regexp "^($identifier)\\s*(?:#\\s*\\(.*?\\)\\s*)?$identifier\\s*(?:\\\[\[^\]\]*\\\]\\s*)?\\(" \
           $statement -> master] } {
      lappend problems "unparsed statement: [string range $statement 0 80]"
      continue
    }
    dict incr masters [string trimleft $master "\\"]
  }
}

if { [regexp {(?n)^\s*DESIGN\s+\S+\s*;} $text] } {
  read_def $text
} elseif { [regexp {\mmodule\s} $text] } {
  read_verilog $text
} else {
  lappend problems "neither a DEF nor a Verilog netlist"
}

# ------------------------------------------------------------------------------
# Classify masters
# ------------------------------------------------------------------------------

foreach class {logic physical} {
  foreach flavour {R L SL SRAM} {
    set count($class,$flavour) 0
  }
}
set macros 0
foreach master [lsort [dict keys $masters]] {
  set instances [dict get $masters $master]
  if { [regexp {^fakeram} $master] } {
    incr macros $instances
  } elseif { [regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavour] } {
    set class [expr { [regexp {^(TAPCELL|FILLER|DECAP)} $master] ? "physical" : "logic" }]
    incr count($class,$flavour) $instances
  } else {
    lappend problems "unknown master $master ($instances instances)"
  }
}

if { [llength $problems] > 0 } {
  foreach problem [lrange $problems 0 19] {
    puts "FAIL  $path: $problem"
  }
  if { [llength $problems] > 20 } {
    puts "FAIL  [expr { [llength $problems] - 20 }] more problems"
  }
  exit 1
}

# ------------------------------------------------------------------------------
# Share
# ------------------------------------------------------------------------------

puts [format "%-10s %10s %10s %10s %10s %10s" class RVT LVT SLVT SRAM total]
foreach class {logic physical} {
  set total 0
  foreach flavour {R L SL SRAM} {
    incr total $count($class,$flavour)
  }
  set sum($class) $total
  puts [format "%-10s %10d %10d %10d %10d %10d" $class \
    $count($class,R) $count($class,L) $count($class,SL) $count($class,SRAM) $total]
}
puts [format "%-10s %10s %10s %10s %10s %10d" macros "" "" "" "" $macros]

if { $sum(logic) == 0 } {
  puts "FAIL  $path holds no standard cells"
  exit 1
}
set share [expr { 100.0 * $count(logic,SL) / $sum(logic) }]
set message [format "SLVT share %.2f%% (%d of %d standard cells), limit %.1f%%" \
  $share $count(logic,SL) $sum(logic) $limit_pct]
if { $share > $limit_pct } {
  puts "FAIL  $message"
  exit 1
}
puts "ok    $message"
