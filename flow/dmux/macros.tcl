set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $micron}]
set core_y [expr {double([$core yMin]) / $micron}]
set core_width [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getName]
  }
}
set memories [lsort $memories]
if {[llength $memories] != 2} {
  error "expected two frame buffers, found [llength $memories]"
}

# back to back with the pins facing outward, so each memory has a whole half of the core for hold buffers
set memory_width 8.36
set memory_height 42.0
set seam [expr {$core_x + round(0.55 * $core_width / 0.054) * 0.054}]
set bottom [expr {$core_y + round(0.5 * ($core_height - $memory_height) / 0.27) * 0.27}]
place_macro -macro_name [lindex $memories 0] -location [list [expr {$seam - $memory_width}] $bottom] -orientation R0
place_macro -macro_name [lindex $memories 1] -location [list $seam $bottom] -orientation MY
