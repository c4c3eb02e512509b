# ==============================================================================
# metal_eco.tcl -- metal-only ECO from an edit list on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_metal.odb 6_0_metal.sdc

set block     [ord::get_db_block]
set flow_dir  [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set reports   $::env(REPORTS_DIR)

proc fail { message } {
  puts "metal-eco: FAIL  $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Names and pins
# ------------------------------------------------------------------------------

# Names are looked up as written, then with their brackets escaped as the
# database stores them, so that names copied from the netlist also match.
proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" && ![string match *\\\\* $name] } {
    set inst [$::block findInst [escaped $name]]
  }
  return $inst
}

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" && ![string match *\\\\* $name] } {
    set net [$::block findNet [escaped $name]]
  }
  return $net
}

proc refuse { message } {
  fail "$::edit_label: $message"
}

proc signal_pin { iterm } {
  return [expr { [[$iterm getMTerm] getSigType] ni {POWER GROUND} }]
}

proc net_name { net } {
  return [expr { $net eq "NULL" ? "no net" : "net [$net getName]" }]
}

# Cluster and kind of a spare or tie cell, "" for other cells
proc spare_cluster { name } {
  if { [regexp {^spare_([a-z0-9]+)_(\d+)_([a-z0-9]+)_\d+$} $name -> region number kind] } {
    return [list "${region}_$number" $region $kind]
  }
  return ""
}

proc tie_cluster { net } {
  if { $net ne "NULL" && [regexp {^spare_([a-z0-9]+_\d+)_lo_\d+$} [$net getName] -> cluster] } {
    return $cluster
  }
  return ""
}

# Drivers and loads of a net, ports included
proc net_ends { net } {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![signal_pin $iterm] } {
      continue
    }
    switch [[$iterm getMTerm] getIoType] {
      OUTPUT  { incr drivers }
      INPUT   { incr loads }
      default { incr drivers; incr loads }
    }
  }
  foreach bterm [$net getBTerms] {
    switch [$bterm getIoType] {
      INPUT   { incr drivers }
      OUTPUT  { incr loads }
      default { incr drivers; incr loads }
    }
  }
  return [list $drivers $loads]
}

