set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $micron}]
set core_y [expr {double([$core yMin]) / $micron}]
set core_width [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]

set recent [$block findInst recent_line]
set older [$block findInst older_line]
if {$recent eq "NULL" || $older eq "NULL"} {
  error "line buffer instances recent_line and older_line not found"
}

# Both face their pins (left edge, M4) to the logic at a third and two thirds
# of the core, so each has a channel of logic in front of it for the hold
# buffers that its inputs need.
set bottom [expr {$core_y + 0.27 * round(0.5 * ($core_height - 42.0) / 0.27)}]
foreach {inst fraction} [list $recent 0.36 $older 0.70] {
  set x [expr {$core_x + 0.054 * round($fraction * $core_width / 0.054)}]
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation R0
}
