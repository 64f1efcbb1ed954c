# env: DB (placed or routed .odb), OUT (folder for subotica_icp.v and chains.json)
set out $::env(OUT)
file mkdir $out
read_db $::env(DB)
set block [ord::get_db_block]

# netlist without physical-only cells
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [lsearch -exact $physical [$master getName]] >= 0} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/subotica_icp.v

# the input port behind a net, through buffers, inverters and clock gates
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Scan loads of a net, as {kind object inverted}. Buffers and inverters on the
# way are followed, and so is the scan_out gate, whose other input is test_mode.
proc scan_loads {net inverted} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set next ""
    if {[string match SDF* $master]} {
      if {$pin eq "SI"} {
        lappend loads [list flop $inst $inverted]
      }
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set next [list Y $inverted]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set next [list Y [expr {!$inverted}]]
    } elseif {[string match AND2* $master]} {
      set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
      if {[source_port [$other getNet]] eq "test_mode"} {
        set next [list Y $inverted]
      }
    }
    if {$next ne ""} {
      set output [[$inst findITerm [lindex $next 0]] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_loads $output [lindex $next 1]]
      }
    }
  }
  return $loads
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# chains from scan_in to scan_out
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
set entries {}
set traced 0
for {set chain 0} {$chain < 16} {incr chain} {
  set problem ""
  set flops {}
  set clocks {}
  set inverted 0
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  if {$net eq "NULL"} {
    set problem "scan_in\[$chain\] is not connected"
  }
  set visited [dict create]
  while {$problem eq ""} {
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after [llength $flops] flip-flops"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        set problem "reaches [$object getName]"
      }
      break
    }
    set name [$object getName]
    if {[dict exists $visited $name]} {
      set problem "loops back to $name"
      break
    }
    dict set visited $name 1
    lappend flops $name
    set clock [source_port [[$object findITerm CLK] getNet]]
    if {[lsearch -exact $clocks $clock] < 0} {
      lappend clocks $clock
    }
    set inverted [expr {!$inverted}]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      set problem "$name QN is not connected"
    }
  }
  incr traced [llength $flops]
  set entry "    {\"chain\": $chain, \"clock\": [json_string [join $clocks ,]], \"length\": [llength $flops], "
  append entry "\"inverted\": [expr {$inverted ? "true" : "false"}], \"problem\": [json_string $problem],\n"
  # names as the netlist spells them, without the database's escapes
  set names [lmap name $flops {json_string [string map {\\ {}} $name]}]
  append entry "     \"flops\": \[[join $names {, }]\]}"
  lappend entries $entry
  puts "chain $chain: [llength $flops] flip-flops on [join $clocks ,][expr {$problem eq "" ? "" : ", $problem"}]"
}

set file [open $out/chains.json w]
puts $file "{\"database\": [json_string [file normalize $::env(DB)]], \"flops\": $flop_count, \"chains\": \["
puts $file "[join $entries ",\n"]\n\]}"
close $file
puts "$traced of $flop_count scan flip-flops on the chains"
