source [file join [file dirname [info script]] load.tcl]

foreach name {VIEW_BLOCK VIEW_CORNER VIEW_MODEL_SLEW VIEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}

# the top derates the view's arcs itself
unset_timing_derate

# scalar arcs are taken at this clock slew
foreach port $clock_ports {
  set_input_transition [expr {$::env(VIEW_MODEL_SLEW) / $time_scale}] [get_ports $port]
}

write_timing_model -library_name $::env(VIEW_BLOCK)_$::env(VIEW_CORNER) \
  -cell_name $::env(VIEW_BLOCK) $::env(VIEW_OUT)
