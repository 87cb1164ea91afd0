set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $micron}]
set height [expr {double([$die dy]) / $micron}]

# clock at 30% of the bottom edge, reset beside it
set clock_x [expr {round(0.30 * $width / 0.144) * 0.144}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.072 0.288} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$clock_x + 1.44}] 0] -pin_size {0.072 0.288} \
  -force_to_die_boundary

# buses on the side edges below the memories, static settings on the top edge
set memory_bottom $height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set y [expr {double([[$inst getBBox] yMin]) / $micron - 1.0}]
    set memory_bottom [expr {min($memory_bottom, $y)}]
  }
}
set inputs {}
set outputs {}
set settings {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match s_* $name]} {
    lappend inputs $name
  } elseif {[string match m_* $name]} {
    lappend outputs $name
  } elseif {[string match cfg_* $name]} {
    lappend settings $name
  }
}
set_io_pin_constraint -pin_names $inputs -region left:2-$memory_bottom
set_io_pin_constraint -pin_names $outputs -region right:2-$memory_bottom
set_io_pin_constraint -pin_names $settings -region top:*
