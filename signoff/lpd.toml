# ==============================================================================
# lpd.toml -- sign-off configuration of the lpd level
# ==============================================================================

include = "signoff/lpd.limits.toml"
design  = "design.json"

[vars]
final = "build/flow/final"
synth = "build/synth"

[files]
synth = "$synth/lpd.v"
def   = "$final/lpd.def"
gds   = "$final/lpd.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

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

# Each rail is fed at the M9 strap nearest each of its bumps, on a 50 um
# pitch for each rail, with the VSS grid offset by half a pitch from VDD.
[power]
mode    = "func"
sources.VDD = [["M9", 29.06, 25.0], ["M9", 29.06, 75.0], ["M9", 29.06, 125.0], ["M9", 29.06, 175.0], ["M9", 72.26, 25.0], ["M9", 72.26, 75.0], ["M9", 72.26, 125.0], ["M9", 72.26, 175.0], ["M9", 126.26, 25.0], ["M9", 126.26, 75.0], ["M9", 126.26, 125.0], ["M9", 126.26, 175.0]]
sources.VSS = [["M9", 4.86, 50.0], ["M9", 4.86, 100.0], ["M9", 4.86, 150.0], ["M9", 4.86, 200.0], ["M9", 48.06, 50.0], ["M9", 48.06, 100.0], ["M9", 48.06, 150.0], ["M9", 48.06, 200.0], ["M9", 102.06, 50.0], ["M9", 102.06, 100.0], ["M9", 102.06, 150.0], ["M9", 102.06, 200.0], ["M9", 145.26, 50.0], ["M9", 145.26, 100.0], ["M9", 145.26, 150.0], ["M9", 145.26, 200.0]]

# Structure

[[allow]]
what   = "constant_output"
names  = ["fill_ack_spill_offset[4]", "fill_ack_spill_offset[5]", "fill_ack_spill_offset[10]", "fill_ack_spill_offset[11]", "fill_ack_spill_offset[16]", "fill_ack_spill_offset[17]", "fill_ack_spill_offset[22]", "fill_ack_spill_offset[23]"]
reason = "a spill-in offset is 0 to 14, so the two upper bits of each 6-bit field are always 0"
