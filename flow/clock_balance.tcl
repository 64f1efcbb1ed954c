# The tree builder gives the ungated registers a tree of their own,
# clk_core_regs, behind a chain of delay buffers at the root that is meant to
# make them arrive with the registers behind the clock gates. In R3's tree
# (C3) they arrived later: 450 to 564 ps against 405 to 506 ps, and the worst
# setup paths at every stage ran from ungated registers (the window's phase,
# the normal-equation unit's token, the engines' operands) into gated ones.
# Their mean arrival equalled the gated registers' (492.8 and 494.2 ps at SS
# with placement parasitics), but the late tail of the ungated tree launches
# the critical paths. With the first of the six delay buffers taken out, the
# ungated registers moved 24 ps earlier and setup TNS fell from -10.54 to
# -3.25 ns (881 to 360 endpoints); without the second as well, it stayed at
# -3.35 ns, and without three, the worst slack fell from -28.4 to -42.2 ps.
# clock_balance_regs therefore takes delay buffers out of that chain, from
# the root end, while each one taken out improves setup TNS by a tenth or
# more, and puts back the first that does not.

# mean clock arrival (max, rise) of the gated and of the ungated flip-flops
proc clock_balance_means {} {
  set gated 0.0
  set gated_count 0
  set ungated 0.0
  set ungated_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival eq ""} continue
    if {[string match *clk_core_regs [$net getName]]} {
      set ungated [expr {$ungated + $arrival}]
      incr ungated_count
    } else {
      set gated [expr {$gated + $arrival}]
      incr gated_count
    }
  }
  if {$gated_count == 0 || $ungated_count == 0} {
    error "clock_balance: no gated or no ungated flip-flops on clk_core ($gated_count, $ungated_count)"
  }
  return [list [expr {$gated / $gated_count}] $gated_count [expr {$ungated / $ungated_count}] $ungated_count]
}

# the delay buffers of the single-load chain that drives clk_core_regs, root
# end first
proc clock_balance_chain {} {
  set block [ord::get_db_block]
  set net [$block findNet clk_core_regs]
  if {$net eq "NULL"} {
    error "clock_balance: no net clk_core_regs"
  }
  set chain {}
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    # the driver belongs to the chain only if its input feeds nothing else
    set loads 0
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} break
    # the register tree's own root buffer stays
    if {[string match delaybuf_* [$driver getName]]} {
      set chain [linsert $chain 0 $driver]
    }
    set net $input
  }
  return $chain
}

proc clock_balance_tns {} {
  estimate_parasitics -placement
  return [expr {1e9 * [sta::total_negative_slack_cmd max]}]
}

proc clock_balance_regs {} {
  set block [ord::get_db_block]
  set removed 0
  set tns [clock_balance_tns]
  lassign [clock_balance_means] gated gated_count ungated ungated_count
  puts [format "clock_balance: gated flip-flops %.1f ps (%d), ungated %.1f ps (%d), setup TNS %.2f ns, chain of %d buffers" \
    $gated $gated_count $ungated $ungated_count $tns [llength [clock_balance_chain]]]
  while {1} {
    set chain [clock_balance_chain]
    if {[llength $chain] == 0} break
    # take the root end buffer out: its loads move to its input net
    set buffer [lindex $chain 0]
    set name [$buffer getName]
    set master [$buffer getMaster]
    set location [$buffer getLocation]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set output_name [$output getName]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    set trial [clock_balance_tns]
    lassign [clock_balance_means] gated gated_count ungated ungated_count
    puts [format "clock_balance: without %s, gated %.1f ps, ungated %.1f ps, setup TNS %.2f ns" \
      $name $gated $ungated $trial]
    # kept while setup TNS improves by a tenth or more
    if {$trial > 0.9 * $tns} {
      set tns $trial
      incr removed
      continue
    }
    # put back
    set output [odb::dbNet_create $block $output_name]
    $output setSigType CLOCK
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    global_connect
    set tns [clock_balance_tns]
    puts [format "clock_balance: %s put back, setup TNS %.2f ns" $name $tns]
    break
  }
  puts "clock_balance: $removed delay buffers taken out"
  return $removed
}
