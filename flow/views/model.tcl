source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] liberty.tcl]

foreach name {VIEW_BLOCK VIEW_CORNER VIEW_MODEL_SLEW VIEW_SLEWS VIEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
set block $::env(VIEW_BLOCK)
set slews [lsort -real $::env(VIEW_SLEWS)]
set cap_scale [expr {[sta::unit_scale capacitance] / 1e-15}]

# the design's own derate, and what a cell or instance takes beyond it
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
set relative {}
foreach object $objects {
  lassign $object flags factor targets key
  set base [expr {[dict exists $design $key] ? [dict get $design $key] : 1.0}]
  lappend relative "set_timing_derate$flags [format %.4f [expr {$factor / $base}]] $targets"
  puts "views: [lindex $relative end]"
}

proc clock_slew {slew} {
  foreach port $::clock_ports {
    set_input_transition [expr {$slew / $::time_scale}] [get_ports $port]
  }
}

# The model gives the clock-tree-path arcs and the list of arcs, scalar at
# the model slew. write_timing_model ignores set_timing_derate.
clock_slew $::env(VIEW_MODEL_SLEW)
unset_timing_derate
set model [file rootname $::env(VIEW_OUT)].model.lib
write_timing_model -library_name ${block}_$::env(VIEW_CORNER) -cell_name $block $model
set text [liberty::read_text $model]
set cell [liberty::cell $text $block]
set outputs [liberty::clocked_outputs $text $cell]
set arcs [liberty::check_arcs $text $cell]
if {![llength $outputs]} {
  error "views: $block has no clock-to-output arc"
}

# Every data input with a check is launched at its clock's edge. The arc is
# then a fixed offset (the clock's period and uncertainty) less the slack,
# which is checked against the model at the model slew and no derate.
set data_ports [dict create]
foreach arc $arcs {
  lassign $arc pin type related
  if {$related ni $clock_ports} {
    error "views: $pin is checked against $related, which is not a clock port"
  }
  dict set data_ports $pin [get_ports $pin]
  set_input_delay 0 -clock [lindex [dict get $port_clocks $related] 0] [get_ports $pin]
}
proc slack {pin type edge} {
  set side [expr {$type eq "setup_rising" ? "max" : "min"}]
  return [expr {[get_property [dict get $::data_ports $pin] slack_${side}_$edge] * $::time_scale}]
}
set offsets [dict create]
foreach arc $arcs {
  lassign $arc pin type related rise fall
  foreach edge {rise fall} value [list $rise $fall] {
    dict lappend offsets "$type $related" [expr {$value + [slack $pin $type $edge]}]
  }
}
dict for {kind values} $offsets {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {$high - $low > 0.5} {
    error "views: $kind arcs stand [format %.2f $low] to [format %.2f $high] ps from their slacks"
  }
  dict set offsets $kind [expr {($low + $high) / 2}]
}

# The top derates no setup or hold arc, so the checks take the block's own
# derate on the clock and data paths inside.
foreach command $derates {
  eval $command
}
set checks [dict create]
foreach clock $slews {
  clock_slew $clock
  foreach data $slews {
    set_input_transition [expr {$data / $time_scale}] [dict values $data_ports]
    foreach arc $arcs {
      lassign $arc pin type related
      foreach edge {rise fall} {
        dict lappend checks "$pin $type $related $edge $data" \
          [expr {[dict get $offsets "$type $related"] - [slack $pin $type $edge]}]
      }
    }
  }
}
set_input_transition 0 [dict values $data_ports]
set check_tables [dict create]
foreach arc $arcs {
  lassign $arc pin type related
  foreach edge {rise fall} {
    dict set check_tables "$pin $type $related" $edge \
      [lmap data $slews {dict get $checks "$pin $type $related $edge $data"}]
  }
}

# Clock-to-output from the latest and the earliest paths, with only the
# derate that a cell or instance takes beyond the design's, because the top
# derates delay arcs itself.
unset_timing_derate
foreach command $relative {
  eval $command
}
set output_ports [dict create]
foreach port [get_ports -filter "direction == output"] {
  dict set output_ports [get_full_name $port] $port
}
set loads {}
foreach output $outputs {
  lassign $output pin related index
  if {$related ni $clock_ports} {
    error "views: output $pin is clocked from $related, which is not a clock port"
  }
  if {$index ne [lsort -real -unique $index]} {
    error "views: the load index of $pin is not in rising order"
  }
  lappend loads {*}$index
}
set measured [dict create]
foreach clock $slews {
  clock_slew $clock
  foreach load [lsort -real -unique $loads] {
    set ports {}
    foreach output $outputs {
      if {[lsearch -real [lindex $output 2] $load] >= 0} {
        lappend ports [lindex $output 0]
      }
    }
    set_load [expr {$load / $cap_scale}] [lmap pin $ports {dict get $output_ports $pin}]
    foreach pin $ports {
      set port [dict get $output_ports $pin]
      foreach {view side} {latest max earliest min} {
        foreach edge {rise fall} {
          set ends [find_timing_paths -path_delay $side -${edge}_to $port]
          if {![llength $ends]} {
            error "views: no $edge path reaches output $pin"
          }
          set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
          dict lappend measured "$pin $view $edge $clock" [expr {$arrival * $time_scale}]
          dict lappend measured "$pin $view ${edge}_slew $clock" \
            [expr {[get_property $port slew_${side}_$edge] * $time_scale}]
        }
      }
    }
  }
}

# the earliest never above the latest
set output_tables [dict create]
foreach output $outputs {
  set pin [lindex $output 0]
  foreach key {rise fall rise_slew fall_slew} {
    set latest [lmap clock $slews {dict get $measured "$pin latest $key $clock"}]
    set earliest [lmap clock $slews {dict get $measured "$pin earliest $key $clock"}]
    set earliest [lmap low_row $earliest high_row $latest {
      lmap low $low_row high $high_row {expr {min($low, $high)}}
    }]
    dict set output_tables $pin latest $key $latest
    dict set output_tables $pin earliest $key $earliest
  }
}

# A clock pin's capacitance is its port net's, pin loads and wire, at max.
# The cells' pins have a capacitance range, which flat timing takes at its
# low end in the early view, so the clock pin gets the net's range as well:
# with max alone, the early view drove the last trunk buffer heavier than
# flat timing did.
set text [liberty::rewrite $text $block $slews $output_tables $check_tables]
foreach port $clock_ports {
  set net [[[dict get $port_pins $port] term] net]
  set low [expr {[$net capacitance [sta::cmd_scene] min] * 1e15}]
  set pattern [string cat {pin\("} $port {"\)\s*\{[^\}]*?\n(\s*)capacitance\s*:\s*([0-9.eE+-]+);}]
  if {![regexp -indices $pattern $text whole indent value]} {
    error "views: the clock pin $port has no capacitance in the model"
  }
  set high [string range $text {*}$value]
  if {$low > $high + 1e-3} {
    error "views: clock pin $port: min capacitance $low fF over its max $high fF"
  }
  set range [format "(%.4f, %.4f)" [expr {min($low, $high)}] $high]
  set lead [string cat "\n" [string range $text {*}$indent]]
  set text [string cat [string range $text 0 [lindex $whole 1]] \
    $lead "rise_capacitance_range $range;" $lead "fall_capacitance_range $range;" \
    [string range $text [lindex $whole 1]+1 end]]
  puts "views: clock pin $port capacitance range $range fF"
}
set sink [open $::env(VIEW_OUT) w]
puts -nonewline $sink $text
close $sink
file delete $model
puts "views: [llength $outputs] clock-to-output arcs, latest and earliest, and [llength $arcs] setup and\
  hold arcs with the block's derate, over clock slews of [join $slews {, }] ps"
