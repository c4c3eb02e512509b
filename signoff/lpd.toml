# ==============================================================================
# lpd.toml -- sign-off configuration of the lpd base database
# ==============================================================================
#
# The routed base database: place and route and the hold ECO. From release
# 1.4 on it judges the release 1.3 function, from the frozen release 1.3
# sources that the base is built from (make signoff-base). The level's
# sign-off is lpd_metal.toml.

include = ["signoff/lpd.limits.toml", "signoff/lpd.bumps.toml", "signoff/lpd.common.toml"]
design  = "frozen/release-1.3/design.json"

[vars]
final = "build/flow/final"
synth = "build/synth-1.3"

[files]
synth = "$synth/lpd.v"
def   = "$final/lpd.def"
gds   = "$final/lpd.gds"
