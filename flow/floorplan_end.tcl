# ==============================================================================
# floorplan_end.tcl -- grid check, area and floorplan DEF
# ==============================================================================

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
report_design_area
write_def $::env(RESULTS_DIR)/2_floorplan.def
