# ==============================================================================
# func.sdc -- functional mode at 1.25 GHz
# ==============================================================================

# Functional mode holds the scan flops on their data inputs and lets the
# clock gates and macros follow their own enables.
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] core_clk.sdc]
