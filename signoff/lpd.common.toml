# ==============================================================================
# lpd.common.toml -- the parts of the lpd sign-off that base and ECO share
# ==============================================================================
#
# Included by lpd.toml (the routed base database), lpd_eco.toml (the
# leakage ECO on it, release 1.3) and lpd_metal.toml (the metal-only ECO on
# that, the level's sign-off from release 1.4). Each names its design file.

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

# The feed points stand for the core's bumps, as the integration notes give
# them, and are generated from the layout.
[power]
mode = "func"

# Structure

[[allow]]
what   = "constant_output"
names  = ["fill_ack_spill_offset[4]", "fill_ack_spill_offset[5]", "fill_ack_spill_offset[10]", "fill_ack_spill_offset[11]", "fill_ack_spill_offset[16]", "fill_ack_spill_offset[17]", "fill_ack_spill_offset[22]", "fill_ack_spill_offset[23]"]
reason = "a spill-in offset is 0 to 14, so the two upper bits of each 6-bit field are always 0"
