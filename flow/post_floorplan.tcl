source $::env(FLOW_DIR)/scan.tcl
scan_replace_flops
