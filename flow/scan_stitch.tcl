# ==============================================================================
# scan_stitch.tcl -- scan chains by location after global placement
# ==============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(LPD_SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Chain sizes and regions
# ------------------------------------------------------------------------------

# Spare flops stay off the chains until an ECO takes them into use.
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if { $count < $chains } {
  utl::error FLW 940 "Only $count scan flops for $chains chains"
}
for { set i 0 } { $i < $chains } { incr i } {
  set size($i) [expr { $count / $chains + ($i < $count % $chains ? 1 : 0) }]
}

# Four columns by x, each cut into four regions by y from north to south.
# Chain 4c+k takes region k of column c, so chain numbers rise west to east
# like the scan pins on the north edge.
set columns [expr { int(sqrt($chains)) }]
set per_column [expr { $chains / $columns }]
set by_x [lsort -integer -index 1 $flops]
set start 0
set chain 0
for { set column 0 } { $column < $columns } { incr column } {
  set column_size 0
  for { set k 0 } { $k < $per_column } { incr k } {
    incr column_size $size([expr { $chain + $k }])
  }
  set column_flops [lsort -integer -decreasing -index 2 \
    [lrange $by_x $start [expr { $start + $column_size - 1 }]]]
  incr start $column_size

  set first 0
  for { set k 0 } { $k < $per_column } { incr k } {
    set region($chain) [lrange $column_flops $first [expr { $first + $size($chain) - 1 }]]
    incr first $size($chain)
    incr chain
  }
}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Serpentine over bands of 20 rows (5.4 um), north to south
proc serpentine { members band } {
  set rows [dict create]
  foreach member $members {
    dict lappend rows [expr { -([lindex $member 2] / $band) }] $member
  }
  set order {}
  set reverse 0
  foreach key [lsort -integer [dict keys $rows]] {
    if { $reverse } {
      lappend order {*}[lsort -integer -decreasing -index 1 [dict get $rows $key]]
    } else {
      lappend order {*}[lsort -integer -index 1 [dict get $rows $key]]
    }
    set reverse [expr { !$reverse }]
  }
  return $order
}

# Deletes buffers and ties back from a net that nothing reads any more
proc remove_dead_drivers { net } {
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        return
      }
      set driver [$iterm getInst]
    }
    if { $driver == "NULL" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]] } {
      return
    }
    set next "NULL"
    if { [$driver findITerm A] != "NULL" } {
      set next [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Puts a port buffer inside the core next to its pin, for legalization later
proc place_at_pin { buffer bterm core } {
  set master [$buffer getMaster]
  set pin [$bterm getBBox]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin])) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set buffer_master [$db findMaster $::env(LPD_SCAN_BUFFER)]
set core [$block getCoreArea]
set band [expr { round(5.4 * $dbu) }]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-8s %-40s %s" chain length first last]

for { set i 0 } { $i < $chains } { incr i } {
  set scan_in  [$block findBTerm "scan_in\[$i\]"]
  set scan_out [$block findBTerm "scan_out\[$i\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 941 "Chain $i has no scan_in or scan_out port"
  }

  # Input buffer at the pin
  set in_net [$scan_in getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$i\]"]
    $scan_in connect $in_net
  }
  if { [llength [$in_net getITerms]] > 0 } {
    utl::error FLW 942 "scan_in\[$i\] already drives logic"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$i"]
  [$buffer findITerm A] connect $in_net
  set head [odb::dbNet_create $block "scan_in_buffered_$i"]
  [$buffer findITerm Y] connect $head
  place_at_pin $buffer $scan_in $core

  # Flops in order, each SI from the previous QN. The flops behind one clock
  # gate follow each other, because a link between two gated trees needs
  # hold buffers for their skew in shift mode.
  set groups [dict create]
  foreach member [serpentine $region($i) $band] {
    set clock_net [[[lindex $member 0] findITerm CLK] getNet]
    dict lappend groups [$clock_net getName] $member
  }
  set order [concat {*}[dict values $groups]]
  set previous $head
  foreach member $order {
    set inst [lindex $member 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL drives scan_out low through a tie cell and buffers. The buffer
  # next to the port is kept as its output buffer, or a new one is added.
  set out_net [$scan_out getNet]
  set driver "NULL"
  if { $out_net != "NULL" } {
    foreach iterm [$out_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
  }
  if { $driver == "NULL" } {
    utl::error FLW 943 "scan_out\[$i\] has no tie to replace"
  }
  set driver_master [[$driver getMaster] getName]
  if { [string match BUF* $driver_master] } {
    set a [$driver findITerm A]
    set old [$a getNet]
    $a disconnect
    $a connect $previous
    remove_dead_drivers $old
  } elseif { [string match TIE* $driver_master] } {
    $scan_out disconnect
    remove_dead_drivers $out_net
    set port_net [odb::dbNet_create $block "scan_out_port_$i"]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$i"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    place_at_pin $buffer $scan_out $core
  } else {
    utl::error FLW 944 "scan_out\[$i\] is driven by $driver_master, not a tie"
  }

  set first_flop [[lindex $order 0 0] getName]
  set last_flop  [[lindex $order end 0] getName]
  puts $report [format "%-6d %-8d %-40s %s" $i [llength $order] $first_flop $last_flop]
  utl::info FLW 945 "Chain $i: [llength $order] flops"
}
close $report
