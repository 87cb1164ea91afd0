set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]

set input_memory {}
set output_memory {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match *input_buffer* [$inst getName]]} {
    lappend input_memory [$inst getName]
  } elseif {[string match *output_buffer* [$inst getName]]} {
    lappend output_memory [$inst getName]
  }
}
if {[llength $input_memory] != 1 || [llength $output_memory] != 1} {
  error "expected one input and one output memory, found {$input_memory} and {$output_memory}"
}

# both memories at the top corners with their pins facing the core, which
# leaves the lower left and right edges free for the bus pins
set row 0.27
set site 0.054
foreach {name orientation} [list $input_memory MY $output_memory R0] {
  set master [[$block findInst $name] getMaster]
  set memory_width [expr {double([$master getWidth]) / $micron}]
  set memory_height [expr {double([$master getHeight]) / $micron}]
  set bottom [expr {floor(($core_top - $memory_height) / $row) * $row}]
  if {$orientation eq "MY"} {
    set left $core_left
  } else {
    set left [expr {floor(($core_right - $memory_width) / $site) * $site}]
  }
  place_macro -macro_name $name -location [list $left $bottom] -orientation $orientation
}
