# ==============================================================================
# lpd_metal.toml -- sign-off configuration of lpd: the metal-only ECO
# ==============================================================================
#
# The level's sign-off from release 1.4 on. The release 1.3 layout (the
# leakage ECO's, eco/eco.mk) takes functional changes as metal-only ECOs
# (eco/metal.mk): spare cells are wired in by an edit list, and only the
# nets that it touches are routed again. The function is the sources' at the
# top of the tree, and files.synth is their own synthesis.

include = ["signoff/lpd.limits.toml", "signoff/lpd.bumps.toml", "signoff/lpd.common.toml"]
design  = "design.json"

[vars]
start = "build/flow/vt/final"
final = "build/flow/metal/final"
synth = "build/synth"

[files]
synth = "$synth/lpd.v"
def   = "$final/lpd.def"
gds   = "$final/lpd.gds"

# Metal and via masks only: every cell stays where it was (base_layers: the
# same cells in the same places, fill too), with ports, pins, outline, the
# clock tree and the power grid above the signal layers. The signal layers,
# M1 to M7 with their vias V0 to V6, may change: the router reroutes the
# nets that the edit list touches, may move a neighbour's wires to make
# room, and the used spares' tie-offs are cut there. The spare flop that
# the change takes was a sink of the ungated tree already, so the tree
# keeps its cells, places and sinks.
[frozen]
start  = "$start/lpd.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only functional change on the release 1.3 routed database"

# Power targets of the leakage ECO, which the metal-only ECO keeps, against
# the base's 2.15 mW of leakage and 53.8 mW in all at the typical corner
# (run R13)

[[goal]]
figure = "leakage_power_mw"
max    = 1.29

[[goal]]
figure = "power_mw"
max    = 53.8
