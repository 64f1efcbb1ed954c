# inputs
# The eco_hold stage's first part: the ECO stage's repair once more, on the
# block that the ECO stage routed, with that block's extraction. It moves the
# clock pins of port registers that are late on their clock (below), repairs
# setup and hold as flow/eco.tcl does, and writes ECO_PLACED, whose changed
# nets have no wires; flow/eco_route.tcl routes them and writes ECO_OUT. The
# clock slew and early port-register steps of flow/eco.tcl do not run here;
# a slew step for signal nets, judged with the extraction, runs before repair
# (below).
foreach name {ECO_IN ECO_PLACED ECO_THREADS CORNERS PLATFORM_DIR DONT_USE_CELLS
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER
  ECO_HOLD_MARGIN SETUP_SLACK_MARGIN ECO_PORT_LATE_PS ECO_PORT_LATE_ROUNDS
  ECO_SIGNAL_SLEW_PS ECO_SIGNAL_SLEW_RADIUS ECO_SIGNAL_SLEW_BUFFER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "eco: $name is not set"
  }
}
if {![file isfile $::env(ECO_IN)]} {
  error "eco: no database at $::env(ECO_IN)"
}
set sdc constraints/func.sdc
if {[info exists ::env(ECO_SDC)]} {
  set sdc $::env(ECO_SDC)
}
if {![file isfile $sdc]} {
  error "eco: no constraints at $sdc"
}
set reports [file dirname $::env(ECO_PLACED)]
if {[info exists ::env(ECO_REPORTS)]} {
  set reports $::env(ECO_REPORTS)
}
file mkdir $reports
set start [clock seconds]
set_thread_count $::env(ECO_THREADS)

