# ==============================================================================
# lpd_1g25.toml -- sign-off configuration of lpd, 1.25 GHz grade
# ==============================================================================
#
# The routed layout closed at 800 ps (release 2.0 on). The same layout is
# timed at the 1.1 GHz grade's 909 ps with -D period=909 (make signoff-909).

include = ["signoff/lpd.limits.toml", "signoff/lpd.bumps.toml"]
design  = "design.json"

# The final layout is the leakage recovery's threshold swap of the closing
# ECO's routed database (base).
[vars]
base   = "build/flow/final"
final  = "build/flow/leakage/final"
synth  = "build/synth"
period = "800"

[files]
synth = "$synth/lpd.v"
def   = "$final/lpd.def"
gds   = "$final/lpd.gds"

# Only cells' flavours change: ports, pins, outline, placement, the clock
# tree, the logic and every metal and via layer are the base's.
[frozen]
start  = "$base/lpd.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6",
          "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a threshold swap on the routed database after the closing ECO"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { LPD_PERIOD = "$period" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Store macro

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Scan

[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by placement after the first global placement"

# Power and IR drop

# The feed points stand for the core's bumps, as the integration notes give
# them, and are generated from the layout. Each macro draws 2.27 mW while
# accessed at 1.25 GHz (2.0 mW at 1.1 GHz, the same energy per access).
[power]
mode = "func"

# Structure

[[allow]]
what   = "constant_output"
names  = ["fill_ack_spill_offset[4]", "fill_ack_spill_offset[5]", "fill_ack_spill_offset[10]", "fill_ack_spill_offset[11]", "fill_ack_spill_offset[16]", "fill_ack_spill_offset[17]", "fill_ack_spill_offset[22]", "fill_ack_spill_offset[23]"]
reason = "a spill-in offset is 0 to 14, so the two upper bits of each 6-bit field are always 0"

# Goals of the grade

[[goal]]
figure = "period_ns"
max    = 0.800

[[goal]]
figure = "power_mw"
max    = 60.0
