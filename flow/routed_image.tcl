# ==============================================================================
# routed_image.tcl -- picture of the routed layout
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

proc save_routed { path } {
  gui::fit
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Layers/V8" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 480 $path
}

gui::show "save_routed $::env(ROUTED_IMAGE)" false
