# ==============================================================================
# lpd.toml -- sign-off configuration of the lpd base database
# ==============================================================================
#
# The routed base database: place and route and the hold ECO (release 1.1).
# The level's sign-off is lpd_eco.toml, the leakage ECO on this database;
# this configuration stays runnable on its own (make signoff-base).

include = ["signoff/lpd.limits.toml", "signoff/lpd.bumps.toml", "signoff/lpd.common.toml"]

[vars]
final = "build/flow/final"
synth = "build/synth"

[files]
synth = "$synth/lpd.v"
def   = "$final/lpd.def"
gds   = "$final/lpd.gds"
