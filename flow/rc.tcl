# ============================================================================
# rc.tcl : layer parasitics for estimates and grid analysis
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, and grid analysis stops on that
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# Clock trees are routed on M5 and above; the platform's default clock wire
# is 2.7 times as resistive.
set_wire_rc -clock -layer M5
