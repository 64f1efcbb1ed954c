source $::env(FLOW_DIR)/scan.tcl
scan_stitch_chains
