#!/usr/bin/env tclsh
# ==============================================================================
# check_flow.tcl -- routed flow results against the pending list
# ==============================================================================

# Usage: check_flow.tcl DEF PENDING SUMMARY...
# DEF is the routed layout, PENDING signoff/pending, and each SUMMARY a
# stage summary of the flow, a later one overriding an earlier. A figure
# that no summary gives fails, and so does a pending row whose figure passes.

if {[llength $argv] < 3} {
  puts "usage: check_flow.tcl DEF PENDING SUMMARY..."
  exit 2
}
set summary_files [lassign $argv def_file pending_file]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# ------------------------------------------------------------------------------
# Pending rows of the project's own keys
# ------------------------------------------------------------------------------

set pending {}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match "#*" $key] && [string first : $key] < 0} {
      lappend pending $key
    }
  }
  close $file
}

# ------------------------------------------------------------------------------
# Slack, router violations and global-route overflow
# ------------------------------------------------------------------------------

set figures [dict create]
foreach summary_file $summary_files {
  if {[catch {open $summary_file} file]} {
    puts "FAIL cannot read $summary_file"
    exit 1
  }
  foreach line [split [read $file] \n] {
    if {[regexp {^(.*\S)\s{2,}(-?[0-9.]+)} $line -> name value]} {
      dict set figures $name $value
    }
  }
  close $file
}

set limits {
  "slow setup WNS ps"  flow_setup_slow
  "slow hold WNS ps"   flow_hold_slow
  "fast setup WNS ps"  flow_setup_fast
  "fast hold WNS ps"   flow_hold_fast
  "router violations"  flow_router_drc
  "overflowing gcell edges"  flow_grt_overflow
}
foreach {name key} $limits {
  if {![dict exists $figures $name]} {
    fail "no summary gives '$name'"
    continue
  }
  set value [dict get $figures $name]
  set bad [expr {$key in {flow_router_drc flow_grt_overflow} ? $value != 0 : $value < 0}]
  if {!$bad && $key in $pending} {
    fail "$name $value passes, but the pending row $key stands: remove it"
  } elseif {!$bad} {
    puts "PASS $name $value"
  } elseif {$key in $pending} {
    puts "OPEN $name $value (pending $key)"
  } else {
    fail "$name $value"
  }
}

# ------------------------------------------------------------------------------
# Unrouted signal nets
# ------------------------------------------------------------------------------

# A net with two or more connections and no routed wire is unrouted.
if {[catch {open $def_file} file]} {
  puts "FAIL cannot read $def_file"
  exit 1
}
set in_nets 0
set seen_nets 0
set unrouted {}
while {[gets $file line] >= 0} {
  if {!$in_nets} {
    if {[string match "NETS *" $line]} { set in_nets 1 }
    continue
  }
  if {[string match "END NETS*" $line]} { set in_nets 2; break }
  if {[regexp {^\s*- (\S+)} $line -> net]} {
    set pins 0
    set routed 0
    incr seen_nets
  }
  incr pins [regexp -all {\( \S+ \S+ \)} $line]
  if {[string match "*ROUTED*" $line]} { set routed 1 }
  if {[string match "*;" [string trim $line]] && [info exists net]} {
    if {$pins >= 2 && !$routed} { lappend unrouted $net }
    unset net
  }
}
close $file

if {$in_nets != 2 || $seen_nets == 0} {
  fail "$def_file has no complete NETS section"
} elseif {[llength $unrouted] == 0 && "flow_unrouted" in $pending} {
  fail "unrouted nets 0 of $seen_nets, but the pending row flow_unrouted stands: remove it"
} elseif {[llength $unrouted] == 0} {
  puts "PASS unrouted nets 0 of $seen_nets"
} elseif {"flow_unrouted" in $pending} {
  puts "OPEN unrouted nets [llength $unrouted] (pending flow_unrouted)"
} else {
  fail "unrouted nets [llength $unrouted], first [lindex $unrouted 0]"
}

exit [expr {$failures > 0}]
