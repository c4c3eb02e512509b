# ==============================================================================
# flow.sdc -- layout constraints, functional timing
# ==============================================================================

# scan_enable is left free, so the shift paths from each scan flop to the
# next are timed at core_clk and get hold repair with the functional paths.
source [file join [file dirname [info script]] core_clk.sdc]
