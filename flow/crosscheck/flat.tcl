package require json
package require json::write

foreach name {CROSS_DESIGN CROSS_LIBS CROSS_TOP CROSS_TOP_SPEF CROSS_PARTITIONS CROSS_LATENCY
              CROSS_SDC CROSS_MODE CROSS_CORNER CROSS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat: $name is not set"
  }
}
set corner $::env(CROSS_CORNER)
set started [clock seconds]

# one corner only
foreach lib $::env(CROSS_LIBS) {
  read_liberty $lib
}

# every partition netlist, then the top
set channel [open $::env(CROSS_LATENCY)]
set latency [dict get [json::json2dict [read $channel]] masters]
close $channel
set spefs {}
foreach {master netlist spef} $::env(CROSS_PARTITIONS) {
  if {![dict exists $latency $master]} {
    error "flat: partition $master has no latency table"
  }
  read_verilog $netlist
  dict set spefs $master $spef
}
read_verilog $::env(CROSS_TOP)
link_design $::env(CROSS_DESIGN)

# partition instances are the hierarchical cells of the top
set partitions {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[dict exists $latency $master]} {
    if {[get_property $inst is_hierarchical] != 1} {
      error "flat: [get_full_name $inst] of $master was linked to a Liberty cell, not its netlist"
    }
    dict set partitions [get_full_name $inst] $master
  }
}
if {![dict size $partitions]} {
  error "flat: no instance of [dict keys $latency] in $::env(CROSS_DESIGN)"
}

# parasitics of the top and of each partition copy
read_spef $::env(CROSS_TOP_SPEF)
dict for {inst master} $partitions {
  read_spef -path $inst [dict get $spefs $master]
}

# the chip's constraints with the tree built, as signoff reads them
set ::clock_tree_built 1
read_sdc $::env(CROSS_SDC)
set_propagated_clock [all_clocks]

# A property query as the first timing request after read_spef crashed sta,
# so the full update runs first.
set setup_wns [expr {[sta::worst_slack_cmd max]}]
set hold_wns [expr {[sta::worst_slack_cmd min]}]
set time_scale [expr {round([sta::unit_scale time] / 1e-15) / 1000.0}]

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
}

proc ps {value} {
  return [format %.3f [expr {$value * $::time_scale}]]
}

# register and memory clock pins, inside each partition or at the top
set registers {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set owner top
  foreach inst [dict keys $partitions] {
    if {[string first $inst/ $name] == 0} {
      set owner $inst
      break
    }
  }
  dict lappend registers $owner $pin
}

# partition sinks, their mean arrival in each view and the port net's first loads
set ports {}
dict for {inst master} $partitions {
  set tables [dict get $latency $master]
  if {[dict size $tables] != 1} {
    error "flat: $master has clock ports [dict keys $tables], one is supported"
  }
  set port [lindex [dict keys $tables] 0]
  set clocked {}
  set clocks {}
  foreach pin [expr {[dict exists $registers $inst] ? [dict get $registers $inst] : {}}] {
    set names [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {[llength $names]} {
      lappend clocked $pin
      lappend clocks {*}$names
    }
  }
  set clocks [lsort -unique $clocks]
  set expected [dict get $tables $port $corner sinks]
  if {[llength $clocked] != $expected} {
    error "flat: $inst has [llength $clocked] clocked register and memory pins, its latency table $expected"
  }
  if {[llength $clocks] != 1} {
    error "flat: $inst is clocked by [llength $clocks] clocks ($clocks), one is supported"
  }
  set entry [dict create inst $inst pin $port master $master clock $clocks sinks [llength $clocked]]
  foreach {view property fall slew} {late arrival_max_rise arrival_max_fall slew_max_rise
                                      early arrival_min_rise arrival_min_fall slew_min_rise} {
    set arrivals {}
    foreach pin $clocked {
      set arrival [ps [get_property $pin $property]]
      # a rise later than the fall came from the falling edge through an inversion
      if {$arrival < 0 || $arrival > [ps [get_property $pin $fall]]} {
        error "flat: $view arrival $arrival ps at [get_full_name $pin] is not from the rising edge"
      }
      lappend arrivals $arrival
    }
    lassign [spread $arrivals] mean low high
    set loads {}
    set load_arrivals {}
    set load_slews {}
    foreach pin [get_pins -of_objects [get_nets $inst/$port]] {
      if {[string first $inst/ [get_full_name $pin]] == 0 && [get_property $pin direction] eq "input"} {
        lappend loads [get_full_name $pin]
        lappend load_arrivals [ps [get_property $pin $property]]
        lappend load_slews [ps [get_property $pin $slew]]
      }
    }
    if {![llength $loads]} {
      error "flat: the net of $inst/$port has no load inside $inst"
    }
    dict set entry $view [dict create mean $mean min $low max $high \
      load_arrival [lindex [spread $load_arrivals] 0] load_slew [lindex [spread $load_slews] 0]]
  }
  dict set entry loads $loads
  lappend ports $entry
}

# top registers, each at the middle of its early and late arrival as signoff takes it
set top {}
foreach pin [expr {[dict exists $registers top] ? [dict get $registers top] : {}}] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    continue
  }
  set names [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  if {[llength $names] != 1} {
    continue
  }
  set middle [expr {0.5 * ([ps [get_property $pin arrival_min_rise]] + [ps [get_property $pin arrival_max_rise]])}]
  dict lappend top [lindex $names 0] $middle
}

# result
set port_json {}
foreach entry $ports {
  set views {}
  foreach view {late early} {
    set fields {}
    dict for {key value} [dict get $entry $view] {
      lappend fields $key [format %.3f $value]
    }
    lappend views $view [json::write object {*}$fields]
  }
  lappend port_json [json::write object inst [json::write string [dict get $entry inst]] \
    pin [json::write string [dict get $entry pin]] master [json::write string [dict get $entry master]] \
    clock [json::write string [dict get $entry clock]] sinks [dict get $entry sinks] \
    loads [json::write array {*}[lmap load [dict get $entry loads] {json::write string $load}]] {*}$views]
}
set top_json {}
dict for {clock values} $top {
  lassign [spread $values] mean low high
  lappend top_json $clock [json::write object registers [llength $values] mean [format %.3f $mean] \
    min [format %.3f $low] max [format %.3f $high]]
}
set channel [open $::env(CROSS_OUT) w]
puts $channel [json::write object format [json::write string "calamansi-flat 1"] \
  design [json::write string $::env(CROSS_DESIGN)] mode [json::write string $::env(CROSS_MODE)] \
  corner [json::write string $corner] partitions [dict size $partitions] \
  cells [llength [sta::network_leaf_instances]] \
  setup_wns_ps [format %.3f [expr {1e12 * $setup_wns}]] hold_wns_ps [format %.3f [expr {1e12 * $hold_wns}]] \
  ports [json::write array {*}$port_json] top_registers [json::write object {*}$top_json] \
  seconds [expr {[clock seconds] - $started}]]
close $channel
