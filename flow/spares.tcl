# ==============================================================================
# spares.tcl -- spare-cell clusters placed before global placement
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Cluster mix, two rows
# ------------------------------------------------------------------------------

# kind master; the tie cell of a row drives every input of that row
set spare_rows {
  { {tielo TIELOx1} {dff SDFHx1} {xor2 XOR2x1} {nand3 NAND3x1} {aoi22 AOI22x1}
    {aoi21 AOI21x1} }
  { {tielo TIELOx1} {buf BUFx4f} {oai21 OAI21x1} {nand2 NAND2x1} {nand2 NAND2x1}
    {nor2 NOR2x1} {nor2 NOR2x1} {nor3 NOR3x1} {and2 AND2x2} {or2 OR2x2} {inv INVx2} {inv INVx2} }
}
set spare_vt L

# ------------------------------------------------------------------------------
# Regions by query
# ------------------------------------------------------------------------------

set lane_lx {}
set lane_ux {}
set array_ly ""
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane] } {
    utl::error FLW 960 "No lane in macro name [$inst getName]"
  }
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  dict set lane_lx $lane [expr { [$box xMin] - [$halo xMin] }]
  dict set lane_ux $lane [expr { [$box xMax] + [$halo xMax] }]
  set bottom [expr { [$box yMin] - [$halo yMin] }]
  if { $array_ly eq "" || $bottom < $array_ly } {
    set array_ly $bottom
  }
}
if { [dict size $lane_lx] != 4 } {
  utl::error FLW 961 "Expected four macro lanes, found [dict size $lane_lx]"
}

set fence [$block findRegion lookup_pick]
if { $fence == "NULL" } {
  utl::error FLW 962 "No pick fence; place_guide.tcl must run first"
}
set fence_box [lindex [$fence getBoundaries] 0]

# The west part splits at two thirds of its width, between the decode
# array and the start chains.
set west_ux [dict get $lane_lx 0]
set split   [expr { [$core xMin] + 2 * ($west_ux - [$core xMin]) / 3 }]

# name  box  columns rows  distance limit (um); the pick comes before the strip
# that holds it, so that a cell in both counts under the pick
set regions [list \
  pick      [list [$fence_box xMin] [$fence_box yMin] [$fence_box xMax] [$fence_box yMax]] 1 1 19 \
  strip     [list [$core xMin] [$core yMin] [$core xMax] $array_ly]                        8 2 19 \
  channel01 [list [dict get $lane_ux 0] $array_ly [dict get $lane_lx 1] [$core yMax]]      1 11 15 \
  channel23 [list [dict get $lane_ux 2] $array_ly [dict get $lane_lx 3] [$core yMax]]      1 11 15 \
  decode    [list [$core xMin] $array_ly $split [$core yMax]]                              2 11 15 \
  chains    [list $split $array_ly $west_ux [$core yMax]]                                  1 11 15 \
]

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Row segments and fixed cells (taps, end caps) by row origin
set ::spare_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::spare_blocked {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
    dict lappend ::spare_blocked $y [list [$box xMin] [$box xMax]]
  }
}

# Row orientation if [x0, x1) is free in the row at y, else ""
proc free_in_row { y x0 x1 } {
  if { ![dict exists $::spare_segments $y] } {
    return ""
  }
  set orient ""
  foreach segment [dict get $::spare_segments $y] {
    lassign $segment lx ux row_orient
    if { $x0 >= $lx && $x1 <= $ux } {
      set orient $row_orient
    }
  }
  if { $orient eq "" || ![dict exists $::spare_blocked $y] } {
    return $orient
  }
  foreach box [dict get $::spare_blocked $y] {
    lassign $box lx ux
    if { $x0 < $ux && $x1 > $lx } {
      return ""
    }
  }
  return $orient
}

proc row_width { kinds vt } {
  set width 0
  foreach kind $kinds {
    set master [[ord::get_db] findMaster "[lindex $kind 1]_ASAP7_75t_$vt"]
    if { $master == "NULL" } {
      utl::error FLW 963 "No master [lindex $kind 1]_ASAP7_75t_$vt"
    }
    incr width [$master getWidth]
  }
  return $width
}
set cluster_width [tcl::mathfunc::max {*}[lmap kinds $spare_rows { row_width $kinds $spare_vt }]]

