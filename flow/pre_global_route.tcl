# test controls, after the last legalization of the tree stage
source $::env(FLOW_DIR)/test_control.tcl
test_control_repair
detailed_placement
check_placement -verbose

# Layer adjustments: the first detailed route (R1) left 38,335 violations after
# its first iteration, most of them on M2 and M3, which carried 47% and 40% of
# their capacity against 8% and 11% on M5 and M6. Less capacity on the lower
# layers moves wire up and leaves M2 to pin access.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.25
