package require json

foreach name {CROSS_DESIGN CROSS_LIBS CROSS_TOP CROSS_TOP_SPEF CROSS_LATENCY CROSS_SDC CROSS_MODE CROSS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "boundary: $name is not set"
  }
}
set flat [expr {[info exists ::env(CROSS_PARTITIONS)] && $::env(CROSS_PARTITIONS) ne ""}]
if {!$flat && (![info exists ::env(CROSS_VIEWS)] || $::env(CROSS_VIEWS) eq "")} {
  error "boundary: set CROSS_PARTITIONS for flat timing or CROSS_VIEWS for the partitions' views"
}

# one corner only, the partitions as netlists or as their views
foreach lib $::env(CROSS_LIBS) {
  read_liberty $lib
}
set channel [open $::env(CROSS_LATENCY)]
set latency [dict get [json::json2dict [read $channel]] masters]
close $channel
set masters [dict keys $latency]
set spefs {}
if {$flat} {
  foreach {master netlist spef} $::env(CROSS_PARTITIONS) {
    read_verilog $netlist
    dict set spefs $master $spef
  }
} else {
  foreach lib $::env(CROSS_VIEWS) {
    read_liberty $lib
  }
}
read_verilog $::env(CROSS_TOP)
link_design $::env(CROSS_DESIGN)

set partitions {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {$master in $masters} {
    dict set partitions [get_full_name $inst] $master
  }
}
if {![dict size $partitions]} {
  error "boundary: no instance of $masters in $::env(CROSS_DESIGN)"
}

read_spef $::env(CROSS_TOP_SPEF)
if {$flat} {
  dict for {inst master} $partitions {
    read_spef -path $inst [dict get $spefs $master]
  }
}
set ::clock_tree_built 1
if {$::env(CROSS_MODE) eq "half"} {
  set ::chip_mode half
}
read_sdc $::env(CROSS_SDC)
set_propagated_clock [all_clocks]

# A property query as the first timing request after read_spef crashed sta,
# so the full update runs first.
sta::worst_slack_cmd max
set time_scale [expr {round([sta::unit_scale time] / 1e-15) / 1000.0}]

# worst setup and hold over the paths through each partition's data pins
set sink [open $::env(CROSS_OUT) w]
dict for {inst master} $partitions {
  foreach direction {input output} {
    set pins {}
    set clocks [lmap port [dict keys [dict get $latency $master]] {string cat $inst/ $port}]
    foreach pin [get_pins $inst/*] {
      if {[get_property $pin direction] eq $direction && [get_full_name $pin] ni $clocks} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      error "boundary: $inst has no data $direction"
    }
    foreach check {setup hold} side {max min} {
      set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        error "boundary: no $check path through the ${direction}s of $inst"
      }
      set end [lindex $ends 0]
      puts $sink [format "%-10s %-7s %-6s %9.2f %s %s" $inst $direction $check \
        [expr {[get_property $end slack] * $time_scale}] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
}
close $sink
