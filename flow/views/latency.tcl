source [file join [file dirname [info script]] load.tcl]

foreach name {VIEW_CORNER VIEW_SLEWS VIEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
set slews [lsort -real $::env(VIEW_SLEWS)]

# each figure derated once
unset_timing_derate
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# registers and memories, which the timer counts as registers by their checks
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {$clocks eq ""} {
      error "views: clock pin [get_full_name $pin] has no clock"
    }
    foreach found $clocks {
      if {[get_full_name $found] eq [get_full_name $clock]} {
        lappend sinks $pin
      }
    }
  }
  # a memory without timing checks would drop out of the sinks unseen
  foreach cell [get_cells -hierarchical -filter "is_memory == 1"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0} {
        foreach found [get_property $pin clocks] {
          if {[get_full_name $found] eq [get_full_name $clock]} {
            error "views: memory clock pin [get_full_name $pin] is not a register clock pin"
          }
        }
      }
    }
  }
  return $sinks
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set result {}
foreach port $clock_ports {
  set clocks [dict get $port_clocks $port]
  if {[llength $clocks] != 1} {
    error "views: port $port carries [llength $clocks] clocks, one is supported"
  }
  set clock [lindex $clocks 0]
  set period [expr {[get_property $clock period] * $time_scale}]
  set sinks [clock_sinks $clock]
  if {$sinks eq ""} {
    error "views: clock port $port reaches no register or memory"
  }

  set net [[[dict get $port_pins $port] term] net]
  set pin_cap [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]

  set table [dict create late {mean {} min {} max {}} early {mean {} min {} max {}}]
  foreach slew $slews {
    set_input_transition [expr {$slew / $time_scale}] [get_ports $port]
    foreach {view property} {late arrival_max_rise early arrival_min_rise} {
      set arrivals {}
      foreach pin $sinks {
        set arrival [expr {[get_property $pin $property] * $time_scale}]
        # an arrival past half the period came from the falling edge, so the tree inverts
        if {$arrival < 0 || $arrival > 0.5 * $period} {
          error "views: $view arrival $arrival ps at [get_full_name $pin] is not from the rising edge"
        }
        lappend arrivals $arrival
      }
      foreach key {min mean max} value [statistics $arrivals] {
        dict update table $view figures {
          dict lappend figures $key [format %.2f $value]
        }
      }
    }
  }
  dict set result $port [dict create \
    slew_ps $slews pin_cap_ff [format %.3f $pin_cap] \
    late [dict get $table late] early [dict get $table early] sinks [llength $sinks]]
  set memories 0
  foreach pin $sinks {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      incr memories
    }
  }
  puts "views: $port $::env(VIEW_CORNER) [llength $sinks] sinks ($memories memories), pin cap [format %.3f $pin_cap] fF"
}

set sink [open $::env(VIEW_OUT) w]
puts $sink $result
close $sink
