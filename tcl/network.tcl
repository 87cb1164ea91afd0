namespace eval calamansi::network {}

proc calamansi::network::names {objects} {
  set out {}
  foreach object $objects {
    lappend out [get_full_name $object]
  }
  return $out
}

proc calamansi::network::clock_names {pin} {
  return [lsort [names [get_property $pin clocks]]]
}

# a pin as [inst pin], a top-level port as [PIN name]
proc calamansi::network::ref {pin} {
  if {[catch {get_property $pin lib_pin_name} port]} {
    return [list PIN [get_full_name $pin]]
  }
  return [list [get_full_name [get_cells -of_objects $pin]] $port]
}

proc calamansi::network::is_port {object} {
  return [expr {[get_ports -quiet [get_full_name $object]] ne "" && [string first / [get_full_name $object]] < 0}]
}

proc calamansi::network::driver_and_loads {net} {
  set driver {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend driver $pin
    } else {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend driver $port
    } else {
      lappend loads $port
    }
  }
  return [list $driver $loads]
}

proc calamansi::network::arc_enabled {from to} {
  foreach edge [get_timing_edges -from $from -to $to] {
    if {[sta::edge_disable_reason $edge] eq ""} {
      return 1
    }
  }
  return 0
}

proc calamansi::network::cell_pins {cell direction} {
  set out {}
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin direction] eq $direction} {
      lappend out $pin
    }
  }
  return $out
}

proc calamansi::network::is_sequential {cell} {
  foreach pin [cell_pins $cell input] {
    if {[get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

# pins from each generated clock's source back to the register that makes it
proc calamansi::network::source_paths {} {
  set marked {}
  set stack {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      lappend stack {*}[get_property $clock sources]
    }
  }
  while {[llength $stack]} {
    set pin [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set name [get_full_name $pin]
    if {[dict exists $marked $name] || [is_port $pin]} {
      continue
    }
    dict set marked $name 1
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin direction] eq "output"} {
      if {[is_sequential $cell]} {
        continue
      }
      foreach input [cell_pins $cell input] {
        if {[arc_enabled $input $pin]} {
          lappend stack $input
        }
      }
    } else {
      lassign [driver_and_loads [get_nets -of_objects $pin]] driver
      lappend stack {*}$driver
    }
  }
  return $marked
}

# the clock network of the current mode, traced from the root ports
proc calamansi::network::trace {roots partitions} {
  sta::worst_slack_cmd max
  set on_source_path [source_paths]

  set cells {}
  set nets {}
  set sinks {}
  set queue {}
  foreach root $roots {
    set port [get_ports -quiet $root]
    if {$port eq ""} {
      error "clock root $root is not a port"
    }
    lappend queue [get_nets [[[[ord::get_db_block] findBTerm $root] getNet] getName]]
  }
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    lassign [driver_and_loads $net] driver loads
    set load_refs {}
    foreach load $loads {
      set load_ref [ref $load]
      set clocks [clock_names $load]
      if {[lindex $load_ref 0] eq "PIN"} {
        lappend load_refs $load_ref
        dict set sinks $load_ref [dict create kind register master {} clocks $clocks]
        continue
      }
      set cell [get_cells -of_objects $load]
      set inst [lindex $load_ref 0]
      set master [get_property $cell ref_name]
      set library_cell [sta::find_liberty_cell $master]
      if {[dict exists $partitions $master]} {
        lappend load_refs $load_ref
        dict set sinks $load_ref [dict create kind partition master $master clocks $clocks]
        continue
      }
      if {$library_cell eq "NULL" || $library_cell eq ""} {
        lappend load_refs $load_ref
        dict set sinks $load_ref [dict create kind register master $master clocks $clocks]
        continue
      }
      set sequential [get_property $load is_register_clock]
      if {!$sequential && [is_sequential $cell]} {
        continue
      }
      set arcs {}
      set outputs {}
      foreach output [cell_pins $cell output] {
        set output_name [get_full_name $output]
        if {$sequential} {
          set active [dict exists $on_source_path $output_name]
          set structural $active
        } else {
          set active [expr {[arc_enabled $load $output]
            && ([llength $clocks] || [dict exists $on_source_path [get_full_name $load]])}]
          set structural [llength [get_timing_edges -from $load -to $output]]
        }
        if {$active} {
          lappend arcs [list [lindex $load_ref 1] [get_property $output lib_pin_name]]
        }
        if {$structural} {
          lappend outputs $output
        }
      }
      if {$sequential && ![llength $outputs]} {
        lappend load_refs $load_ref
        dict set sinks $load_ref [dict create kind register master $master clocks $clocks]
        continue
      }
      if {!$sequential && ![llength $outputs]} {
        continue
      }
      lappend load_refs $load_ref
      dict set sinks $load_ref [dict create kind logic master $master clocks $clocks \
        active [expr {[llength $arcs] > 0}]]
      if {![dict exists $cells $inst]} {
        dict set cells $inst [dict create master $master output {} arcs {}]
      }
      set known [dict get $cells $inst arcs]
      dict set cells $inst arcs [lsort -unique [concat $known $arcs]]
      foreach out_pin $outputs {
        dict set cells $inst output [get_property $out_pin lib_pin_name]
        # the tree builder's dummy loads have outputs without a net
        set out_net [get_nets -of_objects $out_pin]
        if {$out_net ni {"" NULL}} {
          lappend queue $out_net
        }
      }
    }
    set driver_ref {}
    if {[llength $driver]} {
      set driver_ref [ref [lindex $driver 0]]
    }
    dict set nets $net_name [dict create driver $driver_ref sinks $load_refs]
  }

  set clocks {}
  foreach clock [all_clocks] {
    dict set clocks [get_full_name $clock] [dict create \
      generated [get_property $clock is_generated] \
      period [get_property $clock period] \
      sources [names [get_property $clock sources]]]
  }
  return [dict create cells $cells nets $nets sinks $sinks clocks $clocks]
}

# generated clocks as written by write_sdc
proc calamansi::network::generated_clocks {sdc_text clocks} {
  set reader [interp create -safe]
  foreach command {get_ports get_pins get_clocks get_nets} {
    $reader alias $command calamansi::network::echo_object
  }
  $reader eval {
    set ::found {}
    proc create_generated_clock {args} { lappend ::found $args }
    proc unknown {args} {}
  }
  $reader eval $sdc_text
  set found [$reader eval {set ::found}]
  interp delete $reader

  set out {}
  foreach arguments $found {
    set entry [dict create name {} master {} pin {} divide_by 1 multiply_by 1 source {}]
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      switch -- $word {
        -name { dict set entry name [lindex $arguments [incr i]] }
        -source { dict set entry source [lindex $arguments [incr i]] }
        -master_clock { dict set entry master [lindex $arguments [incr i]] }
        -divide_by { dict set entry divide_by [lindex $arguments [incr i]] }
        -multiply_by { dict set entry multiply_by [lindex $arguments [incr i]] }
        -add - -invert - -combinational {}
        -edges - -edge_shift - -duty_cycle {
          error "create_generated_clock option $word is not supported"
        }
        default { dict set entry pin $word }
      }
    }
    if {[dict get $entry master] eq ""} {
      dict for {name clock} $clocks {
        if {![dict get $clock generated] && [dict get $entry source] in [dict get $clock sources]} {
          dict set entry master $name
        }
      }
    }
    if {[dict get $entry master] eq ""} {
      error "generated clock [dict get $entry name] has no master clock"
    }
    lappend out $entry
  }
  return $out
}

proc calamansi::network::echo_object {args} {
  return [lindex $args end]
}
