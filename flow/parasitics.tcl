# ============================================================================
# parasitics.tcl  Layer and wire parasitics for estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are routed on M5, at a third of the platform's clock estimate.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the IR drop
# analysis (PSM-0021). Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
