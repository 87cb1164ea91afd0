foreach name {VIEW_LIBS VIEW_ODB VIEW_SDC VIEW_SPEF VIEW_WORK VIEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
foreach file [concat $::env(VIEW_LIBS) $::env(VIEW_ODB) $::env(VIEW_SDC) $::env(VIEW_SPEF)] {
  if {![file readable $file]} {
    error "views: cannot read $file"
  }
}

# one corner only
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The block's constraints without driving cells, which write_timing_model
# would otherwise count into every arc, and without input delays, which the
# model session sets at the clock edge itself.
set source [open $::env(VIEW_SDC)]
set text [read $source]
close $source
set kept {}
set derates {}
set dropped 0
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if {[string index $line end] eq "\\" || ![info complete $command]} {
    continue
  }
  if {[regexp {^\s*set_(driving_cell|input_delay)\M} $command]} {
    incr dropped
  } else {
    append kept $command
  }
  if {[regexp {^\s*set_timing_derate\M} $command]} {
    lappend derates [string trim $command]
  }
  set command ""
}
set view_sdc [file join $::env(VIEW_WORK) [file rootname [file tail $::env(VIEW_OUT)]]_constraints.sdc]
set sink [open $view_sdc w]
puts -nonewline $sink $kept
close $sink
puts "views: dropped $dropped set_driving_cell and set_input_delay commands into $view_sdc"
read_sdc $view_sdc

read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# clock ports
set port_clocks [dict create]
set port_pins [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port] && [get_property $source direction] eq "input"} {
      dict lappend port_clocks [get_property $source full_name] $clock
      dict set port_pins [get_property $source full_name] $source
    }
  }
}
set clock_ports [lsort [dict keys $port_clocks]]
if {$clock_ports eq ""} {
  error "views: no clock is defined on an input port"
}

# user time unit in ps
set time_scale [expr {round([sta::unit_scale time] / 1e-15) / 1000.0}]
