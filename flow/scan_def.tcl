# ==============================================================================
# scan_def.tcl -- scan chains of the routed block as scan DEF
# ==============================================================================

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL  $name is not set"
    exit 1
  }
  return $::env($name)
}

set odb     [setting VIEWS_ODB]
set out     [setting VIEWS_SCAN_DEF]
set report  [setting VIEWS_SCAN_REPORT]
set top     $::env(DESIGN_NAME)
foreach file [list $odb $report] {
  if { ![file readable $file] } {
    puts "FAIL  cannot read $file"
    exit 1
  }
}

read_db $odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Chain elements
# ------------------------------------------------------------------------------

# Every scan input pin or scan output port that a net reaches through buffers
# and inverters, each with the count of inverters on the way, modulo 2. Other
# loads are functional and end the search.
proc reached { net parity } {
  set found {}
  set pending [list $net $parity]
  set seen {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net parity]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] } {
        lappend found [list port $index $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if { [string match SDFH* $master] && $pin eq "SI" } {
        lappend found [list flop $inst $parity]
      } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A" } {
        set output [[$inst findITerm Y] getNet]
        if { $output eq "NULL" } {
          continue
        }
        set inverting [regexp {^(INV|CKINV)} $master]
        lappend pending $output [expr { $parity ^ $inverting }]
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Trace every chain
# ------------------------------------------------------------------------------

set chains 0
while { [$block findBTerm "scan_in\[$chains\]"] ne "NULL" } {
  incr chains
}
if { $chains == 0 } {
  puts "FAIL  $top has no scan_in ports"
  exit 1
}

# A spare flop stays off the chains while its SE is on its cluster's tie
# net. A metal-only ECO that takes one into use moves SE to the scan enable
# and passes a chain through it, and it counts from then on.
proc on_tie_net { iterm } {
  set net [$iterm getNet]
  return [expr { $net ne "NULL" && [regexp {^spare_[a-z0-9]+_\d+_lo_\d+$} [$net getName]] }]
}

set problems {}
set scan_flops 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { [string match spare_* [$inst getName]] && [on_tie_net [$inst findITerm SE]] } {
    continue
  }
  incr scan_flops
}
array set on_chain {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set order($chain) {}
  set inverters($chain) 0
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if { $net eq "NULL" } {
    lappend problems "scan_in\[$chain\] drives no net"
    continue
  }
  set parity 0
  while { 1 } {
    set found [reached $net $parity]
    if { [llength $found] != 1 } {
      lappend problems "chain $chain: [llength $found] scan inputs or ports follow [llength $order($chain)] flops, not one"
      break
    }
    lassign [lindex $found 0] kind element parity
    if { $kind eq "port" } {
      if { $element != $chain } {
        lappend problems "chain $chain ends at scan_out\[$element\]"
      }
      set inverters($chain) $parity
      break
    }
    set name [$element getName]
    if { [info exists on_chain($name)] } {
      lappend problems "chain $chain reaches $name again"
      break
    }
    set on_chain($name) $chain
    lappend order($chain) $name
    set net [[$element findITerm QN] getNet]
    if { $net eq "NULL" } {
      lappend problems "chain $chain: $name drives nothing from QN"
      break
    }
  }
}
if { [array size on_chain] != $scan_flops } {
  lappend problems "[array size on_chain] of $scan_flops scan flops are on a chain"
}

# ------------------------------------------------------------------------------
# Cross-check with the chain report
# ------------------------------------------------------------------------------

set stream [open $report r]
set rows [lsearch -all -inline -not -regexp [split [string trim [read $stream]] "\n"] {^#}]
close $stream
if { ![regexp {^chain\s+length\s+first\s+last$} [lindex $rows 0]] } {
  lappend problems "$report has no header row"
}
set listed {}
foreach row [lrange $rows 1 end] {
  if { ![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} $row -> chain length first last] || $chain >= $chains } {
    lappend problems "unparsed row in $report: $row"
    continue
  }
  lappend listed $chain
  set database "[llength $order($chain)] [lindex $order($chain) 0] [lindex $order($chain) end]"
  if { "$length $first $last" ne $database } {
    lappend problems "chain $chain: '$database' in the database, '$length $first $last' in $report"
  }
}
if { [llength $listed] != $chains } {
  lappend problems "$report lists [llength $listed] chains, the database has $chains"
}

if { [llength $problems] > 0 } {
  foreach problem $problems {
    puts "FAIL  $problem"
  }
  exit 1
}

# ------------------------------------------------------------------------------
# Scan DEF
# ------------------------------------------------------------------------------

# Each scan flop stores SI and drives QN, its complement, so a chain inverts
# from scan_in to scan_out when its flops and inverters add up to an odd count.
set stream [open $out w]
puts $stream "# Generated by flow/scan_def.tcl from [file tail $odb] and [file tail $report]."
puts $stream "# Every flop shifts on the rising edge of clk with scan_enable at 1, and"
puts $stream "# drives from QN the complement of the bit it took in at SI."
puts $stream "# chain      flops  inverter parity  scan_out against scan_in"
for { set chain 0 } { $chain < $chains } { incr chain } {
  set count [expr { [llength $order($chain)] + $inverters($chain) }]
  set sense [expr { $count % 2 ? "inverted" : "not inverted" }]
  puts $stream [format "#   chain_%-4d %5d  %15d  %s" $chain [llength $order($chain)] $inverters($chain) $sense]
}
puts $stream "VERSION 5.8 ;"
puts $stream "DIVIDERCHAR \"/\" ;"
puts $stream "BUSBITCHARS \"\[\]\" ;"
puts $stream "DESIGN $top ;"
puts $stream "UNITS DISTANCE MICRONS [$block getDefUnits] ;"
puts $stream ""
puts $stream "SCANCHAINS $chains ;"
for { set chain 0 } { $chain < $chains } { incr chain } {
  puts $stream "  - chain_$chain"
  puts $stream "    + PARTITION partition_$chain"
  puts $stream "    + START PIN scan_in\[$chain\]"
  puts $stream "    + ORDERED"
  foreach name $order($chain) {
    puts $stream "      $name ( IN SI ) ( OUT QN )"
  }
  puts $stream "    + STOP PIN scan_out\[$chain\] ;"
}
puts $stream "END SCANCHAINS"
puts $stream ""
puts $stream "END DESIGN"
close $stream

set lengths {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  lappend lengths [llength $order($chain)]
}
puts "scan DEF: $out, $chains chains of [lsort -integer -unique $lengths] flops"
exit 0
