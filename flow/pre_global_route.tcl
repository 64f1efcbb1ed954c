# The scan_out port buffers are dont_touch from scan insertion through the tree
# stage (flow/scan.tcl). The design repair at global routing must be free to
# buffer the long net from each chain's output gate to its port buffer, and
# stops with RSZ-3006 at a dont_touch load (run R5), so from here the port net
# that each buffer drives is dont_touch in its place, which keeps the buffer
# from removal just the same.
proc scan_port_buffers_hold_by_net {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out\[*\]} [$bterm getName]]} continue
    set net [$bterm getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] != 1 || ![$net isDoNotTouch] && ![[lindex $drivers 0] isDoNotTouch]} {
      error "port buffers: [$bterm getName] is not driven by one dont_touch port buffer"
    }
    [lindex $drivers 0] setDoNotTouch 0
    $net setDoNotTouch 1
    incr count
  }
  if {$count != 16} {
    error "port buffers: $count scan_out port buffers, expected 16"
  }
  puts "port buffers: $count scan_out port buffers held by their port nets"
}

# test controls, after the last legalization of the tree stage
source $::env(FLOW_DIR)/test_control.tcl
scan_port_buffers_hold_by_net
test_control_repair
# the legalization padding of the placement stage (flow/config.mk)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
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
