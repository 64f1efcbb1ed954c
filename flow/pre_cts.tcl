# The tree is routed on M4 to M7. The platform's clock wire estimate of
# 51 ohm/um overstates it, so the tree is built against M5 (19 ohm/um).
set_wire_rc -clock -layer M5

source $::env(FLOW_DIR)/clock_macros.tcl
clock_macros_detach
