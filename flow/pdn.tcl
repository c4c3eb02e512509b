# ==============================================================================
# pdn.tcl -- power grid, M1 rails to M9 mesh
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps over logic and macros
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M7 straps join the M6 straps to the M8 mesh one layer at a time. A stack
# from M5 to M8 leaves M6 and M7 pads as wide as the M8 strap, over the
# deck's 0.64 um limit across M6 and without the V7 enclosure on M7.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7

# Mesh
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.105
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 at the default pitch break the deck's cut spacing (V6 cuts
# 34 nm apart against 45 nm), and V8 arrays at the default pitch fail the
# GDS wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Supply pins are M4 bars across each macro. Straps placed from each macro's
# own origin meet every bar in full, where core straps would clip its ends.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
