# env: DB (.odb), OUT (text file: unit x0 y0 x1 y1 in um, one instance a line)
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set die [$block getDieArea]
puts $out "die 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {![regexp {^(g_engine\\?\[\d+\\?\]|u_[a-z_]+)} [$inst getName] -> unit]} {
    set unit other
  }
  set box [$inst getBBox]
  puts $out "[string map {\\ {}} $unit] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $out
