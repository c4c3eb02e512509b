# ==============================================================================
# scan_reorder.tcl -- scan chains by clock leaf after the tree
# ==============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(LPD_SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Weights
# ------------------------------------------------------------------------------

# A link between two leaves is checked for hold with the early arrival at its
# launch flop and the late arrival at its capture flop, less the common path's
# spread. With the constraints' 5% derates the late arrival is the early one
# times k = 1.05/0.95, so the penalty of a link from a to b, with c the last
# tree node both clock paths share, is k*t(b) - t(a) - (k-1)*t(c) in ps.
set ::scan_late_factor    [expr { 1.05 / 0.95 }]
# The penalty above zero is weighed against wire at 10 um a ps, both between
# leaf groups and for the flops that enter and leave a leaf.
set ::scan_penalty_weight 10.0
set ::scan_end_weight     10.0

# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------

# Driver of a net as {pin iterm}, {port bterm} or {none {}}
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port $bterm]
    }
  }
  return [list none {}]
}

# Flop or port that drives a net through buffers and inverters, as
# {flop inst}, {port bterm} or {other {}}
proc scan_source { net } {
  while { $net ne "NULL" } {
    lassign [driver_of $net] kind object
    if { $kind eq "port" } {
      return [list port $object]
    }
    if { $kind eq "none" } {
      break
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$object getMTerm] getName] eq "QN" } {
      return [list flop $inst]
    }
    if { ![regexp {^(BUF|HB|INV|CKINV)} $master] } {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list other {}]
}

# Tree nodes from the clock port down to the driver of a clock net
proc clock_path { net } {
  set name [$net getName]
  if { [info exists ::scan_clock_path($name)] } {
    return $::scan_clock_path($name)
  }
  set path {}
  lassign [driver_of $net] kind object
  if { $kind eq "pin" } {
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    set input "NULL"
    if { [string match ICG* $master] } {
      set input [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|INV|CKINV)} $master] } {
      set input [$inst findITerm A]
    }
    if { $input ne "NULL" && [$input getNet] ne "NULL" } {
      set path [clock_path [$input getNet]]
    }
    lappend path [$inst getName]
    set ::scan_node_pin([$inst getName]) "[$inst getName]/[[$object getMTerm] getName]"
    set ::scan_node_gate([$inst getName]) [string match ICG* $master]
  }
  set ::scan_clock_path($name) $path
  return $path
}

# Early arrival at the fast corner, in ps
proc early_arrival { pin_name } {
  set arrival [get_property [get_pins $pin_name] arrival_min_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    utl::error FLW 946 "No clock arrival at $pin_name"
  }
  return $arrival
}

proc node_arrival { node } {
  if { ![info exists ::scan_node_arrival($node)] } {
    set ::scan_node_arrival($node) [early_arrival $::scan_node_pin($node)]
  }
  return $::scan_node_arrival($node)
}

# Hold penalty of a link from a group that arrives at ta to one at tb
proc link_penalty { ta path_a tb path_b } {
  set common 0
  foreach node_a $path_a node_b $path_b {
    if { $node_a ne $node_b || $node_a eq "" } {
      break
    }
    incr common
  }
  set tc 0.0
  if { $common > 0 } {
    set tc [node_arrival [lindex $path_a [expr { $common - 1 }]]]
  }
  set k $::scan_late_factor
  return [expr { $k * $tb - $ta - ($k - 1.0) * $tc }]
}

# ------------------------------------------------------------------------------
# Path helpers
# ------------------------------------------------------------------------------

