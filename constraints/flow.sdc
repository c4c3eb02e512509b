# ==============================================================================
# flow.sdc -- layout constraints, functional timing
# ==============================================================================

# scan_enable is left free, so the shift paths from each scan flop to the
# next are timed at core_clk and get hold repair with the functional paths.
source [file join [file dirname [info script]] core_clk.sdc]

# scan_enable is held in func and judged at scan_clk's 10 ns in shift, so the
# flow times it from the clock edge alone. Its buffer tree is then built for
# slew and hold without chasing the functional 455 ps budget.
set_input_delay {*}$outside -max 0 [get_ports scan_enable]
