# scan order by leaf clock net, then hold repair in the stage
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/scan_restitch.tcl
scan_restitch_by_clock
detailed_placement
check_placement -verbose