proc centroid { names } {
  set x 0.0
  set y 0.0
  foreach name $names {
    set x [expr { $x + $::scan_x($name) }]
    set y [expr { $y + $::scan_y($name) }]
  }
  set count [llength $names]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

proc mean_arrival { names } {
  set sum 0.0
  foreach name $names {
    set sum [expr { $sum + $::scan_t($name) }]
  }
  return [expr { $sum / [llength $names] }]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Orders groups, each {flops path}, as an open path from point start to point
# stop: nearest neighbour first, then runs of one to three groups moved to a
# better place until no move gains. A step costs its length plus the weighed
# hold penalty. Returns the groups' indices in order.
proc order_groups { groups start stop } {
  set count [llength $groups]
  if { $count == 1 } {
    return 0
  }
  set index 0
  foreach group $groups {
    lassign $group names path
    set point($index) [centroid $names]
    set arrival($index) [mean_arrival $names]
    set route($index) $path
    incr index
  }
  set weight $::scan_penalty_weight
  for { set i 0 } { $i < $count } { incr i } {
    set cost(s,$i) [distance $start $point($i)]
    set cost($i,e) [distance $point($i) $stop]
    for { set j 0 } { $j < $count } { incr j } {
      if { $i != $j } {
        set penalty [link_penalty $arrival($i) $route($i) $arrival($j) $route($j)]
        set cost($i,$j) [expr { [distance $point($i) $point($j)] + $weight * max(0.0, $penalty) }]
      }
    }
  }

  set left {}
  for { set i 0 } { $i < $count } { incr i } {
    lappend left $i
  }
  set order {}
  set here s
  while { [llength $left] > 0 } {
    set best [lindex $left 0]
    foreach j $left {
      if { $cost($here,$j) < $cost($here,$best) } {
        set best $j
      }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set here $best
  }

  set moved 1
  set passes 0
  while { $moved && $passes < 100 } {
    set moved 0
    incr passes
    for { set length 1 } { $length <= 3 && $length < $count } { incr length } {
      for { set i 0 } { $i + $length <= $count } { incr i } {
        set full [concat s $order e]
        set first [lindex $order $i]
        set last [lindex $order [expr { $i + $length - 1 }]]
        set before [lindex $full $i]
        set after [lindex $full [expr { $i + $length + 1 }]]
        set rest [concat [lrange $full 0 $i] [lrange $full [expr { $i + $length + 1 }] end]]
        set removed [expr { $cost($before,$after) - $cost($before,$first) - $cost($last,$after) }]
        for { set k 0 } { $k + 1 < [llength $rest] } { incr k } {
          set u [lindex $rest $k]
          set v [lindex $rest [expr { $k + 1 }]]
          if { $u eq $before } {
            continue
          }
          set gain [expr { $removed + $cost($u,$first) + $cost($last,$v) - $cost($u,$v) }]
          if { $gain < -1e-6 } {
            set segment [lrange $order $i [expr { $i + $length - 1 }]]
            set order [lrange [concat [lrange $rest 0 $k] $segment [lrange $rest [expr { $k + 1 }] end]] 1 end-1]
            set moved 1
            break
          }
        }
      }
    }
  }
  return $order
}

# Orders the flops of one leaf from point start to point stop. The flop that
# enters is an early one near start and the flop that leaves a late one near
# stop, which keeps the links between leaves clear of hold. The rest follow
# by nearest neighbour and 2-opt with both ends fixed.
proc order_flops { names start stop } {
  if { [llength $names] == 1 } {
    return $names
  }
  set early [::tcl::mathfunc::min {*}[lmap name $names { set ::scan_t($name) }]]
  set late  [::tcl::mathfunc::max {*}[lmap name $names { set ::scan_t($name) }]]
  set weight $::scan_end_weight
  set entry ""
  set exit ""
  foreach name $names {
    set point [list $::scan_x($name) $::scan_y($name)]
    set cost [expr { [distance $start $point] + $weight * $::scan_late_factor * ($::scan_t($name) - $early) }]
    if { $entry eq "" || $cost < $entry_cost } {
      set entry $name
      set entry_cost $cost
    }
  }
  foreach name $names {
    if { $name eq $entry } {
      continue
    }
    set point [list $::scan_x($name) $::scan_y($name)]
    set cost [expr { [distance $point $stop] + $weight * ($late - $::scan_t($name)) }]
    if { $exit eq "" || $cost < $exit_cost } {
      set exit $name
      set exit_cost $cost
    }
  }

  set left [lmap name $names {
    if { $name eq $entry || $name eq $exit } {
      continue
    }
    set name
  }]
  set order [list $entry]
  set here $entry
  while { [llength $left] > 0 } {
    set best ""
    foreach name $left {
      set step [expr { abs($::scan_x($name) - $::scan_x($here)) + abs($::scan_y($name) - $::scan_y($here)) }]
      if { $best eq "" || $step < $best_step } {
        set best $name
        set best_step $step
      }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set here $best
  }
  lappend order $exit

  set count [llength $order]
  foreach name $order {
    lappend xs $::scan_x($name)
    lappend ys $::scan_y($name)
  }
  set moved 1
  while { $moved } {
    set moved 0
    for { set i 1 } { $i < $count - 2 } { incr i } {
      for { set j [expr { $i + 1 }] } { $j < $count - 1 } { incr j } {
        set a [expr { $i - 1 }]
        set b [expr { $j + 1 }]
        set now [expr { abs([lindex $xs $a] - [lindex $xs $i]) + abs([lindex $ys $a] - [lindex $ys $i])
                      + abs([lindex $xs $j] - [lindex $xs $b]) + abs([lindex $ys $j] - [lindex $ys $b]) }]
        set new [expr { abs([lindex $xs $a] - [lindex $xs $j]) + abs([lindex $ys $a] - [lindex $ys $j])
                      + abs([lindex $xs $i] - [lindex $xs $b]) + abs([lindex $ys $i] - [lindex $ys $b]) }]
        if { $new < $now - 1e-6 } {
          set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
          set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
          set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
          set moved 1
        }
      }
    }
  }
  return $order
}

# Splits units (lists of leaves, each a list of flops) into parts of the given
# sizes along one axis. Units and their leaves go whole in the order of their
# centroids, and a leaf is cut only where a part is full.
proc fill_parts { units sizes axis descending } {
  set keyed {}
  foreach unit $units {
    lappend keyed [list [lindex [centroid [concat {*}$unit]] $axis] $unit]
  }
  set direction [expr { $descending ? "-decreasing" : "-increasing" }]
  set coordinate [expr { $axis == 0 ? "::scan_x" : "::scan_y" }]
  set parts {}
  set part {}
  set room [lindex $sizes 0]
  foreach entry [lsort -real $direction -index 0 $keyed] {
    set leaves {}
    foreach leaf [lindex $entry 1] {
      lappend leaves [list [lindex [centroid $leaf] $axis] $leaf]
    }
    foreach leaf_entry [lsort -real $direction -index 0 $leaves] {
      set members {}
      foreach name [lindex $leaf_entry 1] {
        lappend members [list [set ${coordinate}($name)] $name]
      }
      foreach member [lsort -real $direction -index 0 $members] {
        if { $room == 0 } {
          lappend parts $part
          set part {}
          set room [lindex $sizes [llength $parts]]
        }
        lappend part [lindex $member 1]
        incr room -1
      }
    }
  }
  lappend parts $part
  return $parts
}

# Flops grouped by clock gate, then by leaf net, as a list of units
proc gate_units { names } {
  set units [dict create]
  foreach name $names {
    dict update units $::scan_gate($name) leaves {
      dict lappend leaves $::scan_leaf($name) $name
    }
  }
  set result {}
  dict for {gate leaves} $units {
    lappend result [dict values $leaves]
  }
  return $result
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

# Spare flops keep SI on a tie net and are no chain members.
set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  set name [$inst getName]
  set si [$inst findITerm SI]
  if { [$si getNet] eq "NULL" } {
    utl::error FLW 947 "$name has no net on SI"
  }
  lassign [scan_source [$si getNet]] kind from
  if { $kind eq "flop" } {
    set next([$from getName]) $name
  } elseif { $kind eq "port" && [regexp {^scan_in\[(\d+)\]$} [$from getName] -> index] } {
    set first($index) $name
  } else {
    utl::error FLW 948 "$name takes SI from neither a scan flop nor a scan input"
  }
  lappend flops $name
  set ::scan_inst($name) $inst
}

for { set i 0 } { $i < $chains } { incr i } {
  set scan_in  [$block findBTerm "scan_in\[$i\]"]
  set scan_out [$block findBTerm "scan_out\[$i\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" || ![info exists first($i)] } {
    utl::error FLW 949 "Chain $i has no scan_in or scan_out port, or no first flop"
  }
  set head($i) [[$::scan_inst($first($i)) findITerm SI] getNet]
  lassign [driver_of $head($i)] kind driver
  set start($i) [$driver getBBox]

  # The input pin of the buffer furthest back whose output leads to scan_out
  # alone: a buffer that also drives functional loads (a repair's load
  # buffer on the last flop's QN net) stays where it is, or the new last
  # flop would take over those loads.
  set tail($i) $scan_out
  set net [$scan_out getNet]
  set alone 1
  while { 1 } {
    lassign [driver_of $net] kind driver
    if { $kind ne "pin" } {
      utl::error FLW 950 "scan_out\[$i\] is not driven by a scan flop"
    }
    set inst [$driver getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      break
    }
    if { ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] } {
      utl::error FLW 950 "scan_out\[$i\] is not driven by a scan flop"
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $alone && $loads == 1 } {
      set tail($i) [$inst findITerm A]
    } else {
      set alone 0
    }
    set net [[$inst findITerm A] getNet]
  }
  if { $tail($i) eq $scan_out } {
    utl::error FLW 951 "scan_out\[$i\] sits on a flop's QN net without a buffer"
  }
  set stop($i) [[$tail($i) getInst] getBBox]
  set last($i) [$inst getName]

  set old($i) {}
  set name $first($i)
  while { 1 } {
    lappend old($i) $name
    if { ![info exists next($name)] } {
      break
    }
    set name $next($name)
  }
  if { $name ne $last($i) } {
    utl::error FLW 952 "Chain $i ends at $name, not at the flop that drives scan_out\[$i\]"
  }
}

set count 0
for { set i 0 } { $i < $chains } { incr i } {
  incr count [llength $old($i)]
}
if { $count != [llength $flops] } {
  utl::error FLW 953 "$count of [llength $flops] scan flops are on a chain"
}

# ------------------------------------------------------------------------------
# Flops by clock leaf and gate
# ------------------------------------------------------------------------------

foreach name $flops {
  set inst $::scan_inst($name)
  set box [$inst getBBox]
  set ::scan_x($name) [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set ::scan_y($name) [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set clock [[$inst findITerm CLK] getNet]
  if { $clock eq "NULL" } {
    utl::error FLW 955 "$name has no clock net"
  }
  set leaf [$clock getName]
  set ::scan_leaf($name) $leaf
  set ::scan_t($name) [early_arrival "$name/CLK"]
  if { ![info exists gate_of($leaf)] } {
    set gate_of($leaf) ungated
    foreach node [lreverse [clock_path $clock]] {
      if { $::scan_node_gate($node) } {
        set gate_of($leaf) $node
        break
      }
    }
  }
  set ::scan_gate($name) $gate_of($leaf)
}

proc group_path { names level } {
  set path $::scan_clock_path($::scan_leaf([lindex $names 0]))
  if { $level eq "gate" } {
    set gate $::scan_gate([lindex $names 0])
    set path [expr { $gate eq "ungated" ? {} : [lrange $path 0 [lsearch -exact $path $gate]] }]
  }
  return $path
}

proc point_of { box dbu } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# Four columns by x, each cut into four regions by y from north to south, as
# the stitch does, but with whole gate groups and leaves. The queue entries'
# gates each span the core, so regions cut by position alone put several gates
# and split leaves into every chain, and each link between two gated trees
# then needs hold buffers for their skew. Chain sizes stay as stitched.
for { set i 0 } { $i < $chains } { incr i } {
  set size($i) [expr { $count / $chains + ($i < $count % $chains ? 1 : 0) }]
}
set columns [expr { int(sqrt($chains)) }]
set per_column [expr { $chains / $columns }]
set column_sizes {}
for { set column 0 } { $column < $columns } { incr column } {
  set sum 0
  for { set k 0 } { $k < $per_column } { incr k } {
    incr sum $size([expr { $column * $per_column + $k }])
  }
  lappend column_sizes $sum
}
set chain 0
foreach column_flops [fill_parts [gate_units $flops] $column_sizes 0 0] {
  set sizes {}
  for { set k 0 } { $k < $per_column } { incr k } {
    lappend sizes $size([expr { $chain + $k }])
  }
  foreach part [fill_parts [gate_units $column_flops] $sizes 1 1] {
    set region($chain) $part
    incr chain
  }
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# A register that samples an input port through buffers and feeds only other
# registers is a synchronizer's first stage, and no chain may end on it. The
# scan path itself does not count as a load.
proc first_stage { inst } {
  set net [[$inst findITerm D] getNet]
  while { $net ne "NULL" } {
    lassign [driver_of $net] kind driver
    if { $kind eq "port" } {
      break
    }
    if { $kind ne "pin" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if { $net eq "NULL" } {
    return 0
  }
  set pending [list [[$inst findITerm QN] getNet]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if { ![string match scan_out* [$bterm getName]] } {
        return 0
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^(BUF|HB|INV|CKINV)} $master] && [[$load findITerm Y] getNet] ne "NULL" } {
        lappend pending [[$load findITerm Y] getNet]
      } elseif { ![string match SDFH* $master] || $pin ni {D SI} } {
        return 0
      }
    }
  }
  return 1
}

proc link_length { names from to } {
  set length [distance $from [list $::scan_x([lindex $names 0]) $::scan_y([lindex $names 0])]]
  foreach a [lrange $names 0 end-1] b [lrange $names 1 end] {
    set length [expr { $length + abs($::scan_x($a) - $::scan_x($b)) + abs($::scan_y($a) - $::scan_y($b)) }]
  }
  return [expr { $length + [distance [list $::scan_x([lindex $names end]) $::scan_y([lindex $names end])] $to] }]
}

set before 0.0
set after 0.0
for { set i 0 } { $i < $chains } { incr i } {
  set from [point_of $start($i) $dbu]
  set to [point_of $stop($i) $dbu]

  set gates {}
  foreach unit [gate_units $region($i)] {
    set names [concat {*}$unit]
    lappend gates [list $names [group_path $names gate] $unit]
  }
  set order($i) {}
  set here $from
  set gate_order [order_groups $gates $from $to]
  foreach g $gate_order following [lrange $gate_order 1 end] {
    set target $to
    if { $following ne "" } {
      set target [centroid [lindex $gates $following 0]]
    }
    set leaves {}
    foreach leaf [lindex $gates $g 2] {
      lappend leaves [list $leaf [group_path $leaf leaf]]
    }
    set leaf_order [order_groups $leaves $here $target]
    foreach l $leaf_order next_leaf [lrange $leaf_order 1 end] {
      set leaf_target $target
      if { $next_leaf ne "" } {
        set leaf_target [centroid [lindex $leaves $next_leaf 0]]
      }
      set names [order_flops [lindex $leaves $l 0] $here $leaf_target]
      lappend order($i) {*}$names
      set here [list $::scan_x([lindex $names end]) $::scan_y([lindex $names end])]
    }
  }

  # Last flop off a synchronizer's first stage
  set end [expr { [llength $order($i)] - 1 }]
  for { set k $end } { $k > 0 && [first_stage $::scan_inst([lindex $order($i) $k])] } { incr k -1 } {}
  if { $k != $end } {
    set moved [lindex $order($i) $k]
    set order($i) [concat [lreplace $order($i) $k $k] [list $moved]]
    utl::info FLW 956 "Chain $i ends on $moved, not on a synchronizer's first stage"
  }

  set before [expr { $before + [link_length $old($i) $from $to] }]
  set after [expr { $after + [link_length $order($i) $from $to] }]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Deletes buffers and inverters back from a net that nothing reads any more
proc remove_dead_drivers { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        return
      }
      set driver [$iterm getInst]
    }
    if { $driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]] } {
      return
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# A link whose flops follow each other as before keeps its net and buffers.
set unused {}
set changed 0
for { set i 0 } { $i < $chains } { incr i } {
  set previous_name ""
  set previous $head($i)
  foreach name $order($i) {
    set si [$::scan_inst($name) findITerm SI]
    set kept [expr { $previous_name eq "" ? $name eq $first($i) : [info exists next($previous_name)] && $next($previous_name) eq $name }]
    if { !$kept } {
      lappend unused [$si getNet]
      $si disconnect
      $si connect $previous
      incr changed
    }
    set previous_name $name
    set previous [[$::scan_inst($name) findITerm QN] getNet]
  }
  if { $previous_name ne $last($i) } {
    lappend unused [$tail($i) getNet]
    $tail($i) disconnect
    $tail($i) connect $previous
  }
}
# A net may be listed twice; each is looked up again by name, since an
# earlier removal may have destroyed it.
foreach name [lsort -unique [lmap net $unused { $net getName }]] {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    remove_dead_drivers $net
  }
}
utl::info FLW 957 [format "Scan links %d of %d changed, chain length from port buffer to port buffer %.0f um before and %.0f um after" \
  $changed $count $before $after]

# ------------------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "# Generated by flow/scan_reorder.tcl after the clock tree."
puts $report [format "%-6s %-8s %-40s %s" chain length first last]
for { set i 0 } { $i < $chains } { incr i } {
  puts $report [format "%-6d %-8d %-40s %s" $i [llength $order($i)] [lindex $order($i) 0] [lindex $order($i) end]]
  set leaves [llength [lsort -unique [lmap name $order($i) { set ::scan_leaf($name) }]]]
  set gates [llength [lsort -unique [lmap name $order($i) { set ::scan_gate($name) }]]]
  utl::info FLW 958 "Chain $i: [llength $order($i)] flops on $leaves clock leaves behind $gates gates"
}
close $report
