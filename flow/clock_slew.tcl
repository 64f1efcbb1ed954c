# Clock-pin slew at the flip-flops, repaired in the tree stage
# (flow/post_cts.tcl) with placement estimates, so that its buffers are
# placed, globally routed and detail-routed with the rest of the block.
#
# A leaf net of the tree whose registers lie on both sides of a macro reaches
# its far registers through long wires, and their clock pins see the wire's
# slew (run R11: 210 ps at TT behind u_neq's high-half gates, where 60 ps is
# allowed). The ECO stage has a step for this on the routed block
# (flow/eco.tcl); in run R14 it put in 418 buffers, whose nets the ECO
# stage's route then took 93 minutes to route with the rest of its changes.
# A probe of R14's global-routing database with placement estimates found
# 1,104 flip-flop clock pins above 40 ps at the slow corner, against 1,153
# with the routed extraction in the ECO stage, so the same selection can run
# here and leave the ECO stage's step the few pins that routing moves.
#
# Each flip-flop clock pin whose slew at its worst corner exceeds
# CTS_CLOCK_SLEW_PS seeds a group: the loads of its net within
# CTS_CLOCK_SLEW_RADIUS um of it (Manhattan) that no group holds yet. Each
# group gets one CTS_CLOCK_SLEW_BUFFER at its centre, so the long wire drives
# one buffer input in place of the registers. The pins are measured again
# after each round, up to CTS_CLOCK_SLEW_ROUNDS. The selection and grouping
# are the ECO stage's.

foreach name {CTS_CLOCK_SLEW_PS CTS_CLOCK_SLEW_RADIUS CTS_CLOCK_SLEW_BUFFER CTS_CLOCK_SLEW_ROUNDS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "clock slew: $name is not set"
  }
}

proc cts_clock_slew_centre {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flip-flop clock pins above the limit, worst first; slew_max is the largest
# slew over the loaded corners
proc cts_clock_slew_pins {limit} {
  set pins {}
  set seen 0
  foreach pin [all_registers -clock_pins] {
    # macros keep the tree of flow/clock_macros.tcl
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    incr seen
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "clock slew: no slew at [get_full_name $pin]"
    }
    if {$slew > $limit} {
      lappend pins [list [get_full_name $pin] $slew]
    }
  }
  if {$seen == 0} {
    error "clock slew: no flip-flop clock pin"
  }
  return [lsort -real -decreasing -index 1 $pins]
}

proc cts_clock_slew_step {} {
  set limit $::env(CTS_CLOCK_SLEW_PS)
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set radius [expr {round($::env(CTS_CLOCK_SLEW_RADIUS) * $dbu)}]
  set count 0
  for {set round 1} {$round <= $::env(CTS_CLOCK_SLEW_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set seeds [cts_clock_slew_pins $limit]
    if {![llength $seeds]} break
    puts [format "cts: clock slew round %d: %d flip-flop clock pins above %s ps at the worst corner, worst %.1f ps at %s" \
      $round [llength $seeds] $limit [lindex $seeds 0 1] [lindex $seeds 0 0]]
    set taken {}
    set groups {}
    foreach seed $seeds {
      set name [lindex $seed 0]
      if {[dict exists $taken $name]} continue
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      lassign [cts_clock_slew_centre $pin] sx sy
      set members {}
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set load_name [get_full_name $load]
        if {[dict exists $taken $load_name]} continue
        lassign [cts_clock_slew_centre $load] x y
        if {abs($x - $sx) + abs($y - $sy) <= $radius} {
          lappend members $load
          dict set taken $load_name 1
        }
      }
      lappend groups [list [get_full_name $net] $members]
    }
    foreach group $groups {
      lassign $group net_name members
      set xs 0
      set ys 0
      foreach load $members {
        lassign [cts_clock_slew_centre $load] x y
        incr xs $x
        incr ys $y
      }
      set x [expr {double($xs) / [llength $members] / $dbu}]
      set y [expr {double($ys) / [llength $members] / $dbu}]
      incr count
      puts [format "cts: clock slew buffer %d on %s for %d loads at (%.1f, %.1f)" $count $net_name [llength $members] $x $y]
      # insert_buffer appends a number to the names that it is given
      set buffer [insert_buffer -buffer_cell $::env(CTS_CLOCK_SLEW_BUFFER) -load_pins $members -location [list $x $y] \
        -buffer_name cts_clk_slew_$count -net_name cts_clk_slew_net_$count]
      set placed [[[ord::get_db_block] findInst [get_full_name $buffer]] getLocation]
      if {abs([lindex $placed 0] / double($dbu) - $x) > 5 || abs([lindex $placed 1] / double($dbu) - $y) > 5} {
        error "clock slew: buffer $count placed at $placed, not near ($x, $y)"
      }
    }
  }
  estimate_parasitics -placement
  set left [cts_clock_slew_pins $limit]
  if {[llength $left]} {
    puts [format "cts: after %d clock slew buffers, %d flip-flop clock pins above %s ps, worst %.1f ps at %s (placement estimates)" \
      $count [llength $left] $limit [lindex $left 0 1] [lindex $left 0 0]]
  } else {
    puts "cts: after $count clock slew buffers, no flip-flop clock pin above $limit ps (placement estimates)"
  }
  return $count
}
