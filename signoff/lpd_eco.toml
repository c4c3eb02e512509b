# ==============================================================================
# lpd_eco.toml -- sign-off configuration of lpd: the leakage ECO
# ==============================================================================
#
# The level's sign-off in releases 1.2 and 1.3. The leakage ECO (eco/)
# swaps LVT cells of the routed base database to RVT where timing allows; it
# moves no cell and changes no wire. From release 1.4 on it judges the
# release 1.3 layout, from which the metal-only ECO starts, with the release
# 1.3 function from the frozen sources (make signoff-eco). The level's
# sign-off is lpd_metal.toml.

include = ["signoff/lpd.limits.toml", "signoff/lpd.bumps.toml", "signoff/lpd.common.toml"]
design  = "frozen/release-1.3/design.json"

[vars]
base  = "build/flow/final"
final = "build/flow/vt/final"
synth = "build/synth-1.3"

[files]
synth = "$synth/lpd.v"
def   = "$final/lpd.def"
gds   = "$final/lpd.gds"

# Only cells' thresholds change: ports, pins, outline, placement, the clock
# tree, the logic and every metal and via layer are the base's.
[frozen]
start  = "$base/lpd.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6",
          "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a threshold swap on the released routed database"

# Power targets of the ECO, against the base's 2.15 mW of leakage and
# 53.8 mW in all at the typical corner (run R13)

[[goal]]
figure = "leakage_power_mw"
max    = 1.29

[[goal]]
figure = "power_mw"
max    = 53.8
