# The tree builder puts the SRAMs on its macro tree with the clock gates, far
# ahead of the registers that they exchange data with. Their clock pins are
# taken off clk_core before the tree is built and joined after it to a net of
# the ungated tree whose arrival matches the registers at their inputs.
proc clock_macros_detach {} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk_core"} {
      error "clock_macros: [$inst getName] is not clocked by clk_core"
    }
    $iterm disconnect
    lappend detached [$inst getName]
  }
  puts "clock_macros: [llength $detached] SRAM clock pins detached"
  set ::clock_macros_detached $detached
}

# nets of the ungated tree, from the port down to the leaves, each with the
# buffer that drives it (NULL for the port's own net)
proc clock_macros_tree_nets {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk_core] getNet]
  set nets [list [list $port_net NULL]]
  set queue [list $port_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      lappend nets [list $out $inst]
      lappend queue $out
    }
  }
  return $nets
}

# Each SRAM is joined to the net of the ungated tree, within reach of its
# clock pin, whose arrival is nearest the mean clock arrival of the registers
# that drive its inputs. Joined to the nearest ungated leaf net instead, the
# SRAMs were clocked about 74 ps after those registers in run C3, and the hold
# repair of R3 spent most of its time on the line buffer's data inputs.
proc clock_macros_attach {} {
  set block [ord::get_db_block]
  set ::clock_macros_targets [dict create]
  # one SRAM to a net, since a second long wire delays the first SRAM too
  set used [dict create]
  # The wire from the chosen net's driver to the clock pin adds about 1 ps a
  # micron at the SS corner (R3's tree-stage database: 57 ps over 53 um, 100 ps
  # over 86 um, on leaf nets).
  set reach 100.0
  set wire_delay 1.0
  estimate_parasitics -placement
  set candidates {}
  foreach entry [clock_macros_tree_nets] {
    lassign $entry net driver
    if {$driver eq "NULL"} continue
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    lassign [$driver getLocation] x y
    lappend candidates [list $net $x $y $arrival]
  }
  if {[llength $candidates] == 0} {
    error "clock_macros: clk_core has no buffered tree"
  }

  foreach name $::clock_macros_detached {
    set inst [$block findInst $name]
    # mean clock arrival of the registers in the fan-in of the SRAM's inputs
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
        lappend inputs [get_pins $name/[[$iterm getMTerm] getName]]
      }
    }
    set sum 0.0
    set count 0
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $start is_port]} continue
      set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
      if {$clock_pin eq ""} continue
      set arrival [get_property $clock_pin arrival_max_rise]
      if {$arrival eq ""} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {$count == 0} {
      error "clock_macros: no clocked register drives $name"
    }
    set target [expr {$sum / $count}]

    set pin [[$inst findITerm clk] getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best NULL
    set nearest NULL
    foreach candidate $candidates {
      lassign $candidate net x y arrival
      set distance [ord::dbu_to_microns [expr {abs($x - $px) + abs($y - $py)}]]
      if {$nearest eq "NULL" || $distance < [lindex $nearest 1]} {
        set nearest [list $net $distance $arrival]
      }
      if {$distance > $reach || [dict exists $used [$net getName]]} continue
      set error [expr {abs($arrival + $wire_delay * $distance - $target)}]
      if {$best eq "NULL" || $error < [lindex $best 3]} {
        set best [list $net $distance $arrival $error]
      }
    }
    if {$best eq "NULL"} {
      set best $nearest
    }
    lassign $best net distance arrival
    [$inst findITerm clk] connect $net
    dict set used [$net getName] 1
    puts [format "clock_macros: %s on %s, %.1f um from its driver, driver arrival %.1f ps, registers at its inputs %.1f ps (%d)" \
      $name [$net getName] $distance $arrival $target $count]
    dict set ::clock_macros_targets $name $target
  }

  # long wires to the SRAMs get buffers
  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement
  foreach name $::clock_macros_detached {
    puts [format "clock_macros: %s clock arrival %.1f ps against %.1f ps at the registers at its inputs" $name \
      [get_property [get_pins $name/clk] arrival_max_rise] [dict get $::clock_macros_targets $name]]
  }
}