# A do-not-touch flag on the cell or the net blocks every change of a
# connection, and the spares and their tie nets carry one. Each edit lifts
# both flags for its own change and sets them back at once.
proc rewire { iterm net } {
  set inst [$iterm getInst]
  set old  [$iterm getNet]
  set held [list $inst [$inst isDoNotTouch]]
  foreach other [list $old $net] {
    if { $other ne "NULL" } {
      lappend held $other [$other isDoNotTouch]
    }
  }
  foreach {object flag} $held {
    $object setDoNotTouch 0
  }
  if { $net eq "NULL" } {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Spare flops count as scan flops once their SE has left the tie net.
proc scan_flop_count { block } {
  set count 0
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    if { [string match spare_* [$inst getName]] && [tie_cluster [[$inst findITerm SE] getNet]] ne "" } {
      continue
    }
    incr count
  }
  return $count
}

# Scan inputs and scan ports that a net reaches through buffers and
# inverters. Any other load is functional and ends the search.
proc scan_successors { net } {
  set found {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] } {
        lappend found [list port $index]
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
        lappend found [list flop $inst]
      } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A" } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Flop names of every chain in order, and the problems found on the way
proc trace_chains { block } {
  set chains 0
  while { [$block findBTerm "scan_in\[$chains\]"] ne "NULL" } {
    incr chains
  }
  set problems {}
  if { $chains == 0 } {
    lappend problems "no scan_in ports"
  }
  set orders {}
  set on_chain {}
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set order {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while { $net ne "NULL" } {
      set found [scan_successors $net]
      if { [llength $found] != 1 } {
        lappend problems "chain $chain: [llength $found] scan inputs or ports follow [llength $order] flops, not one"
        break
      }
      lassign [lindex $found 0] kind element
      if { $kind eq "port" } {
        if { $element != $chain } {
          lappend problems "chain $chain ends at scan_out\[$element\]"
        }
        break
      }
      set name [$element getName]
      if { [dict exists $on_chain $name] } {
        lappend problems "chain $chain reaches $name again"
        break
      }
      dict set on_chain $name $chain
      lappend order $name
      set net [[$element findITerm QN] getNet]
      if { $net eq "NULL" } {
        lappend problems "chain $chain: $name drives nothing from QN"
      }
    }
    dict set orders $chain $order
  }
  set expected [scan_flop_count $block]
  if { [dict size $on_chain] != $expected } {
    lappend problems "[dict size $on_chain] of $expected scan flops are on a chain"
  }
  return [list $orders $problems]
}

# ------------------------------------------------------------------------------
# Layout snapshots
# ------------------------------------------------------------------------------

proc placement_snapshot { block } {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Length, segment count and extent of each signal net's wire
proc wire_snapshot { block } {
  set wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set box [$wire getBBox]
    dict set wires [$net getName] \
      [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $wires
}

proc grid_snapshot { block } {
  set grid {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    set shapes 0
    foreach swire [$net getSWires] {
      incr shapes [llength [$swire getWires]]
    }
    dict set grid [$net getName] $shapes
  }
  return $grid
}

# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------

if { ![info exists ::env(METAL_EDITS)] || $::env(METAL_EDITS) eq "" } {
  fail "METAL_EDITS is not set"
}
set edit_file $::env(METAL_EDITS)
if { [catch {open $edit_file r} stream] } {
  fail "cannot read the edit list $edit_file"
}
set lines [split [read $stream] "\n"]
close $stream

set arity {take 1 net 1 cut 3 connect 3 register 2}
set edits {}
set number 0
foreach line $lines {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if { [llength $words] == 0 } {
    continue
  }
  set kind [lindex $words 0]
  if { ![dict exists $arity $kind] || [llength $words] != [dict get $arity $kind] + 1 } {
    fail "line $number of $edit_file is not an edit: [string trim $line]"
  }
  lappend edits [list $number {*}$words]
}
if { [llength $edits] == 0 } {
  fail "$edit_file holds no edit"
}
utl::info FLW 946 "[llength $edits] edits in $edit_file"

# ------------------------------------------------------------------------------
# Before the edits
# ------------------------------------------------------------------------------

set cells_before [placement_snapshot $block]
set wires_before [wire_snapshot $block]
set grid_before  [grid_snapshot $block]

lassign [trace_chains $block] chains_before problems
if { [llength $problems] > 0 } {
  fail "the start database's scan chains do not trace: [join $problems {; }]"
}

set tie_loads_before {}
foreach net [$block getNets] {
  if { [tie_cluster $net] ne "" } {
    dict set tie_loads_before [$net getName] [lindex [net_ends $net] 1]
  }
}

# Layers and capacity reserve of the route stage
source [file join $flow_dir route.tcl]

global_route -start_incremental

# ------------------------------------------------------------------------------
# Edits in order
# ------------------------------------------------------------------------------

set taken   {}
set created {}
set touched {}
set counts  {take 0 net 0 cut 0 connect 0 register 0}
set registers {}

foreach edit $edits {
  set number [lindex $edit 0]
  set words  [lrange $edit 1 end]
  set ::edit_label "edit at line $number ([join $words { }])"
  lassign $words kind first pin_name net_arg

  switch $kind {
    take {
      set inst [find_inst $first]
      if { $inst eq "NULL" } {
        refuse "no instance $first"
      }
      set name [$inst getName]
      set cluster [lindex [spare_cluster $name] 0]
      if { ![string match spare_* $name] || $cluster eq "" } {
        refuse "$name is not a spare"
      }
      if { [dict exists $taken $name] } {
        refuse "$name is taken already"
      }
      foreach iterm [$inst getITerms] {
        if { ![signal_pin $iterm] } {
          continue
        }
        set mterm [$iterm getMTerm]
        set pin   [$mterm getName]
        set net   [$iterm getNet]
        if { [$mterm getIoType] eq "OUTPUT" } {
          if { $net ne "NULL" } {
            refuse "output $pin of $name is on [net_name $net]"
          }
        } elseif { [$mterm getSigType] eq "CLOCK" } {
          if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
            refuse "clock pin $pin of $name is on [net_name $net], not on a clock net"
          }
        } elseif { [tie_cluster $net] ne $cluster } {
          refuse "input $pin of $name is on [net_name $net], not on a tie net of cluster $cluster"
        }
      }
      dict set taken $name [lrange [spare_cluster $name] 1 2]
    }
    net {
      if { [find_net $first] ne "NULL" } {
        refuse "net $first exists already"
      }
      set net [odb::dbNet_create $block $first]
      if { $net eq "NULL" } {
        refuse "net $first cannot be created"
      }
      $net setSigType SIGNAL
      dict set created $first $net
      dict set touched $first $net
    }
    register {
      # The RTL register that a taken spare flop now holds, for the
      # equivalence proof's register map; it changes nothing in the layout.
      set inst [find_inst $pin_name]
      if { $inst eq "NULL" } {
        refuse "no instance $pin_name"
      }
      set name [$inst getName]
      if { ![dict exists $taken $name] } {
        refuse "$name is not a spare that an earlier edit takes"
      }
      if { ![string match SDFH* [[$inst getMaster] getName]] } {
        refuse "$name is not a flop"
      }
      if { [dict exists $registers $first] } {
        refuse "register $first is named twice"
      }
      dict set registers $first $name
    }
    cut - connect {
      set inst [find_inst $first]
      if { $inst eq "NULL" } {
        refuse "no instance $first"
      }
      set name [$inst getName]
      if { [string match spare_* $name] && ![dict exists $taken $name] } {
        refuse "$name is a spare that no earlier edit takes"
      }
      set iterm [$inst findITerm $pin_name]
      if { $iterm eq "NULL" || ![signal_pin $iterm] } {
        refuse "$name has no signal pin $pin_name"
      }
      set now [$iterm getNet]
      set net [find_net $net_arg]
      if { $kind eq "cut" } {
        if { $now eq "NULL" || $net eq "NULL" || $now ne $net } {
          refuse "$pin_name of $name is on [net_name $now], not on net $net_arg"
        }
        rewire $iterm NULL
      } else {
        if { $now ne "NULL" } {
          refuse "$pin_name of $name is on [net_name $now] already"
        }
        if { $net eq "NULL" } {
          refuse "no net $net_arg"
        }
        if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
          refuse "net $net_arg is a supply net"
        }
        rewire $iterm $net
      }
      dict set touched [$net getName] $net
    }
  }
  dict incr counts $kind
}
utl::info FLW 947 "[llength $edits] edits applied, [dict size $taken] spares taken, [dict size $created] nets created"

# ------------------------------------------------------------------------------
# Netlist after the edits
# ------------------------------------------------------------------------------

set problems {}
dict for {name use} $taken {
  set inst [$block findInst $name]
  set drives 0
  foreach iterm [$inst getITerms] {
    if { ![signal_pin $iterm] } {
      continue
    }
    set io [[$iterm getMTerm] getIoType]
    if { $io eq "INPUT" && [$iterm getNet] eq "NULL" } {
      lappend problems "input [[$iterm getMTerm] getName] of taken spare $name is floating"
    }
    if { $io eq "OUTPUT" && [$iterm getNet] ne "NULL" } {
      set drives 1
    }
  }
  if { !$drives } {
    lappend problems "taken spare $name drives no net"
  }
}

set emptied {}
set unloaded {}
dict for {name net} $touched {
  lassign [net_ends $net] drivers loads
  if { [dict exists $created $name] } {
    if { $drivers != 1 || $loads == 0 } {
      lappend problems "created net $name has $drivers drivers and $loads loads, not one and at least one"
    }
  } elseif { $drivers == 0 && $loads == 0 && [llength [$net getITerms]] == 0 } {
    lappend emptied $name
  } elseif { $drivers != 1 } {
    lappend problems "net $name has $drivers drivers"
  } elseif { $loads == 0 && [tie_cluster $net] eq "" } {
    lappend unloaded $name
  }
}

lassign [trace_chains $block] chains_after chain_problems
lappend problems {*}$chain_problems

if { [llength $problems] > 0 } {
  foreach problem $problems {
    puts "metal-eco: FAIL  $problem"
  }
  exit 1
}

set tie_changes {}
dict for {name net} $touched {
  if { [dict exists $tie_loads_before $name] } {
    dict set tie_changes $name [list [dict get $tie_loads_before $name] [lindex [net_ends $net] 1]]
  }
}

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

set rerouted {}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  dict set rerouted $name touched
}
utl::info FLW 948 "ECO routes [dict size $rerouted] nets again"

