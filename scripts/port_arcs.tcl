# ==============================================================================
# port_arcs.tcl -- slow timing model against the flat layout's port timing
# ==============================================================================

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

proc need_files { files } {
  foreach file $files {
    if { ![file readable $file] || [file size $file] == 0 } {
      stop "cannot read $file"
    }
  }
}

proc read_text { path } {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return $text
}

set step  [setting PORT_ARCS_STEP]
set views [setting PORT_ARCS_VIEWS]
set work  [setting PORT_ARCS_WORK]
set top   [setting DESIGN_NAME]
file mkdir $work

# Interfaces by port name, and the arcs compared for each
set interfaces {fill fill_* lookup lookup_* response response_* scan scan_* reset rst_n}
set arcs {
  setup      {Input setup}
  hold       {Input hold}
  output_max {Longest clock to output}
  output_min {Shortest clock to output}
}

# ------------------------------------------------------------------------------
# Port timing of the model or the layout
# ------------------------------------------------------------------------------

if { $step in {model layout} } {
  set sdc [file join $views ${top}_func.sdc]
  set libraries [setting SLOW_LIB_FILES]

  if { $step eq "model" } {
    set lef   [file join $views $top.lef]
    set model [file join $views ${top}_slow.lib]
    need_files [concat $sdc $lef $model $libraries]
    read_lef [setting TECH_LEF]
    read_lef $lef
    foreach library [concat $model $libraries] {
      read_liberty $library
    }

    # A top with the block alone, each bus of the abstract one port
    set buses [dict create]
    foreach mterm [[[ord::get_db] findMaster $top] getMTerms] {
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      set name [$mterm getName]
      set direction [string tolower [$mterm getIoType]]
      if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
        set width [expr { [dict exists $buses $bus] ? max($bit + 1, [lindex [dict get $buses $bus] 1]) : $bit + 1 }]
        dict set buses $bus [list $direction $width]
      } else {
        dict set buses $name [list $direction 0]
      }
    }
    set wrapper [file join $work ${top}_wrapper.v]
    set stream [open $wrapper w]
    puts $stream "module ${top}_wrapper ([join [dict keys $buses] {, }]);"
    dict for {bus shape} $buses {
      lassign $shape direction width
      if { $width > 0 } {
        puts $stream "  $direction \[[expr { $width - 1 }]:0\] $bus;"
      } else {
        puts $stream "  $direction $bus;"
      }
    }
    set connections [lmap bus [dict keys $buses] { format "    .%s(%s)" $bus $bus }]
    puts $stream "  $top u_$top (\n[join $connections ",\n"]\n  );"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design ${top}_wrapper
  } else {
    set def  [file join $views $top.def]
    set spef [file join $views $top.spef]
    set lefs [concat [setting TECH_LEF] [setting SC_LEF] $::env(ADDITIONAL_LEFS)]
    need_files [concat $sdc $def $spef $lefs $libraries]
    foreach lef $lefs {
      read_lef $lef
    }
    foreach library $libraries {
      read_liberty $library
    }
    read_def $def
    read_spef $spef
  }

  # Constraints of mode func with every port delay at zero and no
  # uncertainty. The derates scale cell and net delays, so they reach the
  # model's clock-to-output arcs and not its setup and hold checks.
  set kept {create_clock set_propagated_clock set_driving_cell set_load set_case_analysis set_timing_derate}
  set constraints [file join $work port_arcs_$step.sdc]
  set stream [open $constraints w]
  foreach line [split [read_text $sdc] "\n"] {
    if { [lindex [split $line] 0] in $kept } {
      puts $stream $line
    }
  }
  close $stream
  read_sdc $constraints
  set clock [lindex [all_clocks] 0]
  if { [llength [all_clocks]] != 1 || [get_name $clock] ne "core_clk" } {
    stop "mode func has clocks '[get_name [all_clocks]]', not core_clk alone"
  }
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock [delete_from_list [all_inputs] [get_ports clk]]
  set_output_delay 0 -clock $clock [all_outputs]

  # Worst path of a group of ports, as {value port}. Port delays are zero,
  # so setup is the period less the slack, hold the negated slack, and clock
  # to output the arrival at the port.
  proc worst { arc ports } {
    global period
    set inputs  [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    set inputs  [delete_from_list $inputs [get_ports clk]]
    if { [llength [expr { [string match output* $arc] ? $outputs : $inputs }]] == 0 } {
      return {}
    }
    switch $arc {
      setup      { set paths [find_timing_paths -from $inputs -path_delay max -group_path_count 1 -sort_by_slack] }
      hold       { set paths [find_timing_paths -from $inputs -path_delay min -group_path_count 1 -sort_by_slack] }
      output_max { set paths [find_timing_paths -to $outputs -path_delay max -group_path_count 1 -sort_by_slack] }
      output_min { set paths [find_timing_paths -to $outputs -path_delay min -group_path_count 1 -sort_by_slack] }
    }
    if { [llength $paths] == 0 } {
      return {}
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    switch $arc {
      setup      { return [list [expr { $period - $slack }] [get_full_name [get_property $path startpoint]]] }
      hold       { return [list [expr { -$slack }] [get_full_name [get_property $path startpoint]]] }
      default {
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        return [list $arrival [get_full_name [get_property $path endpoint]]]
      }
    }
  }

  set results {}
  dict for {interface ports} $interfaces {
    foreach arc [dict keys $arcs] {
      set found [worst $arc $ports]
      dict set results $interface $arc $found
      if { $found ne {} } {
        puts [format "%-8s %-10s %8.1f ps  %s" $interface $arc {*}$found]
      }
    }
  }
  set stream [open [file join $work port_arcs_$step.txt] w]
  puts $stream $results
  close $stream
  exit 0
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

if { $step ne "table" } {
  stop "unknown PORT_ARCS_STEP '$step'"
}
set document [setting PORT_ARCS_DOC]
set run      [setting PORT_ARCS_RUN]
foreach side {model layout} {
  set file [file join $work port_arcs_$side.txt]
  need_files $file
  set timing($side) [read_text $file]
}
set database [lindex [exec sha256sum [file join $views $top.def]] 0]

set rows {}
set largest {}
dict for {interface ports} $interfaces {
  dict for {arc label} $arcs {
    set model  [dict get $timing(model) $interface $arc]
    set layout [dict get $timing(layout) $interface $arc]
    if { $model eq {} && $layout eq {} } {
      continue
    }
    if { $model eq {} || $layout eq {} } {
      stop "$interface $arc is timed in the [expr { $model eq {} ? "layout" : "model" }] only"
    }
    set difference [expr { [lindex $model 0] - [lindex $layout 0] }]
    lappend rows [list $interface $label [format %.1f [lindex $model 0]] \
      [format %.1f [lindex $layout 0]] [format %+.1f $difference] [lindex $layout 1]]
    if { $largest eq {} || abs($difference) > abs([lindex $largest 0]) } {
      set largest [list $difference $interface $label [lindex $layout 1]]
    }
  }
}
if { [llength $rows] == 0 } {
  stop "no port arc was timed"
}

# Columns as wide as their longest entry
set header {Interface Arc {Model (ps)} {Layout (ps)} {Difference (ps)} {Worst port in the layout}}
set widths {}
foreach column [lsort -integer [lsearch -all $header *]] {
  set width 0
  foreach row [concat [list $header] $rows] {
    set width [expr { max($width, [string length [lindex $row $column]]) }]
  }
  lappend widths [expr { $column == 5 ? $width + 4 : $width }]
}
proc rule { widths } {
  return [join [lmap width $widths { string repeat = $width }] "  "]
}
proc line { widths row } {
  set cells {}
  foreach width $widths cell $row {
    lappend cells [format "%-${width}s" $cell]
  }
  return [string trimright [join $cells "  "]]
}

# Prose wrapped at 76 columns
proc paragraph { stream text } {
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if { $line ne "" && [string length "$line $word"] > 76 } {
      puts $stream $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  puts $stream $line
  puts $stream ""
}

lassign $largest difference interface arc port
set stream [open $document w]
puts $stream ".. Generated by scripts/port_arcs.tcl from the views of $run. Do not edit."
puts $stream ""
puts $stream "========================"
puts $stream "Phyllite-LPD port arcs"
puts $stream "========================"
puts $stream ""
paragraph $stream "The slow timing model of the hand-off views, ``${top}_slow.lib``, is\
  compared here with the flat timing of the routed block that it was written from. The\
  block is the routed database of $run, read as ``$top.def`` (sha256\
  [string range $database 0 15]) with its extracted ``$top.spef``."

puts $stream "1. Conditions"
puts $stream "============="
puts $stream ""
paragraph $stream "Both are timed at the slow corner in mode ``func``, with the clock\
  propagated and with the port drivers, loads, case analysis and derates of ``${top}_func.sdc``.\
  Every port delay is set to zero and the clock uncertainty is left out. The derates scale\
  cell and net delays, so they reach the model's clock-to-output arcs but not its setup and\
  hold checks, which were written with them already."
paragraph $stream "Setup and hold are the times that an input must be stable before and after the\
  clock edge at ``clk``. A negative setup time means that the data may arrive after that\
  edge, because the clock reaches the registers later than the data. Clock to output is\
  the delay from the edge at ``clk`` to an output port. The worst value is the largest,\
  except for the shortest clock to output, where it is the smallest."
paragraph $stream "The scan ports are timed in mode ``func`` too, with ``scan_enable`` held at 0.\
  The scan flop's checks on SI carry no condition, so ``scan_in`` keeps its arcs in this mode."

puts $stream "2. Comparison"
puts $stream "============="
puts $stream ""
paragraph $stream "The worst arc of each interface is listed below. The difference is the model's\
  value less the layout's."
puts $stream [rule $widths]
puts $stream [line $widths $header]
puts $stream [rule $widths]
foreach row $rows {
  set row [lreplace $row 5 5 "``[lindex $row 5]``"]
  puts $stream [line $widths $row]
}
puts $stream [rule $widths]
puts $stream ""
paragraph $stream [format "The largest difference is %+.1f ps, in the %s of the %s interface\
  (``%s`` in the layout)." $difference [string tolower $arc] $interface $port]
close $stream

puts [format "port arcs: %d rows in %s, largest difference %+.1f ps (%s %s)" [llength $rows] $document $difference $interface $arc]
exit 0
