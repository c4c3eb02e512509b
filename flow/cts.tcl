# ==============================================================================
# cts.tcl -- clock wire model and trunk rule
# ==============================================================================

# The platform estimates every clock wire at 51 ohm/um, nearly three times
# M5. The trunk runs on M5 to M7, so the tree is planned on M6 and M5 values.
set_wire_rc -clock -layers {M6 M5}

# Trunk rule at twice the spacing, assigned after the tree. The router
# drops a doubled width on every layer, since the kit's LEF has neither
# cuts nor a width table for it.
create_ndr -name CLOCK_TRUNK -spacing *2

# The macro clock pins stay on their gates through the build, because the
# tree builder balances each gated macro branch against the registers. With
# the pins taken off, the gates were balanced as leaves and the macros came
# 160 ps after the registers.
