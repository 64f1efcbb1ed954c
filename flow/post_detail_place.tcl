# setup repair ahead of the clock tree
# Timing-driven placement leaves the multiplier and product stages of the
# window and u_neq up to 50 ps short. Sizing and SLVT swaps on those paths
# cost less before the tree than after it.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 200
detailed_placement
check_placement -verbose

# Repair buffers have no supply connection until the final report connects
# them, and the checks after placement need every cell on the grid.
global_connect
