set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $micron}]

# clock at 30% of the bottom edge on an M5 track, reset beside it
set clock_x [expr {0.012 + 0.048 * round((0.30 * $width - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$clock_x + 1.536}] 0] -force_to_die_boundary

# input bus left, output bus right, settings on top
set groups {left {} right {} top {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob -- $name {
    s_*     { dict lappend groups left $name }
    m_*     { dict lappend groups right $name }
    cfg_*   { dict lappend groups top $name }
  }
}
dict for {edge names} $groups {
  set_io_pin_constraint -pin_names $names -region $edge:*
}
