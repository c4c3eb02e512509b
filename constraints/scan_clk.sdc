# ==============================================================================
# scan_clk.sdc -- scan shift clock and port budgets
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold   8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks scan_clk]
}

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# ------------------------------------------------------------------------------
# Every port
# ------------------------------------------------------------------------------

# The tester drives and samples every port at half the shift period.
set_input_delay  {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min    0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min    0 [all_outputs]
