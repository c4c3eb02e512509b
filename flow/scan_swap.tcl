# ==============================================================================
# scan_swap.tcl -- replace every flop by its scan twin
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_net [[$block findBTerm scan_enable] getNet]
if { $enable_net == "NULL" } {
  utl::error FLW 910 "Port scan_enable drives no net"
}

# ------------------------------------------------------------------------------
# Swap DFFHQN for SDFH
# ------------------------------------------------------------------------------

# SDFH keeps the drive and the QN output of DFFHQN. A new instance is built
# under the old name because the two masters have different pin sets.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> suffix] } {
    continue
  }
  set twin [$db findMaster SDFH$suffix]
  if { $twin == "NULL" } {
    utl::error FLW 911 "No scan twin SDFH$suffix for [$inst getName]"
  }

  set name     [$inst getName]
  set d_net    [[$inst findITerm D] getNet]
  set clk_net  [[$inst findITerm CLK] getNet]
  set qn_net   [[$inst findITerm QN] getNet]
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} [list D $d_net CLK $clk_net QN $qn_net SE $enable_net] {
    if { $net != "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }

  # SI holds the flop's own QN until the chains are stitched after global placement
  if { $qn_net == "NULL" } {
    set qn_net [odb::dbNet_create $block "${name}_qn"]
    [$scan findITerm QN] connect $qn_net
  }
  [$scan findITerm SI] connect $qn_net
  $scan setDoNotTouch $dont_touch
  incr swapped
}

# ------------------------------------------------------------------------------
# Any other flop is an error
# ------------------------------------------------------------------------------

set leftover {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^(DFF|SDF|DHL|DLL)} $name] && ![string match SDFH* $name] } {
    lappend leftover "[$inst getName] ($name)"
  }
}
if { [llength $leftover] > 0 } {
  utl::error FLW 912 "[llength $leftover] flops have no scan twin: [lrange $leftover 0 9]"
}

utl::info FLW 913 "Swapped $swapped flops to scan flops, SE on [$enable_net getName]"
