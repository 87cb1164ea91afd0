source [file join [file dirname [info script]] load.tcl]

foreach name {VIEW_BLOCK VIEW_CORNER VIEW_MODEL_SLEW VIEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}

# the top derates the view's arcs itself, so only what a cell or instance takes
# beyond the design's own derate stays in the view (a memory with a single
# timing view, for one)
set design [dict create]
set objects {}
foreach command $derates {
  if {![regexp {^set_timing_derate((?:\s+-\w+)*)\s+([0-9.]+)\s*(.*)$} $command -> flags factor targets]} {
    error "views: cannot read '$command'"
  }
  set direction [expr {"-early" in $flags ? "early" : "late"}]
  set kinds [expr {"-net_delay" in $flags ? "net" : ("-cell_delay" in $flags ? "cell" : "cell net")}]
  if {$targets eq ""} {
    foreach kind $kinds {
      dict set design "$direction $kind" $factor
    }
  } else {
    lappend objects [list $flags $factor $targets "$direction [lindex $kinds 0]"]
  }
}
unset_timing_derate
foreach object $objects {
  lassign $object flags factor targets key
  set base [expr {[dict exists $design $key] ? [dict get $design $key] : 1.0}]
  set relative [format %.4f [expr {$factor / $base}]]
  puts "views: set_timing_derate$flags $relative $targets"
  eval "set_timing_derate $flags $relative $targets"
}

# scalar arcs are taken at this clock slew
foreach port $clock_ports {
  set_input_transition [expr {$::env(VIEW_MODEL_SLEW) / $time_scale}] [get_ports $port]
}

write_timing_model -library_name $::env(VIEW_BLOCK)_$::env(VIEW_CORNER) \
  -cell_name $::env(VIEW_BLOCK) $::env(VIEW_OUT)
