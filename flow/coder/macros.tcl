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
set memory_width 8.36
set memory_height 42.0
set row 0.27
set site 0.054
set bottom [expr {floor(($core_top - $memory_height) / $row) * $row}]
set right [expr {floor(($core_right - $memory_width) / $site) * $site}]
place_macro -macro_name $input_memory -location [list $core_left $bottom] -orientation MY
place_macro -macro_name $output_memory -location [list $right $bottom] -orientation R0
