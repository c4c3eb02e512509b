#!/usr/bin/env tclsh
# ==============================================================================
# same_layout.tcl -- two layouts equal but for threshold flavours
# ==============================================================================

#   tclsh scripts/same_layout.tcl BEFORE AFTER
#
# BEFORE and AFTER are two DEF or two SPEF files. Master names are read with
# their flavour tag (_ASAP7_75t_SL, _L or _R) taken off, and SPEF's date line
# is skipped. DEF files must then agree line for line. SPEF files must hold
# the same nets in the same order, with the same connections and totals. The
# extractor may number a net's nodes in another order where the net's pins
# were touched, so such a net passes if its capacitances and its resistances
# each sum to within 1% of the first file's, and is named.

proc fail { message } {
  puts "same-layout: FAIL: $message"
  exit 1
}

if { [llength $argv] != 2 } {
  fail "usage: same_layout.tcl BEFORE AFTER"
}
lassign $argv before after
set spef [string equal -nocase [file extension $before] .spef]
if { $spef != [string equal -nocase [file extension $after] .spef] } {
  fail "$before and $after are not of one kind"
}

set channels {}
foreach path [list $before $after] {
  if { [catch {open $path} channel] } {
    fail "can't read $path"
  }
  fconfigure $channel -buffersize 1000000
  lappend channels $channel
}
lassign $channels a b

proc untagged { line } {
  regsub -all {_ASAP7_75t_(SL|L|R)\M} $line {_ASAP7_75t}
}

# ------------------------------------------------------------------------------
# Line by line
# ------------------------------------------------------------------------------

set line 0
set tagged 0
set net ""
set section ""
set renumbered [dict create]
while { 1 } {
  set count_a [gets $a line_a]
  set count_b [gets $b line_b]
  incr line
  if { $count_a < 0 && $count_b < 0 } {
    break
  }
  if { $count_a < 0 || $count_b < 0 } {
    fail "$after has [expr { $count_a < 0 ? {more} : {fewer} }] lines than $before (line $line)"
  }

  # Each SPEF net's capacitance and resistance sums, in both files
  if { $spef } {
    if { [string match {\*D_NET *} $line_a] } {
      set net [lindex $line_a 1]
      set section header
      set sums {CAP {0.0 0.0} RES {0.0 0.0}}
    } elseif { [string match {\*END*} $line_a] } {
      if { [dict exists $renumbered $net] } {
        foreach part {CAP RES} {
          lassign [dict get $sums $part] sum_a sum_b
          if { abs($sum_a - $sum_b) > 0.01 * max(abs($sum_a), 1e-30) } {
            fail "net $net: $part sums to $sum_a in $before and $sum_b in $after"
          }
        }
      }
      set net ""
    } elseif { $net ne "" && [regexp {^\*(CONN|CAP|RES)} $line_a -> part] } {
      set section $part
    } elseif { $net ne "" && $section in {CAP RES} } {
      lassign [dict get $sums $section] sum_a sum_b
      if { ![string is double -strict [lindex $line_a end]] || ![string is double -strict [lindex $line_b end]] } {
        fail "line $line: no value in a $section line"
      }
      dict set sums $section [list [expr { $sum_a + [lindex $line_a end] }] \
                                [expr { $sum_b + [lindex $line_b end] }]]
    }
  }

  if { $line_a eq $line_b } {
    continue
  }
  if { [string match {\*DATE *} $line_a] && [string match {\*DATE *} $line_b] } {
    continue
  }
  if { [untagged $line_a] eq [untagged $line_b] } {
    incr tagged
    continue
  }
  if { $spef && $net ne "" && $section in {CAP RES} } {
    dict set renumbered $net 1
    continue
  }
  fail "line $line differs beyond a flavour tag:\n  $before: $line_a\n  $after: $line_b"
}
close $a
close $b
if { $line <= 1 } {
  fail "$before and $after are empty"
}

set message "same-layout: PASS: $after equals $before in $line lines but for $tagged lines with\
  another flavour"
if { [dict size $renumbered] > 0 } {
  append message ", and [dict size $renumbered] nets with the same totals whose nodes are numbered\
    in another order ([join [lrange [dict keys $renumbered] 0 9] {, }])"
}
puts $message
