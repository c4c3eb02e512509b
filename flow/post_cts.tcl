# ==============================================================================
# post_cts.tcl -- trunk rule, scan order, port budgets and repair
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] repair.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------

# The trunk is every net from the clock port down through the tree's
# buffers whose loads are all buffers. Nets that reach a register, gate or
# macro keep the default rule to leave their pin access alone.
set trunk {}
set pending [list [[$block findBTerm clk] getNet]]
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  set only_buffers 1
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [regexp {^(BUF|INV)} [$master getName]] } {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    } else {
      set only_buffers 0
    }
  }
  if { $only_buffers } {
    lappend trunk $net
  }
}
foreach net $trunk {
  assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
}
utl::info FLW 954 "Clock trunk rule on [llength $trunk] nets"

# ------------------------------------------------------------------------------
# Port budgets and repair
# ------------------------------------------------------------------------------

# Read with the tree built, the constraints count the port delays from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(LPD_SDC_FILE)
estimate_parasitics -placement

# Scan chains in clock leaf order, before hold repair sees their links
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# Clock leaves of the fill port registers sized to the mean arrival, before
# hold repair pads their inputs
source [file join [file dirname [info script]] port_leaves.tcl]
estimate_parasitics -placement

# Setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports and DEF
# ------------------------------------------------------------------------------

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/4_cts_worst_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/4_cts_worst_hold.rpt
report_stage 4_cts

write_def $::env(RESULTS_DIR)/4_cts.def
