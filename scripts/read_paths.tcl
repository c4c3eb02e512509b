# ==============================================================================
# read_paths.tcl -- setup slack of the lookup's read data, for the run records
# ==============================================================================

# Reports, at the slow corner of the func mode, the worst setup slack from
# each lane's macros to its L3 word registers (read), from each lane's words
# to the L4 response registers (pick) and from those to the response pins.
# It is a report for the run records, not a check: the sign-off command
# judges timing.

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

set def       [setting PATHS_DEF]
set spef      [setting PATHS_SPEF]
set sdc       [setting PATHS_SDC]
set libraries [setting SLOW_LIB_FILES]
set lefs      [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]]
foreach file [concat $lefs $libraries $def $spef $sdc] {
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
read_spef $spef
# The layout has its tree, so the constraints propagate the clock.
set ::clock_tree_built 1
read_sdc $sdc

proc worst { label args } {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    stop "no path for $label"
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "%-22s %8.1f" $label $slack]
}

puts "read data paths of $def, func mode, slow corner, setup slack in ps"
foreach lane {0 1 2 3} {
  set macros [get_cells -quiet "u_store.g_bank*.g_lane\\\[$lane\\\].u_sram.u_macro"]
  set words  [get_cells -quiet "u_lookup.g_lane\\\[$lane\\\].word*"]
  if { [llength $macros] != 4 || [llength $words] != 64 } {
    stop "lane $lane: [llength $macros] macros and [llength $words] word registers, not 4 and 64"
  }
  worst "read, lane $lane" -from $macros -to $words
}
set responses [get_cells -quiet "u_lookup.response_*"]
if { [llength $responses] == 0 } {
  stop "no response registers"
}
foreach lane {0 1 2 3} {
  worst "pick, lane $lane" -from [get_cells "u_lookup.g_lane\\\[$lane\\\].word*"] -to $responses
}
worst "response to the pins" -from $responses -to [get_ports response_*]
worst "all paths"