global_route -end_incremental

# On a routed block the detailed router can stop on a pin without an access
# point, on a net that no edit touched. That net's wire is taken off as well
# and the router runs again, at most three times.
set drc_report $reports/6_metal_drc.rpt
set tries 0
while { 1 } {
  incr tries
  utl::teeStringBegin
  set status [catch { detailed_route -output_drc $drc_report -verbose 1 } message]
  set output [utl::teeStringEnd]
  if { !$status } {
    break
  }
  set extra {}
  foreach line [split $output "\n"] {
    if { ![string match -nocase "*access*" $line] } {
      continue
    }
    foreach word [regexp -all -inline {\S+} $line] {
      set word [string trim $word {.,;:'"()}]
      set net "NULL"
      if { [regexp {^(.+)/([^/]+)$} $word -> inst_name pin] && [$block findInst $inst_name] ne "NULL" } {
        set iterm [[$block findInst $inst_name] findITerm $pin]
        if { $iterm ne "NULL" } {
          set net [$iterm getNet]
        }
      } elseif { [$block findNet $word] ne "NULL" } {
        set net [$block findNet $word]
      }
      if { $net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted [$net getName]] } {
        dict set extra [$net getName] $net
      }
    }
  }
  if { [dict size $extra] == 0 } {
    fail "the detailed router stopped ($message) and named no further net to route again"
  }
  if { $tries >= 3 } {
    fail "the detailed router stopped ($message) in each of $tries runs"
  }
  dict for {name net} $extra {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    dict set rerouted $name "pin access"
  }
  utl::warn FLW 949 "detailed route stopped ($message), [dict size $extra] more nets taken off: [join [dict keys $extra] { }]"
}

if { ![file exists $drc_report] } {
  fail "the detailed router wrote no report $drc_report"
}
set stream [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
if { $violations > 0 } {
  fail "$violations router violations after the ECO, see $drc_report"
}

# ------------------------------------------------------------------------------
# Layout after routing
# ------------------------------------------------------------------------------

set problems {}

set cells_after [placement_snapshot $block]
if { [dict size $cells_after] != [dict size $cells_before] } {
  lappend problems "[dict size $cells_before] instances before the ECO, [dict size $cells_after] after"
}
set listed 0
dict for {name place} $cells_before {
  if { ![dict exists $cells_after $name] } {
    lappend problems "instance $name is gone"
    incr listed
  } elseif { [dict get $cells_after $name] ne $place } {
    lappend problems "instance $name was $place and is [dict get $cells_after $name]"
    incr listed
  }
  if { $listed >= 20 } {
    break
  }
}

if { [grid_snapshot $block] ne $grid_before } {
  lappend problems "the supply grid's shapes changed"
}

dict for {name use} $rerouted {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    lappend problems "net $name has no wire after routing"
  }
}

# Nets that the detailed router wired anew beside those taken off
set wires_after [wire_snapshot $block]
set also_changed {}
dict for {name digest} $wires_before {
  if { [dict exists $rerouted $name] } {
    continue
  }
  if { ![dict exists $wires_after $name] } {
    lappend problems "net $name lost its wire"
  } elseif { [dict get $wires_after $name] ne $digest } {
    lappend also_changed $name
  }
}

if { [llength $problems] > 0 } {
  foreach problem $problems {
    puts "metal-eco: FAIL  $problem"
  }
  exit 1
}
utl::info FLW 950 "[dict size $cells_after] instances in place, no router violation, [llength $also_changed] more nets rewired by the router"

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------

set spef $::env(RESULTS_DIR)/6_1_metal.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}