# Lower-left corner and row orientations of a free two-row slot, nearest the
# anchor first: the row pair nearest in y, then sites out to either side.
proc find_slot { cx cy box core_lx core_ly row_height site_width cluster_width } {
  lassign $box rx0 ry0 rx1 ry1
  set rows_y [expr { $core_ly + round(double($cy - $row_height - $core_ly) / $row_height) * $row_height }]
  set x_mid  [expr { $core_lx + round(double($cx - $cluster_width / 2 - $core_lx) / $site_width) * $site_width }]
  foreach dy {0 1 -1 2 -2 3 -3 4 -4} {
    set y [expr { $rows_y + $dy * $row_height }]
    if { $y < $ry0 || $y + 2 * $row_height > $ry1 } {
      continue
    }
    for { set step 0 } { $step < 400 } { incr step } {
      set dx [expr { ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width }]
      set x [expr { $x_mid + $dx }]
      if { $x < $rx0 || $x + $cluster_width > $rx1 } {
        continue
      }
      set lower [free_in_row $y $x [expr { $x + $cluster_width }]]
      set upper [free_in_row [expr { $y + $row_height }] $x [expr { $x + $cluster_width }]]
      if { $lower ne "" && $upper ne "" } {
        return [list $x $y $lower $upper]
      }
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
if { $clock_net == "NULL" } {
  utl::error FLW 964 "Port clk drives no net"
}

set plan    [open $::env(RESULTS_DIR)/spare_plan.csv w]
set summary [open $::env(RESULTS_DIR)/spare_regions.csv w]
puts $plan    "instance,master,kind,region,cluster,x_um,y_um,orient"
puts $summary "region,xmin_um,ymin_um,xmax_um,ymax_um,clusters,limit_um"

proc um { value } {
  return [format %.3f [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}
proc def_orient { orient } {
  return [dict get {R0 N MX FS MY FN R180 S} $orient]
}

set spares 0
foreach {region box columns rows limit} $regions {
  lassign $box rx0 ry0 rx1 ry1
  puts $summary [join [list $region {*}[lmap value $box { um $value }] [expr { $columns * $rows }] $limit] ,]
  set pitch_x [expr { double($rx1 - $rx0) / $columns }]
  set pitch_y [expr { double($ry1 - $ry0) / $rows }]
  set number 0
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      set cluster [format "%s_%02d" $region $number]
      set cx [expr { round($rx0 + ($column + 0.5) * $pitch_x) }]
      set cy [expr { round($ry0 + ($row + 0.5) * $pitch_y) }]
      set slot [find_slot $cx $cy $box [$core xMin] [$core yMin] $row_height $site_width $cluster_width]
      if { $slot eq "" } {
        utl::error FLW 965 "No free slot for spare cluster $cluster near ([um $cx], [um $cy])"
      }
      lassign $slot x0 y0 lower upper

      set line 0
      foreach kinds $spare_rows orient [list $lower $upper] {
        set x $x0
        set y [expr { $y0 + $line * $row_height }]
        set tie_net [odb::dbNet_create $block "spare_${cluster}_lo_$line"]
        $tie_net setSigType SIGNAL
        set counts {}
        foreach kind $kinds {
          lassign $kind kind cell
          dict incr counts $kind
          set master [$db findMaster "${cell}_ASAP7_75t_$spare_vt"]
          set name   "spare_${cluster}_${kind}_[expr { [dict get $counts $kind] - 1 }]"
          if { $kind eq "tielo" } {
            set name "spare_${cluster}_tielo_$line"
          }
          set inst [odb::dbInst_create $block $master $name]
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if { [$mterm getSigType] eq "POWER" || [$mterm getSigType] eq "GROUND" } {
              continue
            }
            if { $kind eq "tielo" && [$mterm getIoType] eq "OUTPUT" } {
              $iterm connect $tie_net
            } elseif { [$mterm getSigType] eq "CLOCK" } {
              $iterm connect $clock_net
            } elseif { [$mterm getIoType] eq "INPUT" } {
              $iterm connect $tie_net
            }
          }
          $inst setDoNotTouch 1
          puts $plan [join [list $name [$master getName] $kind $region $cluster [um $x] [um $y] [def_orient $orient]] ,]
          if { $kind ne "tielo" } {
            incr spares
          }
          incr x [$master getWidth]
        }
        $tie_net setDoNotTouch 1
        incr line
      }
      incr number
    }
  }
}
close $plan
close $summary

# Supply pins of the new cells
global_connect

utl::info FLW 966 "Placed $spares spare cells in [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] spare_*_tielo_0]] clusters"
