namespace eval calamansi {}

proc calamansi::measure {args} {
  set o [options measure {
    {-odb REQUIRED} {-spef REQUIRED} {-modes REQUIRED} {-latency REQUIRED}
    {-liberty REQUIRED} {-out REQUIRED} {-drc {}} {-derate 0.05} {-corners {slow fast}}
    {-bound_fraction 0.03} {-clock_network {}}
  } $args]
  set odb [need_file measure [dict get $o -odb]]
  set spef [dict get $o -spef]
  set liberty [dict get $o -liberty]
  set corners [dict get $o -corners]
  foreach corner $corners {
    if {![dict exists $spef $corner]} {
      fail measure "no SPEF for corner $corner"
    }
    need_file measure [dict get $spef $corner]
    if {![dict exists $liberty $corner]} {
      fail measure "no Liberty for corner $corner"
    }
    foreach path [dict get $liberty $corner] {
      need_file measure $path
    }
  }
  set modes [dict get $o -modes]
  if {![llength $modes] || [llength $modes] % 2} {
    fail measure "-modes takes pairs of mode name and SDC file"
  }
  foreach {mode sdc} $modes {
    need_file measure $sdc
  }
  set latency [merge_latency measure [list [dict get $o -latency]]]
  foreach corner $corners {
    dict for {master pins} [dict get $latency masters] {
      dict for {pin tables} $pins {
        if {![dict exists $tables $corner]} {
          fail measure "latency of $master/$pin has no corner $corner"
        }
      }
    }
  }
  set drc {}
  if {[dict get $o -drc] ne ""} {
    set drc [drc_count [need_file measure [dict get $o -drc]]]
  }
  # clock-logic cells, a divider flop among them, are no registers of the window
  set clock_cells {}
  if {[dict get $o -clock_network] ne ""} {
    set network [read_json measure [need_file measure [dict get $o -clock_network]]]
    foreach cell [dict get $network cells] {
      lappend clock_cells [dict get $cell inst]
    }
  }
  set out [file normalize [dict get $o -out]]
  file mkdir $out
  set work [file join $out sessions]

  # one fresh session for each mode and corner, all side by side
  set tasks {}
  foreach {mode sdc} $modes {
    foreach corner $corners {
      set job [dict create odb $odb liberty [dict get $liberty $corner] sdc [file normalize $sdc] \
        spef [file normalize [dict get $spef $corner]] corner $corner mode $mode \
        derate [dict get $o -derate] latency [dict get $latency masters] work $work \
        clock_cells $clock_cells]
      lappend tasks measure-$mode-$corner $job
    }
  }
  set results [run_workers measure $tasks $work]
  set scenarios {}
  foreach {mode sdc} $modes {
    foreach corner $corners {
      set results [lassign $results result]
      dict set scenarios $mode/$corner [scenario_figures $mode $corner $result]
    }
  }

  # ports must agree between scenarios
  set reference {}
  dict for {name scenario} $scenarios {
    set ports [lsort [dict keys [dict get $scenario ports]]]
    if {$reference eq ""} {
      set reference $ports
    } elseif {$ports ne $reference} {
      fail measure "scenario $name has ports $ports, another $reference"
    }
  }

  # capacitance at the first corner, a net being trunk when it is in any mode
  set nets {}
  foreach {mode sdc} $modes {
    dict for {name figures} [dict get $scenarios $mode/[lindex $corners 0] nets] {
      if {![dict exists $nets $name] || [lindex $figures 0] eq "trunk"} {
        dict set nets $name $figures
      }
    }
  }
  set capacitance {}
  foreach class {trunk leaf} {
    dict set capacitance $class [dict create wire_ff 0.0 pin_ff 0.0 total_ff 0.0 nets 0]
  }
  dict for {name figures} $nets {
    lassign $figures class wire pin
    set sums [dict get $capacitance $class]
    dict set sums wire_ff [expr {[dict get $sums wire_ff] + $wire}]
    dict set sums pin_ff [expr {[dict get $sums pin_ff] + $pin}]
    dict set sums total_ff [expr {[dict get $sums wire_ff] + [dict get $sums pin_ff]}]
    dict incr sums nets
    dict set capacitance $class $sums
  }
  set first [lindex [dict values $scenarios] 0]
  set report [dict create odb $odb design [dict get $first design] derate [dict get $o -derate] \
    bound_ps [expr {[dict get $o -bound_fraction] * [dict get $first period]}] \
    scenarios $scenarios capacitance $capacitance capacitance_corner [lindex $corners 0] \
    drc $drc drc_report [dict get $o -drc]]
  write_text [file join $out measure.json] [measure_json $report]
  write_text [file join $out measure.txt] [measure_text $report]
  file delete -force $work
  puts -nonewline [measure_text $report]
  return $report
}

