# env: DB (.odb with a built tree), OUT (folder), SPEF (optional, else placement parasitics), CORNER (SS or FF, default SS)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set out $::env(OUT)
file mkdir $out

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
# parasitics before the constraints, as in sign-off and scripts/report_timing.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
if {![info exists ::env(SPEF)]} {
  # as the flow estimates the tree's wires before routing
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# clock cells from a sink back to its port, and whether a gate is among them
proc clock_cells {iterm} {
  set cells {}
  set gated 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} break
    set cells [linsert $cells 0 [$driver getName]]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return [list $gated $cells]
}

proc db_inst {name} {
  return [[ord::get_db_block] findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
}

proc stats {values} {
  if {[llength $values] == 0} {
    return "count 0"
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "count %d min %.1f mean %.1f max %.1f" [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set report [open $out/clock_tree.txt w]
puts $report "corner $corner"
puts $report [format "setup wns %.1f ps tns %.2f ns, hold wns %.1f ps tns %.2f ns" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}]]

# insertion at the sinks, gated and ungated
dict for {clock pins} [::clock_arrival::latencies] {
  set gated {}
  set ungated {}
  set macros {}
  dict for {pin corners} $pins {
    set full [get_full_name $pin]
    set slash [string last / $full]
    set inst [db_inst [string range $full 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "clock_report: no instance for $full"
    }
    set iterm [$inst findITerm [string range $full [expr {$slash + 1}] end]]
    set is_gated [lindex [clock_cells $iterm] 0]
    dict for {corner_name seconds} $corners {
      if {[[$inst getMaster] isBlock]} {
        lappend macros [expr {1e12 * $seconds}]
      }
      if {$is_gated} {
        lappend gated [expr {1e12 * $seconds}]
      } else {
        lappend ungated [expr {1e12 * $seconds}]
      }
    }
  }
  set all [concat $gated $ungated]
  puts $report "insertion $clock all [stats $all] spread [format %.1f [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]"
  puts $report "insertion $clock gated [stats $gated]"
  puts $report "insertion $clock ungated [stats $ungated]"
  puts $report "insertion $clock macros [stats $macros]"
}

# shared clock cells and reconvergence credit on the worst 100 paths of each group
set shared {}
set apart {}
set credit {}
set kinds [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set from [get_property $path startpoint]
  set to [get_property $path endpoint]
  if {[get_property $from is_port] || [get_property $to is_port]} {
    dict incr kinds port
    continue
  }
  set from_inst [db_inst [get_full_name [$from instance]]]
  set to_inst [db_inst [get_full_name [$to instance]]]
  set from_clock [$from_inst findITerm CLK]
  set to_clock [$to_inst findITerm CLK]
  if {$from_clock eq "NULL"} {
    set from_clock [$from_inst findITerm clk]
  }
  if {$to_clock eq "NULL"} {
    set to_clock [$to_inst findITerm clk]
  }
  if {$from_clock eq "NULL" || $to_clock eq "NULL"} {
    dict incr kinds other
    continue
  }
  lassign [clock_cells $from_clock] from_gated from_cells
  lassign [clock_cells $to_clock] to_gated to_cells
  set common 0
  while {$common < [llength $from_cells] && $common < [llength $to_cells]
         && [lindex $from_cells $common] eq [lindex $to_cells $common]} {
    incr common
  }
  lappend shared $common
  lappend apart [expr {[llength $from_cells] + [llength $to_cells] - 2 * $common}]
  dict incr kinds [expr {$from_gated ? "gated" : "ungated"}]-[expr {$to_gated ? "gated" : "ungated"}]
}
puts $report "worst [llength $paths] paths by kind $kinds"
puts $report "worst shared clock cells [stats $shared]"
puts $report "worst unshared clock cells, both sides [stats $apart]"

# reconvergence credit, from the same paths reported in full
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -digits 1 > $out/worst100.txt
set file [open $out/worst100.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
    lappend credit $value
  }
}
close $file
if {[llength $credit] == 0} {
  error "clock_report: no reconvergence line in $out/worst100.txt"
}
puts $report "worst reconvergence credit ps [stats $credit]"
close $report
puts "clock_report: written $out/clock_tree.txt"
