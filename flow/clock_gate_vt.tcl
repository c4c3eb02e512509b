# ==============================================================================
# clock_gate_vt.tcl -- clock gates back to LVT after the tree
# ==============================================================================

# The tree builder sizes the clock gates from every flavour that the flow
# loads and takes SLVT for most of them. Each gate is swapped to its LVT twin
# in place, which keeps the footprint, pins and tree. Source it before the
# constraints are read, so that the port budgets count from the final tree.

set clock_gate_db [ord::get_db]
set clock_gate_count 0

foreach clock_gate_inst [[ord::get_db_block] getInsts] {
  set clock_gate_name [[$clock_gate_inst getMaster] getName]
  if { ![regexp {^(ICG\w+_ASAP7_75t_)SL$} $clock_gate_name -> clock_gate_stem] } {
    continue
  }
  set clock_gate_twin [$clock_gate_db findMaster ${clock_gate_stem}L]
  if { $clock_gate_twin eq "NULL" } {
    utl::error FLW 958 "No LVT twin of $clock_gate_name for [$clock_gate_inst getName]"
  }
  $clock_gate_inst swapMaster $clock_gate_twin
  incr clock_gate_count
}

utl::info FLW 959 "Clock gates swapped to LVT: $clock_gate_count"
