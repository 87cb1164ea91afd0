# writes one line per placed instance: kind x0 y0 x1 y1 name (um)
read_db $::env(CHIP_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(CHIP_BOXES) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}] die"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [expr {[string match fakeram* [$master getName]] ? "memory" : "partition"}]
  } elseif {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
    set kind [expr {[string match *TAPCELL* [$master getName]] ? "tap" : "fixed"}]
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "$kind [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}] [$inst getName]"
}
close $out
