# ==============================================================================
# path_classes.tcl -- worst setup paths of lpd by class, for the run records
# ==============================================================================

# Reports, at the slow corner of the func mode, for each class of paths (a
# pipeline step, a port group, the reset, the chain ends, clock gates and
# macro inputs): the worst setup slack, the endpoints under the margin, and
# for the worst path its start and end, gate levels and the share of its
# delay that lies in wires. A placed layout is timed with the placement's
# wire estimate and ideal clocks (PATHS_STAGE=placed), a routed one with its
# parasitics and the built tree (PATHS_STAGE=routed). It is a report, not a
# check: the sign-off command judges timing. A class that matches no path
# stops the script.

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

set stage     [setting PATHS_STAGE]
set def       [setting PATHS_DEF]
set sdc       [setting PATHS_SDC]
set out       [setting PATHS_REPORT]
set margin    [setting PATHS_MARGIN]
set libraries [setting SLOW_LIB_FILES]
set lefs      [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]]
if { $stage ni {placed routed} } {
  stop "PATHS_STAGE is $stage, not placed or routed"
}
set inputs [concat $lefs $libraries $def $sdc]
if { $stage eq "routed" } {
  set spef [setting PATHS_SPEF]
  lappend inputs $spef
}
foreach file $inputs {
  if { ![file readable $file] } {
    stop "cannot read $file"
  }
}

foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_def $def
if { $stage eq "routed" } {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
} else {
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

proc cells { pattern } {
  return [get_cells -quiet $pattern]
}
set macros    [cells u_store.g_bank*.u_sram.u_macro]
set gates     [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *u_icg*] -filter "direction == input"]
set gate_ena  {}
foreach pin $gates {
  if { [get_property $pin name] in {ENA SE} } {
    lappend gate_ena $pin
  }
}
set macro_inputs {}
foreach pin [get_pins -quiet -of_objects $macros -filter "direction == input"] {
  if { [get_property $pin name] ne "clk" } {
    lappend macro_inputs $pin
  }
}

# name, -from objects, -to objects (an empty list leaves that side open)
set classes [list \
  [list "fill pins to F0"          [get_ports fill_* -filter "direction == input"] [cells u_fill.*]] \
  [list "F0 to F1"                 [cells u_fill.*] [cells u_decode.g_f1*]] \
  [list "F1 to F2"                 [cells u_decode.g_f1*] [cells u_decode.g_f2*]] \
  [list "F2 to F3"                 [cells u_decode.g_f2*] [cells u_decode.g_f3*]] \
  [list "F3 to chains"             [cells u_decode.g_f3*] [cells u_chain.*]] \
  [list "start chains"             [cells u_chain.g_segment*] [cells u_chain.*]] \
  [list "chains to queue"          [cells u_chain.*] [cells u_queue.*]] \
  [list "queue"                    [cells u_queue.*] [cells u_queue.*]] \
  [list "queue to macros"          [cells u_queue.*] $macro_inputs] \
  [list "sweep to macros"          [cells u_store.*] $macro_inputs] \
  [list "lookup pins to L0"        [get_ports lookup_*] [cells u_lookup.*]] \
  [list "lookup to macros"         [cells u_lookup.*] $macro_inputs] \
  [list "read data"                $macros [cells u_lookup.g_lane*]] \
  [list "pick"                     [cells u_lookup.g_lane*] [cells u_lookup.response_*]] \
  [list "response to pins"         [cells u_lookup.response_*] [get_ports response_*]] \
  [list "fill outputs to pins"     {} [get_ports fill_* -filter "direction == output"]] \
  [list "rst_n to registers"       [get_ports rst_n] {}] \
  [list "chain ends to scan_out"   {} [get_ports scan_out*]] \
  [list "clock gate enables"       {} $gate_ena] \
  [list "all macro inputs"         {} $macro_inputs] \
  [list "all paths"                {} {}]]

# ------------------------------------------------------------------------------
# Worst path of a class
# ------------------------------------------------------------------------------

# Gate levels and delay split of one path: an arc from an input pin to an
# output pin of the same instance is a cell, every other step a wire.
proc split_path { path } {
  set cell_delay 0.0
  set wire_delay 0.0
  set levels 0
  set previous ""
  set previous_time 0.0
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    set time [get_property $point arrival]
    if { $previous ne "" } {
      set step [expr { $time - $previous_time }]
      set from_inst [get_name [get_cells -quiet -of_objects $previous]]
      set to_inst   [get_name [get_cells -quiet -of_objects $pin]]
      if { $from_inst ne "" && $from_inst eq $to_inst } {
        set cell_delay [expr { $cell_delay + $step }]
        incr levels
      } else {
        set wire_delay [expr { $wire_delay + $step }]
      }
    }
    set previous $pin
    set previous_time $time
  }
  return [list $levels $cell_delay $wire_delay]
}

proc short { object } {
  set name [get_full_name $object]
  if { [string length $name] > 44 } {
    set name "...[string range $name end-40 end]"
  }
  return $name
}

set report [open $out w]
puts $report "Setup paths by class: $def ($stage), func mode, slow corner, times in ps"
puts $report "Margin for the count of endpoints: $margin ps"
puts $report ""
puts $report [format "%-24s %8s %7s %6s %8s %8s %6s  %-44s %s" \
  class slack "<margin" levels cells wires wire% startpoint endpoint]
foreach class $classes {
  lassign $class name from to
  set args {}
  if { [llength $from] } { lappend args -from $from }
  if { [llength $to] } { lappend args -to $to }
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    stop "no path for class $name"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set under [llength [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin {*}$args]]
  lassign [split_path $path] levels cell_delay wire_delay
  set total [expr { $cell_delay + $wire_delay }]
  set share [expr { $total > 0 ? 100.0 * $wire_delay / $total : 0.0 }]
  puts $report [format "%-24s %8.1f %7d %6d %8.1f %8.1f %5.1f%%  %-44s %s" \
    $name $slack $under $levels $cell_delay $wire_delay $share \
    [short [get_property $path startpoint]] [short [get_property $path endpoint]]]
}
close $report
puts "path classes written to $out"
