# the ungated registers' tree against the gated registers'
# (flow/clock_balance.tcl), timed with the port budgets set against the tree
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
source $::env(FLOW_DIR)/clock_balance.tcl
clock_balance_regs

clock_macros_attach

# Clock-pin slew, ahead of the scan order by leaf clock net, so that the
# registers behind each new buffer are stitched as one leaf
# (flow/clock_slew.tcl).
source $::env(FLOW_DIR)/clock_slew.tcl
cts_clock_slew_step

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

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# Hold, on the scan order stitched above, which is final. Repaired first at
# global routing (runs R1 to R4), it took 3,741 buffers and most of the stage's
# 3 h 29 min in run R3, and was not finished after 1 h 30 min in run R4; most
# endpoints were SRAM inputs, whose Liberty asks 50 ps of hold. The HB delay
# cells, barred with the other *xp* cells, give that delay in fewer cells: they
# are freed for this repair alone. Global routing repairs what is left.
set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_L}]
if {[llength $hold_cells] == 0} {
  error "hold: no HB delay cell in the loaded libraries"
}
unset_dont_use $hold_cells
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -verbose
set_dont_use $hold_cells
set hold_counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match HB*xp67_* $master]} {
    dict incr hold_counts $master
  }
}
puts "hold: delay cells in the block: $hold_counts"
detailed_placement
check_placement -verbose

# tree and slack after repair
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
