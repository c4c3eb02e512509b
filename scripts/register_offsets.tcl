# ==============================================================================
# register_offsets.tcl -- register groups' clock against the port reference
# ==============================================================================
#
# One corner of a routed layout (the flow's libraries of that corner, the
# given SPEF and the synthesis constraints with the tree built). For each
# register group whose name matches OFFSETS_GROUPS, and for the macros' clock
# pins, the rising clock arrival at each clock pin less the registers' mean
# arrival, from which the port budgets count: least, mean and most, early
# and late. Groups are instance names with the bit index dropped.
#
# Environment: OFFSETS_ODB, OFFSETS_SPEF, OFFSETS_SDC, OFFSETS_GROUPS (a
# regular expression), OFFSETS_OUT. CORNERS names the one corner loaded.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(OFFSETS_ODB)
read_spef $::env(OFFSETS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(OFFSETS_SDC)

set block [ord::get_db_block]
set mean [expr { [mean_clock_arrival core_clk] * [sta::unit_scale time] * 1e12 }]
if { ![string is double -strict $mean] } {
  utl::error FLW 960 "No mean clock arrival"
}

proc rise_arrivals { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    utl::error FLW 961 "No rising clock arrival at [get_full_name $pin]"
  }
  set scale [expr { [sta::unit_scale time] * 1e12 }]
  return [list [expr { $early * $scale }] [expr { $late * $scale }]]
}

set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if { [$master isBlock] } {
    set group "macro clock pins"
    set pin_name clk
  } elseif { [regexp {^(SDF|DFF)} [$master getName]] && ![string match spare_* $name] } {
    if { ![regexp $::env(OFFSETS_GROUPS) $plain] } {
      continue
    }
    regsub {\$_.*$} $plain {} group
    regsub {\[[0-9]+\]$} $group {} group
    set pin_name CLK
  } else {
    continue
  }
  set pin ""
  foreach candidate [get_pins -of_objects [sta::find_instance $name]] {
    if { [get_property $candidate lib_pin_name] eq $pin_name } {
      set pin $candidate
    }
  }
  if { $pin eq "" } {
    utl::error FLW 962 "No clock pin $pin_name on $name"
  }
  dict lappend groups $group [rise_arrivals $pin]
}
if { [dict size $groups] < 2 } {
  utl::error FLW 963 "No register group matches $::env(OFFSETS_GROUPS)"
}

set out [open $::env(OFFSETS_OUT) w]
puts $out "# scripts/register_offsets.tcl, corner $::env(CORNERS), $::env(OFFSETS_ODB)"
puts $out [format "# registers' mean clock arrival %.1f ps; offsets from it in ps" $mean]
puts $out "# mid: halfway between the early and late arrival of each pin"
puts $out [format "%-40s %5s %7s %7s %7s %7s %7s" group pins early late mid_lo mid mid_hi]
proc average { values } {
  set sum 0.0
  foreach value $values { set sum [expr { $sum + $value }] }
  return [expr { $sum / [llength $values] }]
}
foreach group [lsort -dictionary [dict keys $groups]] {
  set pairs [dict get $groups $group]
  set early [lmap pair $pairs { expr { [lindex $pair 0] - $mean } }]
  set late [lmap pair $pairs { expr { [lindex $pair 1] - $mean } }]
  set mid [lmap pair $pairs { expr { ([lindex $pair 0] + [lindex $pair 1]) / 2.0 - $mean } }]
  puts $out [format "%-40s %5d %7.1f %7.1f %7.1f %7.1f %7.1f" $group [llength $pairs] \
    [average $early] [average $late] [tcl::mathfunc::min {*}$mid] [average $mid] [tcl::mathfunc::max {*}$mid]]
}
close $out