# The platform's rules file holds one process corner, so one extraction is
# read for every timing corner. Extraction also rewrites every wire in an order
# that the detailed router then reads wrongly (DRT-0206 on untouched nets), so
# the wires are copied before it and put back after it.
proc eco_extract {spef} {
  set block [ord::get_db_block]
  set copies {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      lappend copies $net $copy
    }
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach {net copy} $copies {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_report_timing {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "eco: %s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# master, location, orientation and signal connections of every instance
proc eco_snapshot {block} {
  set state {}
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

# libraries and database
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The constraints are read after extraction, so that the port budgets are set
# against the routed clock arrival, as in sign-off.
eco_extract [file rootname $::env(ECO_IN)].spef
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
eco_report_timing before

# Signal slew with the extraction. repair_design, below, judges slew with
# placement estimates, which do not show a routed net's wire resistance. In run
# R14 the eco stage's repair made net45197, a BUFx24 driving 54 inputs within
# 23 x 29 um, whose far inputs read up to 324.5 ps at FF with the extraction
# against the kit's 320 ps (the driver sees a pi model of 11.8 fF, 2.12 kohm
# and 56.2 fF), and this stage's repair_design left it as it was. So before
# repair, every input pin of a signal net whose slew with the extraction is
# above ECO_SIGNAL_SLEW_PS at some corner is listed, worst first. Each listed
# pin not yet taken seeds a group of its net's inputs within
# ECO_SIGNAL_SLEW_RADIUS um of it, and each group gets a buffer at its centre,
# fed from the net, so that the loads behind the routed wire see one input pin
# instead of many. Clock nets are left to the eco stage's clock slew step.
proc eco_pin_centre {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# {pin slew_ps} of every input pin of a signal net above limit_ps, worst first
proc eco_signal_slew_pins {limit_ps} {
  set found {}
  set count 0
  foreach pin [get_pins -filter "direction == input" */*] {
    incr count
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "eco: slew of [get_full_name $pin] reads '$slew'"
    }
    if {$slew <= $limit_ps} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    lappend found [list [get_full_name $pin] $slew]
  }
  if {$count == 0} {
    error "eco: no input pins found for the slew step"
  }
  return [lsort -real -decreasing -index 1 $found]
}

proc eco_signal_slew_step {seeds} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set radius [expr {round($::env(ECO_SIGNAL_SLEW_RADIUS) * $dbu)}]
  set taken {}
  set groups {}
  foreach seed $seeds {
    set name [lindex $seed 0]
    if {[dict exists $taken $name]} continue
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    lassign [eco_pin_centre $pin] sx sy
    set members {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set load_name [get_full_name $load]
      if {[dict exists $taken $load_name]} continue
      lassign [eco_pin_centre $load] x y
      if {abs($x - $sx) + abs($y - $sy) <= $radius} {
        lappend members $load
        dict set taken $load_name 1
      }
    }
    lappend groups [list [get_full_name $net] $name [lindex $seed 1] $members]
  }
  set count 0
  foreach group $groups {
    lassign $group net_name seed_name seed_slew members
    set xs 0
    set ys 0
    foreach load $members {
      lassign [eco_pin_centre $load] x y
      incr xs $x
      incr ys $y
    }
    set x [expr {double($xs) / [llength $members] / $dbu}]
    set y [expr {double($ys) / [llength $members] / $dbu}]
    incr count
    puts [format "eco: signal slew buffer %d on %s for %d loads at (%.1f, %.1f), seed %s at %.1f ps" \
      $count $net_name [llength $members] $x $y $seed_name $seed_slew]
    # insert_buffer appends a number to the names that it is given
    set buffer [insert_buffer -buffer_cell $::env(ECO_SIGNAL_SLEW_BUFFER) -load_pins $members -location [list $x $y] \
      -buffer_name eco_sig_slew_$count -net_name eco_sig_slew_net_$count]
    set placed [[[ord::get_db_block] findInst [get_full_name $buffer]] getLocation]
    if {abs([lindex $placed 0] / double($dbu) - $x) > 5 || abs([lindex $placed 1] / double($dbu) - $y) > 5} {
      error "eco: signal slew buffer $count placed at $placed, not near ($x, $y)"
    }
  }
  return $count
}

set slew_seeds [eco_signal_slew_pins $::env(ECO_SIGNAL_SLEW_PS)]
if {[llength $slew_seeds]} {
  puts [format "eco: %d signal input pins above %s ps with the extraction, worst %.1f ps at %s" \
    [llength $slew_seeds] $::env(ECO_SIGNAL_SLEW_PS) [lindex $slew_seeds 0 1] [lindex $slew_seeds 0 0]]
} else {
  puts "eco: no signal input pin above $::env(ECO_SIGNAL_SLEW_PS) ps with the extraction"
}

# repair
remove_fillers
set block [ord::get_db_block]
set before [eco_snapshot $block]
global_route -start_incremental
# repair_design takes no parasitics source of its own on a routed block, so the
# nets that it changes get placement estimates.
est::set_parasitics_src placement
set signal_slew_buffers [eco_signal_slew_step $slew_seeds]
puts "eco: $signal_slew_buffers signal slew buffers"

# Port registers: every register that an input port reaches or that reaches an
# output port, apart from the clock ports. This is a superset of the registers
# at the ports, so its mean lies a little later than theirs.
proc eco_port_registers {} {
  set regs {}
  foreach port [get_ports -filter "direction == output"] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {![get_property $pin is_port]} {
        dict set regs [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set sources [get_full_name $source] 1
    }
  }
  foreach port [get_ports -filter "direction == input"] {
    if {[dict exists $sources [get_full_name $port]]} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {![get_property $pin is_port]} {
        dict set regs [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  set result {}
  foreach reg [dict keys $regs] {
    set pin [get_pins -quiet $reg/CLK]
    if {[llength $pin] == 1} {
      lappend result [get_full_name $pin]
    }
  }
  return $result
}

# Each port register's clock latency against the mean of its clock's
# registers, at each corner, as the constraints measure it for the port
# budgets (::clock_arrival::measure, midway between early and late): a dict
# of clock pin to {clock corner deviation_ps}.
proc eco_port_deviations {stage regs} {
  set found {}
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} continue
    set latency {}
    dict for {pin corners} $pins {
      dict set latency [sta::get_full_name $pin] $corners
    }
    dict for {corner mean} $means {
      set deviations {}
      foreach reg $regs {
        if {![dict exists $latency $reg $corner]} continue
        set deviation [sta::time_sta_ui [expr {[dict get $latency $reg $corner] - $mean}]]
        lappend deviations $deviation
        dict lappend found $reg [list $name $corner $deviation]
      }
      if {[llength $deviations]} {
        puts [format "eco: port registers %s %s %s: %d, mean of all its registers %.1f ps, deviation %.1f to %.1f ps" \
          $stage $name $corner [llength $deviations] [sta::time_sta_ui $mean] \
          [tcl::mathfunc::min {*}$deviations] [tcl::mathfunc::max {*}$deviations]]
      }
    }
  }
  return $found
}

# Late port registers. In run R12, u_neq.g_group[1].g_slot[1].low_read[1],
# the first register of a scan chain and so a port register of the func mode
# as well (its SI pin is timed from scan_in[12]), saw the clock 50.6 ps after
# the mean at SS, against 44.4 allowed: it sits at the end of a high-half
# clock gate's tree, which arrives later than the mean. Each port register
# more than ECO_PORT_LATE_PS late at some corner has its clock pin moved from
# its leaf net to the input net of the buffer that drives that net, which is
# the same clock one buffer earlier. It is measured again after each round, up
# to ECO_PORT_LATE_ROUNDS; a register whose leaf driver is not a buffer stays.
proc eco_port_late_step {regs} {
  set moved 0
  set stage before
  for {set round 1} {$round <= $::env(ECO_PORT_LATE_ROUNDS)} {incr round} {
    set late {}
    dict for {reg deviations} [eco_port_deviations $stage $regs] {
      foreach deviation $deviations {
        if {[lindex $deviation 2] > $::env(ECO_PORT_LATE_PS)} {
          dict set late $reg [lindex $deviation 2]
          break
        }
      }
    }
    if {![dict size $late]} break
    dict for {reg deviation} $late {
      set iterm [sta::sta_to_db_pin [get_pins $reg]]
      set net [$iterm getNet]
      set driver NULL
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        puts [format "eco: late port register %s (%+.1f ps) stays: its leaf net %s has no buffer driver" \
          $reg $deviation [$net getName]]
        continue
      }
      set input [[$driver findITerm A] getNet]
      puts [format "eco: late port register %s (%+.1f ps) moved from %s to %s (round %d)" \
        $reg $deviation [$net getName] [$input getName] $round]
      $iterm disconnect
      $iterm connect $input
      incr moved
    }
    set stage "after late round $round"
  }
  if {$moved > 0} {
    eco_port_deviations "after late rounds" $regs
  }
  return $moved
}

set port_late_moves [eco_port_late_step [eco_port_registers]]
puts "eco: $port_late_moves late port-register clock pins moved"
repair_design -verbose
# On a routed block repair_timing builds a net's buffer tree from its global
# route to buffer, clone or remove buffers, and stops there with RSZ-0074, so
# setup is repaired by sizing, threshold swaps and pin swaps only.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Hold repair can stop short of the margin (RSZ-0064), so the endpoints left
# inside it are listed.
puts "eco: endpoints below the hold margin of $::env(ECO_HOLD_MARGIN) ps"
report_checks -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 1000 -endpoint_path_count 1 -format end
set hold_violations [sta::endpoint_violation_count min]

# changes made by repair
set after [eco_snapshot $block]
set changes {inserted 0 resized 0 moved 0 rewired 0 removed 0}
set buffers 0
set free {}
set nets {}
dict for {name state} $after {
  lassign $state master location orient pins
  if {![dict exists $before $name]} {
    set change inserted
    if {[get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
      incr buffers
    }
  } else {
    lassign [dict get $before $name] old_master old_location old_orient old_pins
    if {$master ne $old_master} {
      set change resized
    } elseif {$location ne $old_location || $orient ne $old_orient} {
      set change moved
    } elseif {$pins ne $old_pins} {
      set change rewired
    } else {
      continue
    }
    foreach {pin net} $old_pins {
      dict set nets $net 1
    }
  }
  dict incr changes $change
  if {$change ne "rewired"} {
    dict set free $name 1
  }
  foreach {pin net} $pins {
    dict set nets $net 1
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    dict incr changes removed
    foreach {pin net} [lindex $state 3] {
      dict set nets $net 1
    }
  }
}
puts "eco: repair changes $changes, $buffers buffers"

# Detailed placement moves only the new, resized and moved cells. Every other
# placed cell is locked for it and released after.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# the legalization padding of the placement stage (flow/config.mk)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins were added, changed or moved
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Incremental global routing also drops the wires of the nets it routes again,
# which includes nets of moves that repair tried and undid, so the nets to be
# routed are counted from the database.
set rerouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set rerouted [$net getName] 1
  }
}
set stream [open $reports/5_4_eco_nets.txt w]
puts $stream [join [dict keys $rerouted] \n]
close $stream

# The router takes its layers from the database, as in the flow.
set tech [ord::get_db_tech]
if {[$block getMinRoutingLayer] != [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    || [$block getMaxRoutingLayer] != [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
  error "eco: the database does not route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

write_db $::env(ECO_PLACED)
puts "eco: [dict get $changes inserted] cells inserted ($buffers buffers), [dict get $changes resized] resized,\
 [dict get $changes removed] removed, [dict get $changes rewired] rewired"
puts "eco: [dict size $rerouted] nets to route, $hold_violations hold endpoints below zero after repair"
puts "eco: repair done in [expr {[clock seconds] - $start}] s"
