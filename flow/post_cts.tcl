# the ungated registers' tree against the gated registers'
# (flow/clock_balance.tcl), timed with the port budgets set against the tree
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
source $::env(FLOW_DIR)/clock_balance.tcl
clock_balance_regs

clock_macros_attach

# Scan order by leaf clock net, ahead of the setup repair. Stitched again in
# front of global routing, as in run R3, the new shift loads on critical
# outputs took setup from -30.0 to -79.9 ps with placement parasitics
# (scripts/grt_steps.tcl), since the 1,096 buffers that the placement's repair
# had put between those outputs and their SI loads fell away with the old
# order; here the repair below sees the new order.
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/scan_restitch.tcl
scan_restitch_by_clock

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

# Setup only. Hold is repaired once, at global routing, on the final scan
# order.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

# tree and slack after repair
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
