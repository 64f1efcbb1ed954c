# env: DB (placed or routed .odb), OUT (folder), SPEF (optional, else placement parasitics),
#      CORNER (SS or FF, default SS), MODE (func or shift, default func)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set out $::env(OUT)
file mkdir $out

# libraries of one corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SIMPLE} {
  foreach flavor {LVT SLVT} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*] 0]
  }
}
foreach flavor {LVT SLVT} {
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_*.lib*] 0]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_db $::env(DB)
# Parasitics come before the constraints, as in sign-off: the port budgets
# count from the mean clock arrival that the constraints measure when they are
# read (::clock_arrival, constraints/common.sdc). Read before the parasitics,
# they measured 530.1 ps at SS on run R11's routed block, where sign-off
# measured 438.6 ps, and this report read -17.7 ps on 42 input paths of
# u_collect where sign-off read +1.9 ps.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}
set propagated [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)}]
if {$propagated} {
  set ::clock_tree_built 1
}
source constraints/$mode.sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}
if {![info exists ::env(SPEF)]} {
  estimate_parasitics -placement
}

# block summary
set summary [open $out/summary.txt w]
puts $summary "corner $corner"
puts $summary "mode $mode"
puts $summary "wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]"
puts $summary "tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"
puts $summary "hold_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]"
close $summary

report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -format end -slack_max 0 -digits 1 > $out/endpoints.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 -fields {fanout cap slew} \
  -format full > $out/worst.txt

# micro-rotation loop of each engine: X and Y registers back to themselves
set loop [open $out/loop.txt w]
set engines {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_engine\[(\d+)\]\.u_engine\.(x|y)\[\d+\]\$} $name -> engine]} {
    dict lappend engines $engine $name
  }
}
if {[dict size $engines] == 0} {
  puts $loop "error no_loop_registers"
}
foreach engine [lsort -integer [dict keys $engines]] {
  set cells [get_cells [dict get $engines $engine]]
  set path [find_timing_paths -from $cells -to $cells -path_delay max -group_path_count 1]
  if {[llength $path] == 0} {
    puts $loop "engine $engine no_path"
  } else {
    puts $loop "engine $engine slack_ps [format %.1f [get_property [lindex $path 0] slack]] registers [llength [dict get $engines $engine]]"
  }
}
close $loop
report_checks -path_delay max -digits 1 -format full \
  -from [get_cells -quiet {g_engine[0].u_engine.y*}] \
  -to [get_cells -quiet {g_engine[0].u_engine.x*}] > $out/loop_path.txt

# insertion delay and its spread over the register clock pins
if {$propagated} {
  set clock_file [open $out/clock.txt w]
  dict for {clock pins} [::clock_arrival::latencies] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        lappend times [expr {1e12 * $seconds}]
      }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $clock_file [format "clock %s sinks %d insertion_min_ps %.1f insertion_max_ps %.1f spread_ps %.1f" \
      $clock [dict size $pins] $low $high [expr {$high - $low}]]
  }
  close $clock_file
  report_clock_skew -setup -digits 1 > $out/clock_skew.txt
  report_clock_skew -hold -digits 1 >> $out/clock_skew.txt
  report_clock_latency -digits 1 > $out/clock_latency.txt
}
