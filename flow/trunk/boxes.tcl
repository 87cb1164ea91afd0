# the placement boxes of flow/chip/boxes.tcl, then the trunk's cells and routed wires
source [file join [file dirname [info script]] .. chip boxes.tcl]
lappend auto_path [file normalize [file join [file dirname [info script]] .. .. tcl]]
package require calamansi

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(CHIP_BOXES) a]
foreach inst [$block getInsts] {
  if {[string match ctr_* [$inst getName]]} {
    set box [$inst getBBox]
    puts $out "trunk [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}] [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {![string match ctr_net_* [$net getName]]} {
    continue
  }
  foreach segment [calamansi::wire_segments $net] {
    lassign $segment layer x1 y1 x2 y2
    puts $out "wire [expr {$x1 / double($micron)}] [expr {$y1 / double($micron)}] [expr {$x2 / double($micron)}] [expr {$y2 / double($micron)}] [$net getName]"
  }
}
close $out
