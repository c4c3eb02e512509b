# ==============================================================================
# layer_rc.tcl -- wire parasitics with grid layers
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). Values in kohm per um, like the platform's own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
