# ==============================================================================
# synth.tcl -- gatesyn synthesis of lpd at the slow corner
# ==============================================================================

set out $env(SYNTH_DIR)
set top $env(TOP)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set_thread_count $env(SYNTH_THREADS)

# The first library sets the units, so the ASAP7 cells (ps, fF) go ahead of
# the macro views (ns, pF).
read_liberty {*}$env(SYNTH_LIBS)
set_dont_use $env(DONT_USE_CELLS)
read_lef {*}$env(SYNTH_LEFS)
flow_source $env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Register and cell rules
# ------------------------------------------------------------------------------

# Every RTL register keeps its flip-flop, name and polarity, so that the
# sign-off RTL check can pair the registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

set read_options {}
foreach folder $env(RTL_INCLUDES) { lappend read_options -include $folder }
foreach define $env(RTL_DEFINES) { lappend read_options -define $define }
read_rtl -top $top {*}$read_options {*}$env(RTL_FILES)
set_reset_inputs $env(RTL_RESET)

# The constraints source /opt/signoff/sdc.tcl, which lies outside the folders
# that gatesyn lets an SDC file read.
read_sdc -read_dir $env(SIGNOFF_DIR) $env(SDC_FILE)

# Instantiated clock gates and macros stay as written, also where an enable
# turns out constant.
set fixed {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && ([get_property $cell is_macro] || [string match ICG* [get_name $master]])} {
        lappend fixed $cell
    }
}
if {![llength $fixed]} { error "no clock gate or macro instance found in $top" }
set_dont_touch $fixed
set fixed_count [llength $fixed]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $out/stages

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt

# Cell classes
set classes {flops clock_gates macros buffers inverters ties other}
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
}
set flops {}
foreach cell [all_registers -cells -edge_triggered] { dict set flops [get_full_name $cell] 1 }
set flavours {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        set class macros
    } elseif {[string match ICG* $master]} {
        set class clock_gates
    } elseif {[dict exists $flops [get_full_name $cell]]} {
        set class flops
    } elseif {[get_property $cell is_buffer]} {
        set class buffers
    } elseif {[get_property $cell is_inverter]} {
        set class inverters
    } elseif {[string match TIE* $master]} {
        set class ties
    } else {
        set class other
    }
    incr count($class)
    set area($class) [expr {$area($class) + [get_property $cell area]}]
    if {$class ne "macros" && [regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
        dict incr flavours $flavour
    }
}
if {$count(macros) + $count(clock_gates) != $fixed_count} {
    error "synthesis kept [expr {$count(macros) + $count(clock_gates)}] of $fixed_count clock gates and macros"
}

set total 0
set total_area 0.0
foreach class $classes {
    incr total $count($class)
    set total_area [expr {$total_area + $area($class)}]
}
set logic [expr {$total - $count(buffers) - $count(ties)}]
set cell_area [expr {$total_area - $area(macros)}]

set report [open $out/cells.rpt w]
puts $report [format "%-28s %10s %14s" class cells area_um2]
foreach class $classes {
    puts $report [format "%-28s %10d %14.2f" $class $count($class) $area($class)]
}
puts $report [format "%-28s %10d %14.2f" total $total $total_area]
puts $report ""
puts $report [format "%-28s %10d" "logic (no buffers, ties)" $logic]
set standard_cells [expr {$total - $count(macros)}]
puts $report [format "%-28s %10d %14.2f" "standard cells" $standard_cells $cell_area]
puts $report [format "%-28s %10d %14.2f" "macros" $count(macros) $area(macros)]
puts $report ""
dict for {flavour number} $flavours {
    puts $report [format "%-28s %10d %13.1f%%" "flavour $flavour" $number [expr {100.0 * $number / $standard_cells}]]
}
puts $report ""
puts $report [format "%-28s %10.1f" "ideal clock WNS (ps)" [worst_slack -max]]
puts $report [format "%-28s %10.1f" "ideal clock TNS (ps)" [total_negative_slack -max]]
close $report

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Written last, so that a run that stops early leaves no newer netlist.
write_register_record $out/$top.registers.tsv
write_netlist $out/$top.v
