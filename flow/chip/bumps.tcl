# Bump sites for signoff's static drop, one a rail every 50 um: every
# other M9 strap of the net, where it crosses every other M8 strap of it.
read_db $::env(CHIP_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc strap_centres {net layer axis} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$axis eq "x"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

set out [open $::env(CHIP_BUMPS) w]
puts $out "# written by flow/chip/bumps.tcl from the placed database"
puts $out "\[power\]"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set columns [strap_centres $net M9 x]
  set rows [strap_centres $net M8 y]
  if {[llength $columns] < 2 || [llength $rows] < 2} {
    error "bumps: $name has [llength $columns] M9 and [llength $rows] M8 straps"
  }
  set points {}
  foreach x [lmap {a b} $columns {set a}] {
    foreach y [lmap {a b} $rows {set a}] {
      lappend points [format {["M9", %.3f, %.3f]} [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
  }
  puts $out "sources.$name = \[[join $points {, }]\]"
  puts "bumps: $name [llength $points] bumps"
}
close $out
