# ==============================================================================
# outline.mk -- outline frozen at RTL freeze
# ==============================================================================

# Taken from the floorplan of the frozen netlist, which outline.tcl sized for
# 62% utilization (61.60% of cells and macros) at an aspect of 1.503. The
# core is 145.152 x 218.160 um inside a 2.16 um margin.
export DIE_AREA  = 0 0 149.472 222.480
export CORE_AREA = 2.160 2.160 147.312 220.320
