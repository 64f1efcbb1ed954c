# env: DB (the tree stage's 4_cts.odb), SDC (its 4_cts.sdc), OUT (folder),
#      FLOW_DIR (the project's flow folder), THREADS (default 1)
# Replays the steps between the end of the tree stage and the setup repair
# at global routing, as flow/pre_global_route.tcl and the platform's global
# route step run them, and times setup at SS after each one, so that the
# loss between the two stages can be laid on the step that causes it. The
# pin-access step is left out; the global route then finds its own access.
set out $::env(OUT)
file mkdir $out
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
set_thread_count $threads

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SIMPLE} {
  foreach flavor {LVT SLVT} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*] 0]
  }
}
foreach flavor {LVT SLVT} {
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_*.lib*] 0]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set report [open $out/grt_steps.txt w]
set worst_table [dict create]

# setup at SS, and the clock arrival at the worst endpoints' launch and capture
proc measure {label} {
  global report
  set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
  set tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
  set count [sta::endpoint_violation_count max]
  set line [format "%-44s wns %7.1f ps  tns %8.2f ns  failing %5d" $label $wns $tns $count]
  puts $line
  puts $report $line
  flush $report
}

# the worst paths of a state, with launch and capture clock arrival
proc worst_paths {label count} {
  global report
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  puts $report "  worst $count paths, $label: slack, launch clock arrival (ps), endpoint, startpoint"
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set points [get_property $path points]
    set start_pin [get_property [lindex $points 0] pin]
    set launch [get_property [lindex $points 0] arrival]
    puts $report [format "  %7.1f %7.1f %s <- %s" $slack $launch $end [get_full_name $start_pin]]
  }
  flush $report
}

estimate_parasitics -placement
measure "tree stage end, platform clock wire"
set_wire_rc -clock -layer M5
estimate_parasitics -placement
measure "tree stage end, M5 clock wire"
worst_paths "tree stage end, M5 clock wire" 20

source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/scan_restitch.tcl
scan_restitch_by_clock
estimate_parasitics -placement
measure "after the scan re-stitch"

source $::env(FLOW_DIR)/test_control.tcl
test_control_repair
estimate_parasitics -placement
measure "after the test-control repair"

detailed_placement
estimate_parasitics -placement
measure "after legalization"
worst_paths "before global routing, M5 clock wire" 20

set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30
estimate_parasitics -global_routing
measure "global-route parasitics"
worst_paths "global-route parasitics" 20

close $report
