set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $micron}]

# clock in the middle of the bottom edge, resets and mode beside it
set clock_x [expr {round(0.5 * $width / 0.144) * 0.144}]
place_pin -pin_name clk_in -layer M5 -location [list $clock_x 0] -force_to_die_boundary
set offset 2.88
foreach pin {rst_core_n rst_coder_n mode_half} {
  place_pin -pin_name $pin -layer M5 -location [list [expr {$clock_x + $offset}] 0] -force_to_die_boundary
  set offset [expr {$offset + 1.44}]
}

# pixel inputs on the left edge, settings on top, output and statistics on the right
set groups [dict create left {} top {} right {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match pix_* $name]} {
    dict lappend groups left $name
  } elseif {[string match cfg_* $name]} {
    dict lappend groups top $name
  } elseif {[string match out_* $name] || [string match stat_* $name]} {
    dict lappend groups right $name
  }
}
dict for {side pins} $groups {
  set_io_pin_constraint -pin_names $pins -region $side:*
}