# Port budgets against the registers' mean arrival on the routed tree
set ::clock_tree_built 1
read_sdc $::env(LPD_SDC_FILE)

proc sta_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [signal_pin $iterm] } {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { $pin ne "NULL" && $pin ne "" } {
        lappend pins $pin
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins {*}[get_ports -quiet [$bterm getName]]
  }
  return $pins
}

# Worst slack through any pin of the net and its endpoint, "" when untimed
proc worst_through { pins min_max scene } {
  if { [llength $pins] == 0 } {
    return ""
  }
  set worst ""
  foreach path_end [find_timing_paths -through $pins -path_delay $min_max -scenes $scene -group_path_count 1] {
    set slack [get_property $path_end slack]
    if { $worst eq "" || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

proc ps { slack } {
  return [expr { $slack eq "" ? "-" : [format %.1f [lindex $slack 0]] }]
}

set path_rows {}
set negative 0
dict for {name net} $touched {
  set pins  [sta_pins $net]
  set setup [worst_through $pins max slow]
  set hold  [worst_through $pins min fast]
  foreach slack [list $setup $hold] {
    if { $slack ne "" && [lindex $slack 0] < 0 } {
      incr negative
    }
  }
  lappend path_rows [list $name [expr { [dict exists $created $name] ? "created" : "touched" }] $setup $hold]
}

set stream [open $reports/metal_paths.rpt w]
puts $stream "Worst slack through each net that the edits created or touched, in ps, on the routed"
puts $stream "wires: setup at the slow corner, hold at the fast corner, '-' where no path is timed."
puts $stream ""
puts $stream [format "%-40s %-8s %10s %10s  %-40s %s" net use setup_slow hold_fast setup_endpoint hold_endpoint]
foreach row $path_rows {
  lassign $row name use setup hold
  puts $stream [format "%-40s %-8s %10s %10s  %-40s %s" $name $use [ps $setup] [ps $hold] \
    [expr { $setup eq "" ? "-" : [lindex $setup 1] }] [expr { $hold eq "" ? "-" : [lindex $hold 1] }]]
}
close $stream
if { $negative > 0 } {
  utl::warn FLW 951 "$negative negative slacks through the edited nets, see $reports/metal_paths.rpt"
}

set design_setup [expr { [sta::worst_slack_scene [sta::find_scene slow] max] * 1e12 }]
set design_hold  [expr { [sta::worst_slack_scene [sta::find_scene fast] min] * 1e12 }]

# ------------------------------------------------------------------------------
# Scan chain report
# ------------------------------------------------------------------------------

set stream [open $reports/scan_chains.rpt w]
puts $stream [format "%-6s %-8s %-40s %s" chain length first last]
dict for {chain order} $chains_after {
  puts $stream [format "%-6s %-8s %-40s %s" $chain [llength $order] [lindex $order 0] [lindex $order end]]
}
close $stream

set stream [open $reports/spares_used.txt w]
foreach name [dict keys $taken] {
  puts $stream $name
}
close $stream

set stream [open $reports/metal_registers.tsv w]
puts $stream "# RTL register and the spare flop that holds it, from [file tail $edit_file]"
dict for {register name} $registers {
  puts $stream "$register\t$name"
}
close $stream

# ------------------------------------------------------------------------------
# ECO report
# ------------------------------------------------------------------------------

set stream [open $reports/metal_eco.rpt w]
puts $stream "edit list          $edit_file"
puts $stream "edits              [llength $edits] ([join [lmap kind {take net cut connect register} { string cat $kind " " [dict get $counts $kind] }] {, }])"
puts $stream ""

set by_use {}
dict for {name use} $taken {
  dict lappend by_use [join $use " "] $name
}
puts $stream "spares taken       [dict size $taken]"
puts $stream [format "  %-12s %-8s %6s" region kind count]
foreach key [lsort [dict keys $by_use]] {
  lassign $key region kind
  puts $stream [format "  %-12s %-8s %6d" $region $kind [llength [dict get $by_use $key]]]
}
foreach name [lsort [dict keys $taken]] {
  puts $stream "  $name"
}
puts $stream ""

puts $stream "nets created       [dict size $created]"
foreach name [dict keys $created] {
  puts $stream "  $name"
}
puts $stream "nets emptied       [llength $emptied]"
foreach name $emptied {
  puts $stream "  $name"
}
puts $stream "nets left unloaded [llength $unloaded] (driven, no load left)"
foreach name $unloaded {
  puts $stream "  $name"
}
puts $stream ""

puts $stream "tie nets touched   [dict size $tie_changes] (loads before and after)"
dict for {name change} $tie_changes {
  puts $stream [format "  %-32s %4d -> %d" $name {*}$change]
}
puts $stream ""

set access 0
dict for {name use} $rerouted {
  if { $use ne "touched" } {
    incr access
  }
}
puts $stream "nets rerouted      [dict size $rerouted] ([expr { [dict size $rerouted] - $access }] touched by the edits, $access for pin access)"
dict for {name use} $rerouted {
  puts $stream [format "  %-40s %s" $name $use]
}
puts $stream "nets also rewired  [llength $also_changed] (by the detailed router, beside those above)"
foreach name $also_changed {
  puts $stream "  $name"
}
puts $stream "router violations  $violations"
puts $stream "router runs        $tries"
puts $stream "instances          [dict size $cells_after], none added, removed, moved, resized or turned"
puts $stream ""

puts $stream "scan chains        length before and after"
dict for {chain order} $chains_after {
  set before [llength [dict get $chains_before $chain]]
  set mark [expr { [llength $order] != $before ? "  changed" : "" }]
  puts $stream [format "  %-4s %6d -> %d%s" $chain $before [llength $order] $mark]
}
puts $stream ""

puts $stream [format "design setup slow  %.1f ps" $design_setup]
puts $stream [format "design hold fast   %.1f ps" $design_hold]
puts $stream "negative slacks    $negative through the edited nets (metal_paths.rpt)"
close $stream

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 952 "metal ECO done: [dict size $taken] spares taken, [dict size $rerouted] nets rerouted"
