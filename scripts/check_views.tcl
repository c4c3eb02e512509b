# ==============================================================================
# check_views.tcl -- read-back check of the hand-off views
# ==============================================================================

# Outline and pin count of the frozen floorplan
set die_width   149.472
set die_height  222.480
set signal_pins 712

# Clock and scan_enable value of each mode (ps), 1.25 GHz grade
set mode_clock  {func {core_clk 800 0} shift {scan_clk 10000 1}}
set corners     {slow typical fast}

set failures 0
set part     views
proc fail { message } {
  global failures
  puts "FAIL  $message"
  incr failures
}
proc pass { message } {
  puts "ok    $message"
}
proc stop { message } {
  fail $message
  finish
}
proc finish {} {
  global failures part
  if { $failures > 0 } {
    puts "FAIL  $part: $failures view checks failed"
    exit 1
  }
  puts "PASS  $part"
  exit 0
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
  return $::env($name)
}

set part   [setting CHECK_PART]
set views  [setting CHECK_VIEWS_DIR]
set work   [setting CHECK_WORK]
set top    [setting DESIGN_NAME]
set python [expr { [info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3" }]
file mkdir $work

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

set view_files [list $top.odb $top.def $top.gds $top.lef $top.v $top.spef \
  ${top}_slow.lib ${top}_typical.lib ${top}_fast.lib ${top}_func.sdc ${top}_shift.sdc \
  ${top}_scan.def memory_list.mk]

# Path of a view, or empty after a failure when it is missing or empty
proc view { name } {
  global views
  set path [file join $views $name]
  if { ![file exists $path] } {
    fail "missing view $name in $views"
    return ""
  }
  if { ![file isfile $path] || ![file readable $path] || [file size $path] == 0 } {
    fail "unreadable view $name: not a readable file with content"
    return ""
  }
  return $path
}

proc read_text { path } {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return $text
}

# Signal pins of a LEF macro as {name direction}, read from the text, so that
# a design of the same name can be linked in the same session.
proc lef_pins { path macro } {
  set pins {}
  set inside 0
  set pin ""
  foreach line [split [read_text $path] "\n"] {
    set line [string trim $line]
    if { [regexp "^MACRO\\s+$macro\$" $line] } {
      set inside 1
    } elseif { !$inside } {
      continue
    } elseif { [regexp "^END\\s+$macro\$" $line] } {
      break
    } elseif { [regexp {^PIN\s+(\S+)$} $line -> pin] } {
      set direction ""
      set use SIGNAL
    } elseif { $pin ne "" && [regexp {^DIRECTION\s+(\w+)} $line -> direction] } {
    } elseif { $pin ne "" && [regexp {^USE\s+(\w+)} $line -> use] } {
    } elseif { $pin ne "" && $line eq "END $pin" } {
      if { $use ni {POWER GROUND} } {
        lappend pins [list $pin [string tolower $direction]]
      }
      set pin ""
    }
  }
  return [lsort -index 0 $pins]
}

proc compare_pins { what expected found } {
  set missing {}
  set extra {}
  set turned {}
  set expected_map [dict create {*}[concat {*}$expected]]
  set found_map [dict create {*}[concat {*}$found]]
  dict for {name direction} $expected_map {
    if { ![dict exists $found_map $name] } {
      lappend missing $name
    } elseif { [dict get $found_map $name] ne $direction } {
      lappend turned "$name ($direction, [dict get $found_map $name])"
    }
  }
  dict for {name direction} $found_map {
    if { ![dict exists $expected_map $name] } {
      lappend extra $name
    }
  }
  if { [llength $missing] + [llength $extra] + [llength $turned] == 0 } {
    pass "$what: [dict size $found_map] pins, same names and directions"
    return
  }
  if { [llength $missing] > 0 } {
    fail "$what: [llength $missing] pins missing, such as [lrange $missing 0 4]"
  }
  if { [llength $extra] > 0 } {
    fail "$what: [llength $extra] pins extra, such as [lrange $extra 0 4]"
  }
  if { [llength $turned] > 0 } {
    fail "$what: [llength $turned] pins of another direction, such as [lrange $turned 0 2]"
  }
}

proc read_cell_libraries { libraries } {
  foreach library $libraries {
    if { [catch { read_liberty $library } message] } {
      stop "cannot read $library: $message"
    }
  }
}

proc read_cell_lefs {} {
  foreach lef [concat [setting TECH_LEF] [setting SC_LEF] $::env(ADDITIONAL_LEFS)] {
    if { [catch { read_lef $lef } message] } {
      stop "cannot read $lef: $message"
    }
  }
}

# Flat netlist on the slow cells
proc link_netlist { netlist } {
  global top
  read_cell_lefs
  read_cell_libraries [setting SLOW_LIB_FILES]
  if { ![quiet_run [file tail $netlist] [list read_verilog $netlist]] || ![quiet_run [file tail $netlist] [list link_design $top]] } {
    finish
  }
}

# Runs a tool command and fails on its error or on any warning, with the
# tool's own message
proc quiet_run { what command } {
  set captured ""
  if { [catch { tee -variable captured -quiet $command } message] } {
    set errors [regexp -all -inline -line {^(?:\[(?:ERROR|WARNING) |error:)[^\n]*} $captured]
    if { [llength $errors] == 0 } {
      set errors [list $message]
    }
    fail "unreadable view $what: [join [lrange $errors 0 2] { / }]"
    return 0
  }
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\n]*} $captured]
  if { [llength $warnings] > 0 } {
    fail "$what: [lindex $warnings 0] (warnings in all: [llength $warnings])"
    return 0
  }
  return 1
}

# Verilog top that instantiates the abstract once, with each bus of its pins
# as one port
proc write_wrapper { path pins } {
  global top
  set buses [dict create]
  foreach pin $pins {
    lassign $pin name direction
    if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
      set width [expr { max($bit + 1, [dict exists $buses $bus] ? [lindex [dict get $buses $bus] 1] : 0) }]
      dict set buses $bus [list $direction $width]
    } else {
      dict set buses $name [list $direction 0]
    }
  }
  set stream [open $path w]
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
}


