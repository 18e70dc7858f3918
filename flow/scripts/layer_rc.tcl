# ==============================================================================
# layer_rc.tcl   Layer parasitics with the power-only metals
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets are estimated on M5, since the tree is routed on M4 and above.
# The platform's clock value has 2.7 times M5's resistance.
set_wire_rc -clock -layer M5
