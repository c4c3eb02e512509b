# ==============================================================================
# place_guide.tcl -- pick fence and queue choice padding
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Macro lanes and the array's south edge, halos included
# ------------------------------------------------------------------------------

set lane_lx {}
set lane_ux {}
set array_ly ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x64" } {
    continue
  }
  if { ![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane] } {
    utl::error FLW 990 "No lane in macro name [$inst getName]"
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  dict set lane_lx $lane [expr { [$box xMin] - [$halo xMin] }]
  dict set lane_ux $lane [expr { [$box xMax] + [$halo xMax] }]
  set bottom [expr { [$box yMin] - [$halo yMin] }]
  if { $array_ly eq "" || $bottom < $array_ly } {
    set array_ly $bottom
  }
}
if { [dict size $lane_lx] != 4 } {
  utl::error FLW 991 "Expected four macro lanes, found [dict size $lane_lx]"
}

# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

proc is_sequential { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]] }]
}

# Combinational cells behind the given input pins, up to registers and macros
proc fanin_cone { iterms } {
  set cone [dict create]
  set pending $iterms
  while { [llength $pending] > 0 } {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set inst [$driver getInst]
      if { [is_sequential $inst] || [dict exists $cone [$inst getName]] } {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend pending $input
        }
      }
    }
  }
  return $cone
}

# ------------------------------------------------------------------------------
# Pick fence
# ------------------------------------------------------------------------------

# The pick, its select registers and the L4 response registers are fenced in
# the strip under lanes 1 and 2, so that the words of lanes 0 and 1 reach it
# through the mouth of their channel rather than across the macros.
set pick [dict create]
set pick_inputs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^u_lookup\.(response_|l3_)} $name] } {
    dict set pick $name $inst
    if { [string match u_lookup.response_* $name] } {
      lappend pick_inputs [$inst findITerm D]
    }
  }
}
if { [llength $pick_inputs] == 0 } {
  utl::error FLW 992 "No response registers in u_lookup"
}
dict for {name inst} [fanin_cone $pick_inputs] {
  dict set pick $name $inst
}

# The placer keeps every other cell out of a fence, so it is sized for its
# members at half density and spans only the strip under the two middle lanes.
set density    0.5
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_uy   [expr { [$core yMin] + int(($array_ly - [$core yMin]) / $row_height) * $row_height }]
set left       [dict get $lane_lx 1]
set right      [dict get $lane_ux 2]

set area 0.0
dict for {name inst} $pick {
  set master [$inst getMaster]
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
}
set height [expr { ceil($area / (($right - $left) * $density) / $row_height) * $row_height }]
set fence  [list $left [expr { round($strip_uy - $height) }] $right $strip_uy]

set region [odb::dbRegion_create $block lookup_pick]
odb::dbBox_create $region {*}$fence
set group [odb::dbGroup_create $region lookup_pick]
dict for {name inst} $pick {
  $group addInst $inst
}
utl::info FLW 993 [format "Pick fence: %d cells in %.3f %.3f %.3f %.3f" [dict size $pick] \
  {*}[lmap value $fence { expr { $value / double($dbu) } }]]

# ------------------------------------------------------------------------------
# Queue choice padding
# ------------------------------------------------------------------------------

# The choice of the entry to commit compares every entry's age, slot and bank
# in one cone of about 2,600 cells and 16,000 pins, which the placer packs
# into a knot under lane 2 that global routing overflows. Two sites of padding
# on each side spread it. Buffers are left out, since the placer removes and
# rebuilds them.
set chosen_inputs {}
foreach inst [$block getInsts] {
  if { [string match u_queue.entry_chosen* [$inst getName]] } {
    lappend chosen_inputs [$inst findITerm D]
  }
}
set padded {}
dict for {name inst} [fanin_cone $chosen_inputs] {
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    lappend padded $inst
  }
}
if { [llength $padded] == 0 } {
  utl::error FLW 994 "No queue choice logic behind u_queue.entry_chosen"
}
set_placement_padding -instances $padded -left 2 -right 2
utl::info FLW 995 "Queue choice: [llength $padded] cells padded by two sites a side"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The clusters go in once the pick fence stands, since one of them lies in it.
source [file join [file dirname [info script]] spares.tcl]
