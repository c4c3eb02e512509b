# ==============================================================================
# core_clk.sdc -- functional clock and port budgets
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# The 1.25 GHz grade's period, 800 ps. A sign-off mode or run may time the
# same layout at another period through LPD_PERIOD (in ps), as the 1.1 GHz
# grade's 909 ps.
if {[info exists ::env(LPD_PERIOD)]} {
    set period $::env(LPD_PERIOD)
} else {
    set period 800
}
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# The flow sets ::clock_tree_built and sources the constraints again after
# clock tree synthesis, so that the port budgets below follow the built tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

source [file join [file dirname [info script]] common.sdc]

# Port delays count from the mean clock arrival at the registers: the ideal
# edge before the tree, a register pin near the mean after it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ------------------------------------------------------------------------------
# Fill link and acknowledge (west)
# ------------------------------------------------------------------------------

set fill_inputs  [get_ports fill_* -filter "direction == input"]
set fill_outputs [get_ports fill_* -filter "direction == output"]
set_input_delay  {*}$outside -max 365 $fill_inputs
set_input_delay  {*}$outside -min   0 $fill_inputs
set_output_delay {*}$outside -max 365 $fill_outputs
set_output_delay {*}$outside -min   0 $fill_outputs

# ------------------------------------------------------------------------------
# Lookup request and response (east)
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max 455 [get_ports lookup_*]
set_input_delay  {*}$outside -min   0 [get_ports lookup_*]
set_output_delay {*}$outside -max 410 [get_ports response_*]
set_output_delay {*}$outside -min   0 [get_ports response_*]

# ------------------------------------------------------------------------------
# Reset and scan (north)
# ------------------------------------------------------------------------------

set north_inputs [get_ports {rst_n scan_enable scan_in*}]
set_input_delay  {*}$outside -max 455 $north_inputs
set_input_delay  {*}$outside -min   0 $north_inputs
set_output_delay {*}$outside -max 455 [get_ports scan_out*]
set_output_delay {*}$outside -min   0 [get_ports scan_out*]