proc calamansi::interpolate {slews values slew where} {
  if {$slew < [lindex $slews 0] || $slew > [lindex $slews end]} {
    error "$where: port slew $slew ps is outside the latency table ([lindex $slews 0] to [lindex $slews end] ps)"
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set x0 [lindex $slews $i-1]
    set x1 [lindex $slews $i]
    if {$slew <= $x1} {
      set y0 [lindex $values $i-1]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / double($x1 - $x0)}]
    }
  }
}

proc calamansi::scenario_figures {mode corner result} {
  set ports {}
  set late {}
  set early {}
  foreach port [dict get $result ports] {
    dict set ports [dict get $port inst]/[dict get $port pin] $port
    if {[dict get $port active]} {
      lappend late [dict get $port arrival_late_ps]
      lappend early [dict get $port arrival_early_ps]
    }
  }
  if {![llength $late]} {
    fail measure "$mode/$corner has no active partition port"
  }
  set skew_late [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  set skew_early [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
  set stages {}
  dict for {name port} $ports {
    if {[dict get $port active]} {
      lappend stages [dict get $port stages]
    }
  }
  set stages [lsort -integer -unique $stages]
  return [dict create mode $mode corner $corner ports $ports \
    skew_late_ps $skew_late skew_early_ps $skew_early \
    skew_ps [expr {max($skew_late, $skew_early)}] \
    mixed_skew_ps [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}] \
    stages $stages same_stages [expr {[llength $stages] == 1}] \
    registers [dict get $result registers] register_pins [dict get $result register_pins] \
    nets [dict get $result nets] violations [dict get $result violations] \
    setup [dict get $result setup] hold [dict get $result hold] \
    period [dict get $result period] design [dict get $result design]]
}

# violations written by the detailed router
proc calamansi::drc_count {path} {
  set count 0
  set number 0
  foreach line [split [read_text $path] \n] {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type:} $line]} {
      incr count
    } elseif {![regexp {^(srcs:|bbox\s*=|congestion information:|comment:)} $line]} {
      fail measure "$path line $number: cannot read $line"
    }
  }
  return $count
}

