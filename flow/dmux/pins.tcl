set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $micron}]

# clock at 30% of the bottom edge, reset beside it
set clock_x [expr {round(0.30 * $width / 0.144) * 0.144}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$clock_x + 1.44}] 0] -force_to_die_boundary

# input buses on the left edge, output bus on the right
set left {}
set right {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match s_* $name]} {
    lappend left $name
  } elseif {[string match m_* $name]} {
    lappend right $name
  }
}
set_io_pin_constraint -pin_names $left -region left:*
set_io_pin_constraint -pin_names $right -region right:*
