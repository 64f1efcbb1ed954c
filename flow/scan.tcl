proc scan_replace_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  set swaps {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge size flavor]} {
      if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        error "[$inst getName] ($master) has no scan twin"
      }
      continue
    }
    set twin [$db findMaster SDF${edge}x${size}_${flavor}]
    if {$twin eq "NULL"} {
      error "no scan twin for [$inst getName] ($master)"
    }
    lappend swaps $inst $twin
  }

  # The scan twin has two more pins, which swapMaster refuses, so the
  # flip-flop is created again under its own name.
  foreach {inst twin} $swaps {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    incr count
  }
  puts "scan: $count flip-flops swapped to scan flip-flops"
}

# the clock port that reaches a clock pin, through clock gates and buffers
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "clock of [[$iterm getInst] getName] does not come from a port"
}

proc scan_stitch_chains {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core_chains 15

  # flip-flops by clock
  set core_flops {}
  set cfg_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set entry [list $inst $x $y]
    switch [scan_clock_port [$inst findITerm CLK]] {
      clk_core { lappend core_flops $entry }
      clk_cfg { lappend cfg_flops $entry }
      default { error "[$inst getName] is on an unknown clock" }
    }
  }

  # chains by location
  # Each core chain takes one horizontal band of flip-flops, runs east along its
  # upper half and back west along its lower half, so both ends are near the
  # scan ports on the west edge. clk_cfg has chain 15 to itself.
  set core_flops [lsort -real -index 2 $core_flops]
  set total [llength $core_flops]
  set chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set band [lrange $core_flops [expr {$chain * $total / $core_chains}] \
      [expr {($chain + 1) * $total / $core_chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -real -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -real -index 1 [lrange $band $half end]]
    lappend chains [concat $upper $lower]
  }
  lappend chains [lsort -real -index 2 [lsort -real -index 1 $cfg_flops]]

  set scan_en [[$block findBTerm scan_en] getNet]
  set test_mode [[$block findBTerm test_mode] getNet]
  set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
  set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
  set chain 0
  foreach flops $chains {
    if {[llength $flops] == 0} {
      error "scan chain $chain is empty"
    }

    # A synchronizer's first stage may be metastable, so it never drives a
    # scan output: move it ahead of the last flip-flop that is not one.
    set last [expr {[llength $flops] - 1}]
    if {[regexp {(^|[./])stage1\M} [[lindex $flops $last 0] getName]]} {
      for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
        if {![regexp {(^|[./])stage1\M} [[lindex $flops $k 0] getName]]} break
      }
      if {$k < 0} {
        error "scan chain $chain holds only synchronizer first stages"
      }
      set moved [lindex $flops $last]
      lset flops $last [lindex $flops $k]
      lset flops $k $moved
    }

    # scan_in, then QN to SI along the chain
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    set link 0
    foreach entry $flops {
      set inst [lindex $entry 0]
      [$inst findITerm SE] connect $scan_en
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_${chain}_$link"]
        $output connect $net
      }
      incr link
    }

    # scan_out, low unless test_mode is set
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      scan_remove_dead_ties $old
    }
    # The gate drives the port through a buffer of its own, as every port
    # that switches has one.
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $out_net
    set gate_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $gate_net
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $out_net
    # Left free, the buffer was removed by a later repair and the gate drove
    # the port again (run R3, sign-off port_buffers). global_connect passes
    # over a dont_touch instance, so its supply pins are joined here.
    scan_connect_supply $buffer
    $buffer setDoNotTouch 1
    lassign [lrange [lindex $flops end] 1 2] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    # beside the port, on the west edge
    lassign [scan_port_location $scan_out] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $flops] flip-flops, ends at [[lindex $flops end 0] getName]"
    incr chain
  }
}

# the supply pins of a cell made here, to the block's one power and one ground
# net
proc scan_connect_supply {inst} {
  set supplies {POWER {} GROUND {}}
  foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {[$net isSpecial] && [dict exists $supplies $type]} {
      dict lappend supplies $type $net
    }
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {![dict exists $supplies $type]} continue
    set nets [dict get $supplies $type]
    if {[llength $nets] != 1} {
      error "scan: [llength $nets] $type nets for [$inst getName]"
    }
    $iterm connect [lindex $nets 0]
  }
}

# a tie cell left without loads once scan_out is rewired
proc scan_remove_dead_ties {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach tie $ties {
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}

# a point just inside the core next to a port's pin, or the core's centre when
# the pin is not placed yet
proc scan_port_location {bterm} {
  set block [$bterm getBlock]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x == 0 && $y == 0} {
    return [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  set x [expr {max([$core xMin], min([$core xMax] - 2000, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, $y))}]
  return [list $x $y]
}
