# scan order by leaf clock net
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/scan_restitch.tcl
scan_restitch_by_clock

# hold on the new order, at both corners
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