# ------------------------------------------------------------------------------
# Abstract, timing models, GDS and memory list
# ------------------------------------------------------------------------------

if { $part eq "abstract" } {
  set present 0
  foreach name $view_files {
    set path($name) [view $name]
    if { $path($name) ne "" } {
      incr present
    }
  }
  if { $present == [llength $view_files] } {
    pass "all $present views present in $views"
  }

  # Abstract
  set lef $path($top.lef)
  set master NULL
  if { $lef ne "" } {
    read_lef [setting TECH_LEF]
    if { [quiet_run $top.lef [list read_lef $lef]] } {
      set master [[ord::get_db] findMaster $top]
      if { $master eq "NULL" } {
        fail "$top.lef has no macro $top"
      }
    }
  }
  set lef_pins {}
  if { $master ne "NULL" } {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width  [expr { [$master getWidth] / double($dbu) }]
    set height [expr { [$master getHeight] / double($dbu) }]
    if { abs($width - $die_width) > 1e-3 || abs($height - $die_height) > 1e-3 } {
      fail "abstract outline $width x $height, not $die_width x $die_height"
    } else {
      pass "abstract outline $width x $height"
    }
    set supplies {}
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {POWER GROUND} } {
        lappend supplies "[$mterm getName]:[$mterm getSigType]"
      } else {
        lappend lef_pins [list [$mterm getName] [string tolower [$mterm getIoType]]]
      }
    }
    if { [llength $lef_pins] != $signal_pins } {
      fail "[llength $lef_pins] signal pins in the abstract, not $signal_pins"
    } else {
      pass "[llength $lef_pins] signal pins in the abstract"
    }
    if { [lsort $supplies] ne {VDD:POWER VSS:GROUND} } {
      fail "supply pins '$supplies', not VDD and VSS"
    } else {
      pass "supply pins $supplies"
    }
  }

  # Timing models, each under its own corner
  define_corners {*}$corners
  set models {}
  foreach corner $corners {
    set model $path(${top}_$corner.lib)
    if { $model eq "" } {
      continue
    }
    if { ![quiet_run ${top}_$corner.lib [list read_liberty -corner $corner $model]] } {
      continue
    }
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    if { [llength $cell] != 1 } {
      fail "${top}_$corner.lib has no cell $top in library ${top}_$corner"
      continue
    }
    # The pins of a bus are listed with the bus itself, which is left out.
    set model_pins {}
    set names [lmap port [get_lib_pins -quiet ${top}_$corner/$top/*] { get_name $port }]
    foreach port [get_lib_pins -quiet ${top}_$corner/$top/*] {
      set name [get_name $port]
      if { [lsearch -glob $names "$name\\\[*"] < 0 } {
        lappend model_pins [list $name [get_property $port direction]]
      }
    }
    set clocks [llength [get_lib_pins -quiet -filter "is_clock == 1" ${top}_$corner/$top/*]]
    if { $clocks != 1 } {
      fail "${top}_$corner.lib has $clocks clock pins, not 1"
    }
    if { $lef_pins ne {} } {
      compare_pins "${top}_$corner.lib against $top.lef" $lef_pins [lsort -index 0 $model_pins]
    }
    lappend models $corner
  }

  # Abstract linked with the models
  if { $master ne "NULL" && [llength $models] == [llength $corners] } {
    set wrapper [file join $work ${top}_wrapper.v]
    write_wrapper $wrapper $lef_pins
    if { [quiet_run "abstract and models linked in [file tail $wrapper]" \
            [list eval read_verilog $wrapper \; link_design ${top}_wrapper]] } {
      # The models carry the clock tree's latency, which only a propagated
      # clock adds to their arcs.
      create_clock -name core_clk -period [lindex [dict get $mode_clock func] 1] [get_ports clk]
      set_propagated_clock [get_clocks core_clk]
      set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
      set_output_delay 0 -clock core_clk [all_outputs]
      set_load 4 [all_outputs]
      set delays {}
      foreach corner $corners {
        # Both ports are timed against a zero delay outside, so each arc is
        # the period less the slack. A path found is read before the next
        # search, which frees it.
        set period [lindex [dict get $mode_clock func] 1]
        set output [find_timing_paths -to [get_ports response_valid] -path_delay max -scenes $corner]
        if { [llength $output] != 1 } {
          fail "$corner model has no arc from clk to response_valid"
          continue
        }
        set clock_to_output [expr { $period - [get_property $output slack] }]
        set input [find_timing_paths -from [get_ports fill_valid] -path_delay max -scenes $corner]
        if { [llength $input] != 1 } {
          fail "$corner model has no arc from fill_valid to clk"
          continue
        }
        set setup [expr { $period - [get_property $input slack] }]
        pass [format "%-8s clk to response_valid %6.1f ps, fill_valid setup %6.1f ps" $corner $clock_to_output $setup]
        dict set delays $corner $clock_to_output
      }

      # A fast model no quicker than the slow one was written with the wrong
      # corner loaded.
      if { [dict size $delays] == 3 } {
        lassign [lmap corner $corners { dict get $delays $corner }] slow typical fast
        if { !($fast < $typical && $typical < $slow) } {
          fail "clock to output does not fall from slow to typical to fast: $slow, $typical, $fast ps"
        } else {
          pass "clock to output falls from slow to typical to fast"
        }
      }
    }
  }

  # GDS
  if { $path($top.gds) ne "" } {
    set program {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print("TOP %s %.4f %.4f %.4f %.4f" % (cell.name, box.left, box.bottom, box.right, box.top))
}
    if { [catch { exec $python -c $program $path($top.gds) 2>@1 } output] } {
      fail "unreadable view $top.gds: [lindex [split $output \n] end-1]"
    } else {
      set tops [regexp -all -inline -line {^TOP .*$} $output]
      if { [llength $tops] != 1 || ![regexp "^TOP $top (\\S+) (\\S+) (\\S+) (\\S+)\$" [lindex $tops 0] -> left bottom right upper] } {
        fail "$top.gds has top cells '$tops', not $top alone"
      } elseif { abs($left) > 1e-3 || abs($bottom) > 1e-3 || abs($right - $die_width) > 1e-3 \
                 || abs($upper - $die_height) > 1e-3 } {
        fail "$top.gds spans ($left $bottom) to ($right $upper), not the die"
      } else {
        pass "$top.gds has top cell $top over the die"
      }
    }
  }

  # Withdrawn shape in every view that can name it
  set named {}
  foreach name [list $top.gds $top.def $top.v $top.lef memory_list.mk] {
    if { $path($name) ne "" } {
      lappend named $path($name)
    }
  }
  if { [llength $named] > 0 } {
    if { [catch { exec tclsh [file join [file dirname [info script]] check_withdrawn.tcl] {*}$named } output] } {
      foreach line [split $output \n] {
        if { [regexp {^(FOUND|ERROR)} $line] } {
          fail "withdrawn shape: $line"
        }
      }
      fail "withdrawn-shape check failed on [llength $named] views"
    } else {
      pass [lindex [split $output \n] end]
    }
  }

  # Memory list
  if { $path(memory_list.mk) ne "" } {
    set committed [setting CHECK_MEMORY_LIST]
    if { [read_text $path(memory_list.mk)] ne [read_text $committed] } {
      fail "memory_list.mk differs from [file tail $committed], which the layout was built with"
    } elseif { ![regexp -line {^MEMORY_USED\s*:=\s*fakeram_256x64\s*$} [read_text $committed]] } {
      fail "memory_list.mk does not name fakeram_256x64 as the shape in use"
    } else {
      pass "memory_list.mk equals the committed list"
    }
  }
  finish
}

# ------------------------------------------------------------------------------
# Netlist against the abstract
# ------------------------------------------------------------------------------

if { $part eq "netlist" } {
  set netlist [view $top.v]
  set lef [view $top.lef]
  if { $netlist eq "" || $lef eq "" } {
    finish
  }
  set lef_pins [lef_pins $lef $top]
  if { [llength $lef_pins] == 0 } {
    stop "unreadable view $top.lef: no signal pins in macro $top"
  }
  link_netlist $netlist
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      lappend ports [list [$bterm getName] [string tolower [$bterm getIoType]]]
    }
  }
  compare_pins "$top.v ports against $top.lef" $lef_pins [lsort -index 0 $ports]
  finish
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

if { [dict exists $mode_clock $part] } {
  set sdc [view ${top}_$part.sdc]
  set netlist [view $top.v]
  if { $sdc eq "" || $netlist eq "" } {
    finish
  }
  lassign [dict get $mode_clock $part] clock period enable
  set text [read_text $sdc]
  foreach line [split $text "\n"] {
    if { [regexp {^\s*source\M} $line] || [regexp {(^|\s)/\w} $line] } {
      fail "${top}_$part.sdc is not self-contained: $line"
    }
  }
  if { ![regexp -line "^set_case_analysis $enable \\\[get_ports \\{?scan_enable\\}?\\\]\$" $text] } {
    fail "${top}_$part.sdc does not hold scan_enable at $enable"
  }

  link_netlist $netlist
  if { [quiet_run ${top}_$part.sdc [list read_sdc $sdc]] } {
    pass "${top}_$part.sdc read without a warning"
  }
  set found [get_clocks -quiet $clock]
  if { [llength $found] != 1 } {
    fail "${top}_$part.sdc defines no clock $clock"
  } elseif { abs([get_property $found period] - $period) > 0.01 } {
    fail "$clock has a period of [get_property $found period] ps, not $period"
  } else {
    pass "$clock at $period ps"
  }
  set paths [find_timing_paths -path_delay max -group_path_count 1]
  if { [llength $paths] == 0 } {
    fail "${top}_$part.sdc constrains no path"
  } else {
    pass "worst setup path of mode $part ends at [get_full_name [get_property [lindex $paths 0] endpoint]]"
  }
  finish
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chains of a scan DEF as {name {partition start stop {{flop in out} ...}}},
# with every escape taken out of the names. The section is read word by
# word, since the regular expressions of Tcl take minutes on chains this long.
proc scan_chains { path } {
  set text [read_text $path]
  set first [string first "\nSCANCHAINS " $text]
  set last [string first "\nEND SCANCHAINS" $text]
  if { $first < 0 || $last < $first } {
    error "no SCANCHAINS section"
  }
  set text [string range $text $first [expr { $last + 15 }]]
  regsub -all -line {#.*$} $text "" text
  set words [regexp -all -inline {\S+} $text]
  set at [lsearch -exact $words SCANCHAINS]
  if { $at < 0 || [lindex $words $at+2] ne ";" || ![string is integer -strict [lindex $words $at+1]] } {
    error "no SCANCHAINS section"
  }
  set count [lindex $words $at+1]
  set at [expr { $at + 3 }]
  set chains {}
  while { [lindex $words $at] eq "-" } {
    set name [lindex $words $at+1]
    incr at 2
    set partition ""
    set start ""
    set stop ""
    set flops {}
    while { [lindex $words $at] eq "+" } {
      set keyword [lindex $words $at+1]
      incr at 2
      switch $keyword {
        PARTITION {
          set partition [lindex $words $at]
          incr at
        }
        START - STOP {
          set ends [lrange $words $at $at+1]
          incr at 2
          if { [lindex $words $at] ni {+ ;} } {
            error "chain $name: unparsed $keyword"
          }
          set [string tolower $keyword] [string map {\\ ""} $ends]
        }
        ORDERED {
          while { [lindex $words $at] ni {+ ; ""} } {
            set flop [string map {\\ ""} [lindex $words $at]]
            set pins [lrange $words $at+1 $at+8]
            if { [lindex $pins 0] ne "(" || [lindex $pins 1] ne "IN" || [lindex $pins 3] ne ")" \
                 || [lindex $pins 4] ne "(" || [lindex $pins 5] ne "OUT" || [lindex $pins 7] ne ")" } {
              error "chain $name: unparsed flop $flop"
            }
            lappend flops [list $flop [lindex $pins 2] [lindex $pins 6]]
            incr at 9
          }
        }
        default {
          error "chain $name has an option $keyword that is not read"
        }
      }
    }
    if { [lindex $words $at] ne ";" } {
      error "chain $name does not end with a semicolon"
    }
    incr at
    lappend chains $name [list $partition $start $stop $flops]
  }
  if { [lrange $words $at $at+1] ne {END SCANCHAINS} } {
    error "SCANCHAINS section does not end after [dict size $chains] chains"
  }
  if { [dict size $chains] != $count } {
    error "SCANCHAINS $count but [dict size $chains] chains"
  }
  return $chains
}

if { $part eq "scan" } {
  set scan_def [view ${top}_scan.def]
  set def [view $top.def]
  set netlist [view $top.v]
  if { $scan_def eq "" || $def eq "" || $netlist eq "" } {
    finish
  }
  if { [catch { scan_chains $scan_def } written] } {
    stop "unreadable view ${top}_scan.def: $written"
  }

  # The database's reader stops on a chain without a partition, with a
  # message that names neither the chain nor the cause.
  dict for {name chain} $written {
    if { [lindex $chain 0] eq "" } {
      stop "unreadable view ${top}_scan.def: $name has no PARTITION"
    }
  }

  # Scan DEF read on the routed layout by the database
  read_cell_lefs
  if { ![quiet_run $top.def [list read_def $def]] || ![quiet_run ${top}_scan.def [list read_def -incremental $scan_def]] } {
    finish
  }
  set block [ord::get_db_block]
  set loaded [llength [[$block getDft] getScanChains]]
  set roundtrip [file join $work scan_roundtrip.def]
  write_def $roundtrip
  if { [catch { scan_chains $roundtrip } read_back] } {
    stop "database wrote back no scan chains: $read_back"
  }
  if { $loaded != [dict size $written] || $read_back ne $written } {
    fail "database read $loaded chains from ${top}_scan.def and wrote back others"
  } else {
    pass "database read and wrote back [dict size $written] chains unchanged"
  }

  # Chains against the scan ports and scan flops of the layout
  set chains 0
  while { [$block findBTerm "scan_in\[$chains\]"] ne "NULL" } {
    incr chains
  }
  if { $chains != [dict size $written] } {
    fail "$chains scan_in ports, [dict size $written] chains"
  }
  # A spare flop is a chain member once a metal-only ECO has moved its SE
  # off the cluster's tie net.
  set scan_flops {}
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    if { [string match spare_* [$inst getName]] } {
      set se [[$inst findITerm SE] getNet]
      if { $se ne "NULL" && [regexp {^spare_[a-z0-9]+_\d+_lo_\d+$} [$se getName]] } {
        continue
      }
    }
    lappend scan_flops [string map {\\ ""} [$inst getName]]
  }
  set listed {}
  set index 0
  dict for {name chain} $written {
    lassign $chain partition start stop flops
    if { $name ne "chain_$index" || $start ne [list PIN "scan_in\[$index\]"] || $stop ne [list PIN "scan_out\[$index\]"] } {
      fail "$name runs from '$start' to '$stop', not from scan_in\[$index\] to scan_out\[$index\]"
    }
    foreach flop $flops {
      if { [lrange $flop 1 2] ne {SI QN} } {
        fail "$name: [lindex $flop 0] shifts through [lrange $flop 1 2], not SI and QN"
        break
      }
      lappend listed [lindex $flop 0]
    }
    incr index
  }
  if { [lsort $listed] ne [lsort $scan_flops] } {
    fail "${top}_scan.def lists [llength $listed] flops, [llength [lsort -unique $listed]] of them once, the layout has [llength $scan_flops] scan flops"
  } else {
    pass "every one of [llength $scan_flops] scan flops is on one chain"
  }

  # Order and inversion against the netlist, traced on its own
  set trace [file join $work scan_trace]
  set tracer [file join [file dirname [info script]] .. tests scan scan_chains.tcl]
  set arguments [list -netlist $netlist -out $trace -chains $chains]
  if { [info exists ::env(CHECK_SCAN_REPORT)] && $::env(CHECK_SCAN_REPORT) ne "" } {
    lappend arguments -report $::env(CHECK_SCAN_REPORT)
  }
  if { [catch { exec tclsh $tracer {*}$arguments } output] } {
    set reasons [lsearch -all -inline [split $output \n] "FAIL *"]
    fail "netlist trace of the chains failed: [join [lrange $reasons 0 2] { / }]"
    finish
  }
  array set traced {}
  array set out_parity {}
  foreach line [split [read_text [file join $trace scan_chains.txt]] "\n"] {
    if { [regexp {^\s+(\d+)\s+\d+\s+[01]\s+(\S+)$} $line -> chain flop] } {
      lappend traced($chain) $flop
    } elseif { [regexp {^\s+(\d+)\s+out\s+([01])\s} $line -> chain parity] } {
      set out_parity($chain) $parity
    }
  }
  set stated {}
  foreach line [split [read_text $scan_def] "\n"] {
    if { [regexp {^#\s+chain_(\d+)\s+(\d+)\s+(\d+)\s+(inverted|not inverted)$} $line -> chain count inverters sense] } {
      dict set stated $chain [expr { $sense eq "inverted" }]
    }
  }
  set index 0
  set matched 0
  dict for {name chain} $written {
    set order [lmap flop [lindex $chain 3] { lindex $flop 0 }]
    if { ![info exists traced($index)] || $traced($index) ne $order } {
      fail "$name differs from the chain traced in $top.v"
    } elseif { ![dict exists $stated $index] || [dict get $stated $index] != $out_parity($index) } {
      fail "$name: inversion stated in ${top}_scan.def differs from the netlist's ($out_parity($index))"
    } else {
      incr matched
    }
    incr index
  }
  if { $matched == [dict size $written] } {
    set inverting [llength [lsearch -all [dict values $stated] 1]]
    pass "order and inversion of $matched chains equal the netlist's, $inverting inverting"
  }
  finish
}

stop "unknown CHECK_PART '$part'"
