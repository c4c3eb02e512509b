# ==============================================================================
# lpd.toml -- sign-off configuration of the lpd level
# ==============================================================================

include = "signoff/lpd.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/lpd.v"
def   = "build/flow/final/lpd.def"
gds   = "build/flow/final/lpd.gds"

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
