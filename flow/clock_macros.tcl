# The tree builder puts the SRAMs on its macro tree with the clock gates, far
# ahead of the registers that they exchange data with. Their clock pins are
# taken off clk_core before the tree is built and joined after it to the leaf
# net of the nearest ungated register, so that an SRAM and its registers
# share the tree down to the leaf buffer.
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

# a leaf net that reaches the port through buffers alone
proc clock_macros_ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] eq "clk_core"}]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc clock_macros_attach {} {
  set block [ord::get_db_block]

  # ungated leaf nets of clk_core, by the place of their buffer
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$net getName]]} continue
    if {![clock_macros_ungated $net]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        dict set leaves [$net getName] [list $net $x $y]
      }
    }
  }
  if {[dict size $leaves] == 0} {
    error "clock_macros: no ungated leaf net of clk_core"
  }

  foreach name $::clock_macros_detached {
    set inst [$block findInst $name]
    set pin [[$inst findITerm clk] getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best NULL
    set best_distance 0
    dict for {leaf entry} $leaves {
      lassign $entry net x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    [$inst findITerm clk] connect $best
    puts [format "clock_macros: %s on %s, %.1f um from its leaf buffer" \
      $name [$best getName] [ord::dbu_to_microns $best_distance]]
  }

  # long leaf wires to the SRAMs get buffers
  estimate_parasitics -placement
  repair_clock_nets
}
