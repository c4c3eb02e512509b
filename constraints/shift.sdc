# ==============================================================================
# shift.sdc -- scan shift mode at 100 MHz
# ==============================================================================

# Shift mode holds the scan flops on their scan inputs, opens every clock
# gate and keeps the macros from being written. OpenSTA passes no rising edge
# through an ICG whose SE is held at 1, so the flow's own reports leave the
# registers behind clock gates untimed in this mode. Sign-off times them.
set_case_analysis 1 [get_ports scan_enable]

source [file join [file dirname [info script]] scan_clk.sdc]
