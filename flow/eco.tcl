# ==============================================================================
# eco.tcl -- setup and hold repair on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] repair.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------

set spef $::env(RESULTS_DIR)/6_0_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}

# The tree builder takes SLVT for most clock gates, for their drive alone:
# every enable keeps over 100 ps of setup at SS as LVT (run R31). The gates
# go back to LVT before the constraints are read, so that the port budgets
# count from the tree as it stays.
source [file join [file dirname [info script]] clock_gate_vt.tcl]

# Port budgets against the registers' mean arrival on the routed tree
set ::clock_tree_built 1
read_sdc $::env(LPD_SDC_FILE)

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
# The router's own hold options come from tools/pnr.mk (PNR_ECO_HOLD_ARGS):
# ends that meet the margin get no more padding there. Release 2.0's ECO
# added 1,473 buffers for 8 ends under the margin.
lpd_repair_hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  {*}$::env(PNR_ECO_HOLD_ARGS)

# Only new and resized cells move in legalization
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name] } {
    continue
  }
  if { [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Every net on a new, resized or moved cell is routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 980 "ECO routes [dict size $touched] nets again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

set file [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if { $violations > 0 } {
  utl::error FLW 981 "$violations router violations after the ECO"
}

# ------------------------------------------------------------------------------
# Fill and database
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
