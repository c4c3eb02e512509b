#!/usr/bin/env tclsh
# ==============================================================================
# scan_chains.tcl -- scan chain order traced from a netlist
# ==============================================================================

proc usage {} {
  puts stderr "usage: scan_chains.tcl -netlist FILE -out DIR \[-report FILE\] \[-chains N\]"
  exit 1
}
proc stop { message } {
  puts "FAIL  $message"
  exit 1
}

set options [dict create -report "" -chains 16]
if { [llength $argv] % 2 != 0 } {
  usage
}
foreach {key value} $argv {
  if { $key ni {-netlist -out -report -chains} } {
    usage
  }
  dict set options $key $value
}
if { ![dict exists $options -netlist] || ![dict exists $options -out] } {
  usage
}
set netlist [dict get $options -netlist]
set report  [dict get $options -report]
set chains  [dict get $options -chains]
set out     [dict get $options -out]
if { ![string is integer -strict $chains] || $chains < 1 } {
  usage
}
foreach file [concat $netlist $report] {
  if { ![file readable $file] } {
    stop "cannot read $file"
  }
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

set channel [open $netlist r]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text " " text
regsub -all {//[^\n]*} $text " " text
if { ![regexp {\mendmodule\s*$} $text] } {
  stop "$netlist does not end with endmodule"
}
if { [regexp -all {(?:^|[\s;])module\s} $text] != 1 } {
  stop "$netlist is not a flat netlist of one module"
}

# Escaped names lose their backslash and closing space, so that they match
# the names in the flow's reports.
proc plain { name } {
  set name [string trim $name]
  if { [string index $name 0] eq "\\" } {
    set name [string range $name 1 end]
  }
  return $name
}

array set alias {}
proc canonical { net } {
  global alias
  while { [info exists alias($net)] } {
    set net $alias($net)
  }
  return $net
}

set identifier {(?:\\\S+|[A-Za-z_][\w$]*)}
set instances {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  regsub {^endmodule\M\s*} $statement "" statement
  if { $statement eq "" || [regexp {^(module|input|output|inout|wire|reg|tri|supply0|supply1)\M} $statement] } {
    continue
  }
  if { [regexp {^assign\s+(\S.*?)\s*=\s*(\S.*)$} $statement -> left right] } {
    set left [canonical [plain $left]]
    set right [canonical [plain $right]]
    if { $left ne $right } {
      set alias($left) $right
    }
    continue
  }
  if { ![regexp "^($identifier)\\s+($identifier)\\s*\\((.*)\\)\$" $statement -> master name body] } {
    stop "unparsed statement in $netlist: [string range $statement 0 80]"
  }
  set pins [regexp -all -inline {\.([A-Za-z_]\w*)\s*\(\s*([^()]*?)\s*\)} $body]
  if { [llength $pins] / 3 != [regexp -all {\.[A-Za-z_]\w*\s*\(} $body] } {
    stop "unparsed connections of [plain $name]"
  }
  lappend instances [list $master [plain $name] $pins]
}

# Only the pins that a chain can pass through are kept.
array set master_of {}
array set net_of {}
array set loads {}
set scan_flops {}
set other_flops {}
set spare_flops 0
set macros {}
foreach instance $instances {
  lassign $instance master name pins
  set master_of($name) $master
  # Spare flops stay off the chains while their SE is tied in the cluster;
  # one that a metal-only ECO takes into use is a chain member.
  if { [string match spare_* $name] && [string match SDFH* $master] } {
    set tied 0
    foreach {whole pin net} $pins {
      if { $pin eq "SE" && [regexp {^\\?spare_[a-z0-9]+_\d+_lo_\d+\s*$} $net] } {
        set tied 1
      }
    }
    if { $tied } {
      incr spare_flops
      continue
    }
  }
  if { [regexp {^(DFF|SDFL|DHL|DLL)} $master] } {
    lappend other_flops "$name ($master)"
  } elseif { [string match SDFH* $master] } {
    lappend scan_flops $name
  } elseif { [string match fakeram* $master] } {
    lappend macros $name
  } elseif { ![regexp {^(BUF|HB|INV|CKINV)} $master] } {
    continue
  }
  foreach {whole pin net} $pins {
    if { $net eq "" } {
      continue
    }
    set net [canonical [plain $net]]
    set net_of($name,$pin) $net
    if { $pin in {A SI} } {
      lappend loads($net) [list $name $pin]
    }
  }
}
puts "netlist: [llength $instances] instances, [llength $scan_flops] scan flops, $spare_flops spare flops, [llength $macros] macros"
if { [llength $other_flops] > 0 } {
  stop "[llength $other_flops] flops are not scan flops, such as [join [lrange $other_flops 0 2] {, }]"
}

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

array set scan_out_of {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set scan_out_of([canonical "scan_out\[$chain\]"]) $chain
}

# Every scan input or scan port that a net reaches through buffers and
# inverters, each with the count of inversions on the way, modulo 2
proc reached { net parity } {
  global loads master_of net_of scan_out_of
  set found {}
  set pending [list $net $parity]
  set seen {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net parity]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    if { [info exists scan_out_of($net)] } {
      lappend found [list port $scan_out_of($net) $parity]
    }
    if { ![info exists loads($net)] } {
      continue
    }
    foreach load $loads($net) {
      lassign $load name pin
      set master $master_of($name)
      if { $pin eq "SI" } {
        lappend found [list flop $name $parity]
      } elseif { ![info exists net_of($name,Y)] } {
        continue
      } elseif { [regexp {^(INV|CKINV)} $master] } {
        lappend pending $net_of($name,Y) [expr { !$parity }]
      } else {
        lappend pending $net_of($name,Y) $parity
      }
    }
  }
  return $found
}

array set position {}
set problems {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set order($chain) {}
  set where "scan_in\[$chain\]"
  set net [canonical $where]
  set parity 0
  while { 1 } {
    set found [reached $net $parity]
    if { [llength $found] != 1 } {
      lappend problems "chain $chain: $where leads to [llength $found] scan inputs or outputs, not one"
      break
    }
    lassign [lindex $found 0] kind name parity
    if { $kind eq "port" } {
      if { $name != $chain } {
        lappend problems "chain $chain ends at scan_out\[$name\]"
      }
      set out_parity($chain) $parity
      break
    }
    if { [info exists position($name)] } {
      lappend problems "chain $chain reaches $name again, which is on chain [lindex $position($name) 0]"
      break
    }
    if { ![info exists net_of($name,QN)] } {
      lappend problems "chain $chain: $name drives nothing from QN"
      break
    }
    set parity [expr { !$parity }]
    lappend order($chain) [list $name $parity]
    set position($name) [list $chain [llength $order($chain)]]
    set where $name
    set net $net_of($name,QN)
  }
}

set unchained {}
foreach name $scan_flops {
  if { ![info exists position($name)] } {
    lappend unchained $name
  }
}
if { [llength $unchained] > 0 } {
  lappend problems "[llength $unchained] scan flops are on no chain, such as [join [lrange $unchained 0 2] {, }]"
}

set lengths {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  lappend lengths [llength $order($chain)]
}
set shortest [::tcl::mathfunc::min {*}$lengths]
set longest [::tcl::mathfunc::max {*}$lengths]
if { $longest - $shortest > 1 } {
  lappend problems "chain lengths differ by more than one flop: $lengths"
}

# ------------------------------------------------------------------------------
# Flow's chain report
# ------------------------------------------------------------------------------

# Rows below the comment lines give chain, length, first flop and last flop,
# with DEF escapes.
if { $report ne "" } {
  set channel [open $report r]
  set rows [lsearch -all -inline -not -regexp [split [string trim [read $channel]] "\n"] {^#}]
  close $channel
  if { ![regexp {^chain\s+length\s+first\s+last$} [lindex $rows 0]] } {
    lappend problems "$report has no header row"
  }
  set listed {}
  foreach row [lrange $rows 1 end] {
    if { ![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} $row -> chain length first last] \
         || $chain >= $chains } {
      lappend problems "unparsed row in $report: $row"
      continue
    }
    lappend listed $chain
    set first [string map {\\ ""} $first]
    set last [string map {\\ ""} $last]
    set traced "[llength $order($chain)] flops from [lindex $order($chain) 0 0] to [lindex $order($chain) end 0]"
    set listed_chain "$length flops from $first to $last"
    if { $traced ne $listed_chain } {
      lappend problems "chain $chain has $traced in the netlist and $listed_chain in $report"
    }
  }
  set expected {}
  for { set chain 0 } { $chain < $chains } { incr chain } {
    lappend expected $chain
  }
  if { [lsort -integer $listed] ne $expected } {
    lappend problems "$report lists chains '[lsort -integer $listed]', not 0 to [expr { $chains - 1 }]"
  }
}

if { [llength $problems] > 0 } {
  foreach problem $problems {
    puts "FAIL  $problem"
  }
  exit 1
}

# ------------------------------------------------------------------------------
# Chain table and bench include
# ------------------------------------------------------------------------------

file mkdir $out
set banner "Generated by tests/scan/scan_chains.tcl from $netlist. Do not edit."

set table [open [file join $out scan_chains.txt] w]
puts $table "# $banner"
puts $table [format "# %-5s %-8s %-6s %s" chain position parity flop]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set index 0
  foreach entry $order($chain) {
    incr index
    puts $table [format "  %-5d %-8d %-6d %s" $chain $index [lindex $entry 1] [lindex $entry 0]]
  }
  puts $table [format "  %-5d %-8s %-6d scan_out\[%d\]" $chain out $out_parity($chain) $chain]
}
close $table

proc reference { name } {
  return "dut.\\$name "
}

set include [open [file join $out scan_chains.svh] w]
puts $include "// $banner"
puts $include ""
puts $include "localparam int CHAINS  = $chains;"
puts $include "localparam int LONGEST = $longest;"
puts $include "localparam int MACROS  = [llength $macros];"
puts $include ""
puts $include "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
set parities {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  lappend parities "1'b$out_parity($chain)"
}
puts $include "localparam bit OUT_PARITY \[CHAINS\] = '{[join $parities {, }]};"

# Bit p-1 of a chain's word is the parity of the flop at position p
set words {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set bits ""
  foreach entry [lreverse $order($chain)] {
    append bits [lindex $entry 1]
  }
  lappend words "$longest'b[string range [string repeat 0 $longest]$bits end-[expr { $longest - 1 }] end]"
}
puts $include "localparam logic \[LONGEST-1:0\] FLOP_PARITY \[CHAINS\] = '{\n  [join $words ",\n  "]\n};"
puts $include ""

puts $include "logic \[MACROS-1:0\] macro_chip_enable;"
puts $include "logic \[MACROS-1:0\] macro_write_enable;"
set index 0
foreach name [lsort $macros] {
  puts $include "assign macro_chip_enable\[$index\]  = [reference $name].ce_in;"
  puts $include "assign macro_write_enable\[$index\] = [reference $name].we_in;"
  incr index
}
puts $include ""

puts $include "function automatic logic \[LONGEST-1:0\] chain_state(int chain);"
puts $include "  logic \[LONGEST-1:0\] state;"
puts $include "  state = '0;"
puts $include "  case (chain)"
for { set chain 0 } { $chain < $chains } { incr chain } {
  puts $include "    $chain: begin"
  set index 0
  foreach entry $order($chain) {
    puts $include "      state\[$index\] = [reference [lindex $entry 0]].QN;"
    incr index
  }
  puts $include "    end"
}
puts $include "    default: state = 'x;"
puts $include "  endcase"
puts $include "  return state;"
puts $include "endfunction"
close $include

puts "ok    $chains chains of $shortest to $longest flops, [llength $scan_flops] scan flops, [llength $macros] macros"
