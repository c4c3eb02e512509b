# ==============================================================================
# port_leaves.tcl -- clock leaves of the input port registers, after the tree
# ==============================================================================

# The port budgets count from a register clock pin near the registers' mean
# arrival, and the specification gives the ports no skew allowance: a port
# register clocked late needs hold delay on its input for every ps. The tree
# builder sizes leaves by load alone, and the fill payload's gate drove its
# registers through five BUFx4 leaves, 10.3 to 10.8 ps after the mean at FF
# on the final layout (run R36). Each leaf whose registers
# capture from the ports named in LPD_PORT_LEAF_PORTS, and whose registers
# lie more than LPD_PORT_LEAF_LATE ps after the mean at the fast corner, or
# the clock buffer above it, is sized up within the tree's own buffers
# (LPD_CLOCK_BUFFERS) while that brings the leaves under the same driver
# nearer the bound. No buffer is sized down, no buffer is added and no register
# changes its leaf, so each register keeps its clock gate. The flow
# sources this file inside a procedure: the variables that its procedures
# share are global.

# Halfway between the early and late arrival of the rising clock edge at a
# register clock pin, in ps: the derates' spread left out, as in
# scripts/register_offsets.tcl.
proc leaf_mid_arrival { pin scene } {
  set name [get_full_name $pin]
  sta::with_output_to_variable text { report_arrival -scene $scene -digits 3 $name }
  if { ![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
    utl::error FLW 968 "No rising clock arrival at $name in scene $scene"
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc leaf_mean_arrival { scene } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set sum [expr { $sum + [leaf_mid_arrival $pin $scene] }]
    incr count
  }
  return [expr { $sum / $count }]
}

proc leaf_offset { leaf mean } {
  set sum 0.0
  set pins [dict get $::leaf_pins $leaf]
  foreach name $pins {
    set sum [expr { $sum + [leaf_mid_arrival $name $::leaf_scene] }]
  }
  return [expr { $sum / [llength $pins] - $mean }]
}

# The instance that drives a leaf: a clock buffer, a clock gate or the root
proc leaf_driver { leaf } {
  set input [[[ord::get_db_block] findInst $leaf] findITerm A]
  if { $input eq "NULL" || [$input getNet] eq "NULL" } {
    return ""
  }
  foreach iterm [[$input getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# The port register leaves that share a driver
proc leaf_siblings { driver } {
  set siblings {}
  foreach leaf [dict keys $::leaf_pins] {
    if { [leaf_driver $leaf] eq $driver } {
      lappend siblings $leaf
    }
  }
  return $siblings
}

# How far the leaves' port registers lie past the bound, summed over leaves
proc leaf_excess { leaves mean bound } {
  set excess 0.0
  foreach leaf $leaves {
    set offset [leaf_offset $leaf $mean]
    if { $offset > $bound } {
      set excess [expr { $excess + $offset - $bound }]
    }
  }
  return $excess
}

proc size_port_leaves {} {
  set leaf_ports   [get_ports -quiet $::env(LPD_PORT_LEAF_PORTS)]
  set leaf_late    $::env(LPD_PORT_LEAF_LATE)
  set leaf_sizes   $::env(LPD_CLOCK_BUFFERS)
  set ::leaf_scene   fast

  if { [llength $leaf_ports] == 0 } {
    utl::error FLW 967 "LPD_PORT_LEAF_PORTS ($::env(LPD_PORT_LEAF_PORTS)) names no port"
  }

  # Clock leaf buffer (database instance) of each port register, with the
  # register clock pins it drives among them
  set ::leaf_pins [dict create]
  foreach end [get_fanout -from $leaf_ports -flat -endpoints_only] {
    if { [get_property $end is_port] } {
      continue
    }
    set cell [get_cells -of_objects $end]
    set clock_pin ""
    foreach pin [get_pins -of_objects $cell] {
      if { [get_property $pin is_register_clock] } {
        set clock_pin $pin
      }
    }
    set inst [sta::sta_to_db_inst $cell]
    if { $clock_pin eq "" || $inst eq "NULL" } {
      continue
    }
    set iterm [$inst findITerm [get_property $clock_pin lib_pin_name]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set driver NULL
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "NULL" || [lsearch -exact $leaf_sizes [[$driver getMaster] getName]] < 0 } {
      continue
    }
    dict lappend ::leaf_pins [$driver getName] $clock_pin
  }
  foreach leaf [dict keys $::leaf_pins] {
    set unique [dict create]
    foreach pin [dict get $::leaf_pins $leaf] {
      dict set unique [get_full_name $pin] $pin
    }
    dict set ::leaf_pins $leaf [dict values $unique]
  }
  utl::info FLW 969 "Port register leaves: [dict size $::leaf_pins], from [llength $leaf_ports] ports"

  # A larger leaf loads the buffer or gate above it more, which makes every
  # leaf under that driver later: a second step of all of segment 0's leaves
  # made them later, not earlier. Each step is therefore tried and kept only
  # if the leaves under the same driver come nearer the bound, their summed
  # excess over it falling by 0.1 ps or more: first the late leaf itself,
  # then the clock buffer that drives it. The mean moves little with a few
  # leaves and is read again after each round.
  set leaf_resized 0
  for { set round 1 } { $round <= 2 * [llength $leaf_sizes] } { incr round } {
    set mean [leaf_mean_arrival $::leaf_scene]
    set changed 0
    set order {}
    foreach leaf [dict keys $::leaf_pins] {
      lappend order [list $leaf [leaf_offset $leaf $mean]]
    }
    foreach item [lsort -real -decreasing -index 1 $order] {
      set leaf [lindex $item 0]
      set offset [leaf_offset $leaf $mean]
      if { $offset <= $leaf_late } {
        continue
      }
      set parent [leaf_driver $leaf]
      set siblings [leaf_siblings $parent]
      set before [leaf_excess $siblings $mean $leaf_late]
      set kept ""
      foreach candidate [list $leaf $parent] {
        if { $candidate eq "" } {
          continue
        }
        set master [[[ord::get_db_block] findInst $candidate] getMaster]
        set index [lsearch -exact $leaf_sizes [$master getName]]
        if { $index < 0 || $index + 1 >= [llength $leaf_sizes] } {
          continue
        }
        replace_cell $candidate [lindex $leaf_sizes [expr { $index + 1 }]]
        estimate_parasitics -placement
        set after [leaf_excess $siblings $mean $leaf_late]
        if { $after <= $before - 0.1 } {
          set kept [list $candidate [$master getName] [lindex $leaf_sizes [expr { $index + 1 }]] $after]
          break
        }
        replace_cell $candidate [$master getName]
        estimate_parasitics -placement
      }
      if { $kept eq "" } {
        continue
      }
      lassign $kept candidate from to after
      utl::info FLW 988 [format "round %d: leaf %s %.1f ps after the mean, %s %s to %s, excess under %s %.1f to %.1f ps" \
        $round $leaf $offset $candidate $from $to $parent $before $after]
      incr leaf_resized
      incr changed
    }
    if { $changed == 0 } {
      break
    }
  }
  set mean [leaf_mean_arrival $::leaf_scene]
  foreach leaf [lsort [dict keys $::leaf_pins]] {
    set offset [leaf_offset $leaf $mean]
    if { $offset > $leaf_late } {
      utl::warn FLW 987 [format "leaf %s stays %.1f ps after the mean" $leaf $offset]
    }
  }

  set worst ""
  foreach leaf [dict keys $::leaf_pins] {
    set offset [leaf_offset $leaf $mean]
    if { $worst eq "" || $offset > [lindex $worst 1] } {
      set worst [list $leaf $offset]
    }
  }
  utl::info FLW 989 [format "Port register leaves sized up: %d; latest leaf %s at %+.1f ps from the mean" \
    $leaf_resized {*}$worst]
}

size_port_leaves
