# ==============================================================================
# images.tcl -- placed layout, density and congestion pictures
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# Overflowing gcells of the router's global route, as markers. Without a
# report no edge overflowed.
set block [ord::get_db_block]
set overflow ""
set congestion $::env(REPORTS_DIR)/3_grt_congestion.rpt
if { [file exists $congestion] } {
  set overflow [odb::dbMarkerCategory_fromTR [$block getChip] "Global route overflow" $congestion]
}

proc save_views { overflow } {
  set reports $::env(REPORTS_DIR)
  set width 1000

  # Placed cells, macros, blockages and pins
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $width $reports/placed.png

  # Density over the bare cells
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement rebuild
  save_image -width $width $reports/density.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  # Wire demand from the placement with the global route's overflow on top
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY rebuild
  if { $overflow ne "" } {
    gui::select_marker_category $overflow
  }
  save_image -width $width $reports/congestion.png
}

gui::show "save_views $overflow" false