# one mode at one corner, in its own session
proc calamansi::measure_session {job} {
  foreach path [dict get $job liberty] {
    read_liberty $path
  }
  read_db [dict get $job odb]
  read_spef [dict get $job spef]
  # The tree is built, so every clock is propagated. An ideal generated
  # clock would drop its source latency through the divider.
  set ::clock_tree_built 1
  read_sdc [dict get $job sdc]
  set_propagated_clock [all_clocks]
  set derate [dict get $job derate]
  set_timing_derate -early [expr {1.0 - $derate}]
  set_timing_derate -late [expr {1.0 + $derate}]
  set latency [dict get $job latency]
  set corner [dict get $job corner]

  set roots {}
  set periods {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      lappend periods [get_property $clock period]
      foreach source [get_property $clock sources] {
        lappend roots [get_full_name $source]
      }
    }
  }
  if {[llength [lsort -unique $periods]] != 1} {
    error "the mode has master clocks of periods $periods, one is supported"
  }
  set trace [network::trace [lsort -unique $roots] $latency]
  set nets [dict get $trace nets]
  set sinks [dict get $trace sinks]
  set cells [dict get $trace cells]

  # every partition clock port must be on the network
  set ports {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $latency $master]} {
      continue
    }
    dict for {pin tables} [dict get $latency $master] {
      set name [$inst getName]
      if {![dict exists $sinks [list $name $pin]]} {
        error "partition port $name/$pin is not on the clock network"
      }
      set object [get_pins $name/$pin]
      set active [expr {[llength [get_property $object clocks]] > 0}]
      set table [dict get $tables $corner]
      set entry [dict create inst $name pin $pin master $master active $active]
      if {$active} {
        set arrival_late [get_property $object arrival_max_rise]
        set arrival_early [get_property $object arrival_min_rise]
        set slew_late [get_property $object slew_max_rise]
        set slew_early [get_property $object slew_min_rise]
        set where "$name/$pin at $corner"
        set latency_late [interpolate [dict get $table slew_ps] [dict get $table late mean] $slew_late $where]
        set latency_early [interpolate [dict get $table slew_ps] [dict get $table early mean] $slew_early $where]
        dict set entry clock_late_ps $arrival_late
        dict set entry clock_early_ps $arrival_early
        dict set entry slew_late_ps $slew_late
        dict set entry slew_early_ps $slew_early
        dict set entry latency_late_ps $latency_late
        dict set entry latency_early_ps $latency_early
        dict set entry arrival_late_ps [expr {$arrival_late + $latency_late}]
        dict set entry arrival_early_ps [expr {$arrival_early + $latency_early}]
        dict set entry stages [stage_count [list $name $pin] $nets $cells]
      }
      lappend ports $entry
    }
  }

  # window of the top's register clock arrivals
  set arrivals {late {} early {}}
  set register_pins {}
  dict for {ref sink} $sinks {
    if {[dict get $sink kind] ne "register" || [lindex $ref 0] eq "PIN"
        || [lindex $ref 0] in [dict get $job clock_cells]} {
      continue
    }
    set object [get_pins [join $ref /]]
    if {![llength [get_property $object clocks]]} {
      continue
    }
    set late [get_property $object arrival_max_rise]
    set early [get_property $object arrival_min_rise]
    dict lappend arrivals late $late
    dict lappend arrivals early $early
    lappend register_pins [list {*}$ref $late $early]
  }
  set registers {}
  foreach view {late early} {
    set values [dict get $arrivals $view]
    if {[llength $values]} {
      dict set registers $view [dict create count [llength $values] \
        min_ps [tcl::mathfunc::min {*}$values] max_ps [tcl::mathfunc::max {*}$values] \
        mean_ps [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
    } else {
      dict set registers $view [dict create count 0]
    }
  }

  # trunk and leaf nets by what their fanout cone holds
  set drives {}
  dict for {net_name net} $nets {
    set driver [dict get $net driver]
    if {[lindex $driver 0] ne "PIN"} {
      dict lappend drives [lindex $driver 0] $net_name
    }
  }
  set scene [sta::cmd_scene]
  set net_figures {}
  set trunk_pins {}
  dict for {net_name net} $nets {
    set class [expr {[trunk_cone $net_name $nets $sinks $drives {}] ? "trunk" : "leaf"}]
    set object [get_nets $net_name]
    set wire [expr {1e15 * [sta::Net_wire_capacitance $object $scene max]}]
    set pin [expr {1e15 * [sta::Net_pin_capacitance $object $scene max]}]
    dict set net_figures $net_name [list $class $wire $pin]
    if {$class eq "trunk"} {
      foreach ref [concat [list [dict get $net driver]] [dict get $net sinks]] {
        dict set trunk_pins [join $ref /] $net_name
        if {[lindex $ref 0] eq "PIN"} {
          dict set trunk_pins [lindex $ref 1] $net_name
        }
      }
    }
  }

  # slew and capacitance checks on trunk pins
  set report [file join [dict get $job work] checks-[dict get $job mode]-$corner.txt]
  sta::redirect_file_begin $report
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set violations {}
  foreach {kind pin limit value slack} [read_check_report $report] {
    if {[dict exists $trunk_pins $pin]} {
      lappend violations [dict create kind $kind pin $pin net [dict get $trunk_pins $pin] \
        limit $limit value $value slack $slack]
    }
  }

  set setup [dict create wns_ps [expr {1e12 * [sta::worst_slack_cmd max]}] \
    tns_ps [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  set hold [dict create wns_ps [expr {1e12 * [sta::worst_slack_cmd min]}] \
    tns_ps [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
  return [dict create ports $ports registers $registers register_pins $register_pins \
    nets $net_figures violations $violations \
    setup $setup hold $hold period [lindex $periods 0] design [$block getName]]
}

# cells between a pin and the root, through each cell's active arc
proc calamansi::stage_count {pin nets cells} {
  set stages 0
  set seen {}
  while 1 {
    set net {}
    dict for {name info} $nets {
      if {$pin in [dict get $info sinks]} {
        set net $name
        break
      }
    }
    if {$net eq ""} {
      error "[join $pin /] is on no clock net"
    }
    set driver [dict get $nets $net driver]
    if {[lindex $driver 0] eq "PIN"} {
      return $stages
    }
    set inst [lindex $driver 0]
    if {[dict exists $seen $inst]} {
      error "the clock path to [join $pin /] loops at $inst"
    }
    dict set seen $inst 1
    incr stages
    set input {}
    foreach arc [dict get $cells $inst arcs] {
      if {[lindex $arc 1] eq [lindex $driver 1]} {
        set input [lindex $arc 0]
        break
      }
    }
    if {$input eq ""} {
      error "no clock passes $inst to [join $pin /]"
    }
    set pin [list $inst $input]
  }
}

# a net is trunk when its cone holds a partition port or a clock-logic input
proc calamansi::trunk_cone {net nets sinks drives seen} {
  if {[dict exists $seen $net]} {
    return 0
  }
  dict set seen $net 1
  foreach load [dict get $nets $net sinks] {
    if {![dict exists $sinks $load]} {
      continue
    }
    set sink [dict get $sinks $load]
    switch -- [dict get $sink kind] {
      partition { return 1 }
      logic {
        set library_cell [sta::find_liberty_cell [dict get $sink master]]
        if {![$library_cell is_buffer] && ![$library_cell is_inverter]} {
          return 1
        }
        if {[dict exists $drives [lindex $load 0]]} {
          foreach next [dict get $drives [lindex $load 0]] {
            if {[trunk_cone $next $nets $sinks $drives $seen]} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# rows of report_check_types as kind pin limit value slack
proc calamansi::read_check_report {path} {
  set rows {}
  set kind {}
  set number 0
  foreach line [split [read_text $path] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} {
      continue
    }
    if {$line eq "max slew"} {
      set kind max_transition
    } elseif {$line eq "max capacitance"} {
      set kind max_capacitance
    } elseif {$kind ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} \
        $line -> pin limit value slack state]} {
      if {$state eq "VIOLATED"} {
        lappend rows $kind $pin $limit $value $slack
      }
    } else {
      error "$path line $number: cannot read $line"
    }
  }
  return $rows
}

proc calamansi::measure_json {report} {
  set views {}
  set mixed {}
  set skew {}
  set timing {}
  set stage_counts {}
  set violations {}
  set register_arrivals {}
  dict for {name scenario} [dict get $report scenarios] {
    set mode [dict get $scenario mode]
    set corner [dict get $scenario corner]
    foreach view {late early} {
      set column [expr {$view eq "late" ? 2 : 3}]
      set pins {}
      foreach pin [dict get $scenario register_pins] {
        lappend pins [jo inst [js [lindex $pin 0]] pin [js [lindex $pin 1]] arrival_ps [jn [lindex $pin $column]]]
      }
      lappend register_arrivals [jo mode [js $mode] corner [js $corner] view [js $view] registers [ja {*}$pins]]
    }
    foreach view {late early} {
      set ports {}
      set counts {}
      dict for {port entry} [dict get $scenario ports] {
        if {![dict get $entry active]} {
          continue
        }
        lappend counts [dict get $entry stages]
        lappend ports [jo inst [js [dict get $entry inst]] pin [js [dict get $entry pin]] \
          master [js [dict get $entry master]] \
          clock_arrival_ps [jn [dict get $entry clock_${view}_ps]] \
          slew_ps [jn [dict get $entry slew_${view}_ps]] \
          latency_ps [jn [dict get $entry latency_${view}_ps]] \
          arrival_ps [jn [dict get $entry arrival_${view}_ps]] \
          stages [jn [dict get $entry stages]]]
      }
      set window [dict get $scenario registers $view]
      if {[dict get $window count]} {
        set registers [jo count [jn [dict get $window count]] min_ps [jn [dict get $window min_ps]] \
          mean_ps [jn [dict get $window mean_ps]] max_ps [jn [dict get $window max_ps]]]
      } else {
        set registers [jo count [jn 0] min_ps null mean_ps null max_ps null]
      }
      lappend views [jo mode [js $mode] corner [js $corner] view [js $view] \
        skew_ps [jn [dict get $scenario skew_${view}_ps]] ports [ja {*}$ports] \
        stages [jna [lsort -integer -unique $counts]] registers $registers]
    }
    lappend mixed [jo mode [js $mode] corner [js $corner] skew_ps [jn [dict get $scenario mixed_skew_ps]]]
    set larger [expr {[dict get $scenario skew_late_ps] >= [dict get $scenario skew_early_ps] ? "late" : "early"}]
    lappend skew [jo mode [js $mode] corner [js $corner] skew_ps [jn [dict get $scenario skew_ps]] \
      view [js $larger] within_bound [jb [expr {[dict get $scenario skew_ps] <= [dict get $report bound_ps]}]]]
    lappend timing [jo mode [js $mode] corner [js $corner] \
      setup_wns_ps [jn [dict get $scenario setup wns_ps]] setup_tns_ps [jn [dict get $scenario setup tns_ps]] \
      hold_wns_ps [jn [dict get $scenario hold wns_ps]] hold_tns_ps [jn [dict get $scenario hold tns_ps]]]
    set known {}
    if {[dict exists $stage_counts $mode]} {
      set known [dict get $stage_counts $mode]
    }
    dict set stage_counts $mode [lsort -integer -unique [concat $known [dict get $scenario stages]]]
    foreach kind {max_transition max_capacitance} {
      if {![dict exists $violations $corner $kind]} {
        dict set violations $corner $kind {}
      }
    }
    foreach violation [dict get $scenario violations] {
      set kind [dict get $violation kind]
      dict set violations $corner $kind [dict get $violation pin] [dict get $violation net]
    }
  }
  set counts_json {}
  dict for {mode counts} $stage_counts {
    lappend counts_json $mode [jna $counts]
  }
  set violations_json {}
  dict for {corner kinds} $violations {
    set fields {}
    dict for {kind pins} $kinds {
      lappend fields $kind [jo count [jn [dict size $pins]] \
        nets [jsa [lsort -unique [dict values $pins]]] pins [jsa [dict keys $pins]]]
    }
    lappend violations_json $corner [jo {*}$fields]
  }
  set capacitance {}
  foreach class {trunk leaf} {
    set figures [dict get $report capacitance $class]
    lappend capacitance $class [jo wire_ff [jn [dict get $figures wire_ff]] \
      pin_ff [jn [dict get $figures pin_ff]] total_ff [jn [dict get $figures total_ff]] \
      nets [jn [dict get $figures nets]]]
  }
  set drc [dict get $report drc]
  if {$drc eq ""} {
    set drc_json null
  } else {
    set drc_json [jo count [jn $drc] report [js [dict get $report drc_report]]]
  }
  return [jo format [js "calamansi-measure 1"] design [js [dict get $report design]] \
    odb [js [dict get $report odb]] bound_ps [jn [dict get $report bound_ps]] \
    derate [jn [dict get $report derate]] scenarios [ja {*}$views] mixed [ja {*}$mixed] \
    skew [ja {*}$skew] stage_counts [jo {*}$counts_json] trunk_violations [jo {*}$violations_json] \
    capacitance_corner [js [dict get $report capacitance_corner]] capacitance [jo {*}$capacitance] \
    timing [ja {*}$timing] drc $drc_json register_arrivals [ja {*}$register_arrivals]]
}

proc calamansi::measure_text {report} {
  set text "bound [format %.2f [dict get $report bound_ps]] ps\n\n"
  append text "scenario      skew   late  early  mixed  stages  trunk viol  setup wns/tns      hold wns/tns\n"
  dict for {name scenario} [dict get $report scenarios] {
    append text [format "%-12s %5.1f  %5.1f  %5.1f  %5.1f  %-6s  %10d  %7.1f %9.1f  %7.1f %9.1f\n" \
      $name [dict get $scenario skew_ps] [dict get $scenario skew_late_ps] \
      [dict get $scenario skew_early_ps] [dict get $scenario mixed_skew_ps] \
      [join [dict get $scenario stages] ,] [llength [dict get $scenario violations]] \
      [dict get $scenario setup wns_ps] [dict get $scenario setup tns_ps] \
      [dict get $scenario hold wns_ps] [dict get $scenario hold tns_ps]]
  }
  append text "\nport                mode/corner   clock late  slew   latency  arrival late  arrival early  stages\n"
  dict for {name scenario} [dict get $report scenarios] {
    dict for {port entry} [dict get $scenario ports] {
      if {![dict get $entry active]} {
        append text [format "%-19s %-12s  inactive\n" $port $name]
        continue
      }
      append text [format "%-19s %-12s  %9.1f  %5.1f  %7.1f  %12.1f  %13.1f  %6d\n" $port $name \
        [dict get $entry clock_late_ps] [dict get $entry slew_late_ps] \
        [dict get $entry latency_late_ps] [dict get $entry arrival_late_ps] \
        [dict get $entry arrival_early_ps] [dict get $entry stages]]
    }
  }
  append text "\nregisters           mode/corner   view   count      min     mean      max\n"
  dict for {name scenario} [dict get $report scenarios] {
    foreach view {late early} {
      set window [dict get $scenario registers $view]
      if {![dict get $window count]} {
        append text [format "%-19s %-12s  %-5s  %5d\n" top $name $view 0]
        continue
      }
      append text [format "%-19s %-12s  %-5s  %5d  %7.1f  %7.1f  %7.1f\n" top $name $view \
        [dict get $window count] [dict get $window min_ps] [dict get $window mean_ps] [dict get $window max_ps]]
    }
  }
  append text "\ncapacitance at [dict get $report capacitance_corner]   nets  wire fF   pin fF  total fF\n"
  foreach class {trunk leaf} {
    set figures [dict get $report capacitance $class]
    append text [format "%-24s %5d  %8.1f  %7.1f  %8.1f\n" $class [dict get $figures nets] \
      [dict get $figures wire_ff] [dict get $figures pin_ff] [dict get $figures total_ff]]
  }
  set drc [dict get $report drc]
  append text "\nrouter DRC violations: [expr {$drc eq "" ? "not given" : $drc}]\n"
  return $text
}
