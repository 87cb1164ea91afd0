namespace eval calamansi {}

proc calamansi::export {args} {
  set o [options export {
    {-out REQUIRED} {-modes REQUIRED} {-liberty REQUIRED} {-latency REQUIRED}
    {-lefs REQUIRED} {-rc_rules REQUIRED} {-buffers REQUIRED}
    {-root {}} {-derate 0.05} {-trunk_layers {M4 M5 M6 M7}} {-wide_widths 1}
    {-prefix ctr_} {-dont_touch {}} {-register_slew_ps 60} {-bound_fraction 0.03}
    {-rc_neighbours none} {-rc_cap_scale 1.0} {-leaf_rc_scale {}}
  } $args]
  set block [block export]
  set out [file normalize [dict get $o -out]]
  if {[file exists $out]} {
    fail export "$out exists, remove it first"
  }

  # inputs
  set modes [dict get $o -modes]
  if {![llength $modes] || [llength $modes] % 2} {
    fail export "-modes takes pairs of mode name and SDC file"
  }
  foreach {mode sdc} $modes {
    need_file export $sdc
  }
  set liberty [dict get $o -liberty]
  foreach corner {slow fast typical} {
    if {![dict exists $liberty $corner]} {
      fail export "-liberty has no corner $corner"
    }
    foreach path [dict get $liberty $corner] {
      need_file export $path
    }
  }
  foreach corner [dict keys $liberty] {
    if {$corner ni {slow fast typical}} {
      fail export "-liberty corner $corner is not slow, fast or typical"
    }
  }
  set lefs [dict get $o -lefs]
  foreach path $lefs {
    need_file export $path
  }
  need_file export [dict get $o -rc_rules]
  set latency [merge_latency export [dict get $o -latency]]
  set partitions [dict get $latency masters]

  set tech [[ord::get_db] getTech]
  foreach layer_name [dict get $o -trunk_layers] {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      fail export "trunk layer $layer_name is not a routing layer"
    }
  }
  set buffers {}
  foreach name [dict get $o -buffers] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      fail export "buffer $name has no LEF master"
    }
    lappend buffers [list $name [expr {[$master getWidth] * [$master getHeight]}]]
  }
  set buffers [lmap item [lsort -integer -index 1 $buffers] {lindex $item 0}]

  set partial $out.partial
  file delete -force $partial
  file mkdir $partial
  set scratch [file join $partial scratch]
  file mkdir $scratch
  set odb [file join $scratch top.odb]
  write_db $odb

  # clock network of every mode
  set traces {}
  foreach {mode sdc} $modes {
    set job [dict create odb $odb liberty [dict get $liberty slow] sdc [file normalize $sdc] \
      sdc_out [file join $partial sdc $mode.sdc] roots [dict get $o -root] \
      partitions [dict keys $partitions]]
    file mkdir [file join $partial sdc]
    dict set traces $mode [run_worker export trace-$mode $job $scratch]
  }
  if {[catch {merge_network $traces $partitions} network]} {
    fail export $network
  }
  set root [dict get $network root]
  set period [dict get $network period]

  foreach inst [dict get $network partition_insts] {
    set orient [[$block findInst $inst] getOrient]
    if {$orient ni {R0 R180 MY MX}} {
      fail export "partition $inst is placed in $orient, only N, S, FN and FS are supported"
    }
  }

  # liberty of each corner
  set needed [concat $buffers [dict keys $partitions] [dict get $network masters]]
  set lib_files {}
  set limits {}
  foreach corner {slow fast typical} {
    # typical serves only the register clock-slew check, so partitions need no view there
    set corner_needed $needed
    if {$corner eq "typical"} {
      set corner_needed [lmap cell $needed {expr {[dict exists $partitions $cell] ? [continue] : $cell}}]
    }
    lassign [copy_liberty $corner [dict get $liberty $corner] $corner_needed $buffers \
      [file join $partial lib $corner]] files corner_limits
    dict set lib_files $corner $files
    dict set limits $corner $corner_limits
  }
  set sdc_limits [sdc_limits [file join $partial sdc] [dict keys $traces]]

  # lef
  set lef_names {}
  set index 0
  file mkdir [file join $partial lef]
  foreach path $lefs {
    if {$index == 0} {
      set name lef/tech.lef
    } else {
      set name lef/[file tail $path]
      if {$name in $lef_names || $name eq "lef/tech.lef"} {
        fail export "two LEF files are named [file tail $path]"
      }
    }
    file copy $path [file join $partial $name]
    lappend lef_names $name
    incr index
  }

  # floorplan and held nets
  write_def [file join $partial floorplan.def]
  set dont_touch [dict get $o -dont_touch]
  if {![llength $dont_touch]} {
    foreach net [$block getNets] {
      if {[$net isDoNotTouch]} {
        lappend dont_touch [$net getName]
      }
    }
  }
  foreach name $dont_touch {
    if {[$block findNet $name] eq "NULL"} {
      fail export "dont-touch net $name is not in the design"
    }
  }

  # one factor for every layer, or layer and factor pairs covering each trunk layer
  set cap_scale [dict get $o -rc_cap_scale]
  if {[llength $cap_scale] == 1} {
    set factors {}
    foreach layer_name [dict get $o -trunk_layers] {
      dict set factors $layer_name $cap_scale
    }
    set cap_scale $factors
  } elseif {[llength $cap_scale] % 2} {
    fail export "-rc_cap_scale takes a number or pairs of layer and number"
  }
  foreach layer_name [dict get $o -trunk_layers] {
    if {![dict exists $cap_scale $layer_name]} {
      fail export "-rc_cap_scale gives no factor for layer $layer_name"
    }
  }
  dict for {layer_name factor} $cap_scale {
    if {![string is double -strict $factor] || $factor <= 0} {
      fail export "-rc_cap_scale of $layer_name must be a positive number"
    }
  }
  # resistance and capacitance factors on the register leaf nets' wire
  set leaf_scale [dict get $o -leaf_rc_scale]
  if {[llength $leaf_scale] ni {0 2}} {
    fail export "-leaf_rc_scale takes a resistance and a capacitance factor"
  }
  foreach factor $leaf_scale {
    if {![string is double -strict $factor] || $factor <= 0} {
      fail export "-leaf_rc_scale factors must be positive numbers"
    }
  }

  # rc from the extractor
  set widths [trunk_widths [lindex $lefs 0] [dict get $o -trunk_layers] [dict get $o -wide_widths]]
  set rc_job [dict create tech_lef [lindex $lefs 0] rules [file normalize [dict get $o -rc_rules]] \
    layers [dict get $o -trunk_layers] widths $widths neighbours [dict get $o -rc_neighbours] \
    spef [file join $scratch calibration.spef]]
  if {[dict get $o -rc_neighbours] ni {none spacing}} {
    fail export "-rc_neighbours must be none or spacing"
  }
  set rc [run_worker export rc $rc_job $scratch]
  write_text [file join $partial rc.json] [rc_json $rc $cap_scale $leaf_scale]
  write_text [file join $partial rc_calibration.txt] [dict get $rc note]

  write_text [file join $partial latency.json] [latency_json $latency]
  write_text [file join $partial clock_network.json] [network_json $network]

  # manifest
  set derate [dict get $o -derate]
  set corners {}
  foreach {corner role} {slow slow fast fast} {
    set max_transition [dict get $limits $corner max_transition]
    set max_capacitance [dict get $limits $corner max_capacitance]
    if {[dict exists $sdc_limits max_transition]} {
      set max_transition [expr {min($max_transition, [dict get $sdc_limits max_transition])}]
    }
    if {[dict exists $sdc_limits max_capacitance]} {
      set max_capacitance [expr {min($max_capacitance, [dict get $sdc_limits max_capacitance])}]
    }
    lappend corners [jo name [js $corner] role [js $role] \
      derate_early [jn [expr {1.0 - $derate}]] derate_late [jn [expr {1.0 + $derate}]] \
      max_transition_ps [jn $max_transition] max_capacitance_ff [jn $max_capacitance]]
  }
  set mode_list {}
  foreach {mode sdc} $modes {
    lappend mode_list [jo name [js $mode] sdc [js sdc/$mode.sdc]]
  }
  set horizontal {}
  set vertical {}
  foreach layer_name [dict get $o -trunk_layers] {
    if {[[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
      lappend horizontal $layer_name
    } else {
      lappend vertical $layer_name
    }
  }
  set liberty_json {}
  dict for {corner files} $lib_files {
    lappend liberty_json $corner [jsa $files]
  }
  set rows [$block getRows]
  if {![llength $rows]} {
    fail export "the design has no rows"
  }
  set manifest [jo \
    format [js "calamansi-bundle 1"] \
    design [js [$block getName]] \
    dbu_per_um [jn [$block getDbUnitsPerMicron]] \
    period_ps [jn $period] \
    skew_bound_ps [jn [expr {[dict get $o -bound_fraction] * $period}]] \
    root [js $root] \
    corners [ja {*}$corners] \
    typical [jo name [js typical] max_register_slew_ps [jn [dict get $o -register_slew_ps]]] \
    modes [ja {*}$mode_list] \
    gcell [gcell_json $block] \
    layers [jo trunk [jsa [dict get $o -trunk_layers]] horizontal [jsa $horizontal] \
      vertical [jsa $vertical]] \
    buffers [jsa $buffers] \
    site [js [[[lindex $rows 0] getSite] getName]] \
    prefix [js [dict get $o -prefix]] \
    dont_touch_nets [jsa $dont_touch] \
    files [jo def [js floorplan.def] tech_lef [js lef/tech.lef] lefs [jsa [lrange $lef_names 1 end]] \
      latency [js latency.json] clock_network [js clock_network.json] rc [js rc.json] \
      liberty [jo {*}$liberty_json]]]
  write_text [file join $partial manifest.json] $manifest

  file delete -force $scratch
  file rename $partial $out
  puts "calamansi::export: bundle written to $out"
}

# the router's grid: 15 track pitches of the second routing layer
proc calamansi::gcell_grid {block} {
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  if {$grid ne "NULL"} {
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    return [dict create x0 [lindex $xs 0] y0 [lindex $ys 0] \
      dx [expr {[lindex $xs 1] - [lindex $xs 0]}] dy [expr {[lindex $ys 1] - [lindex $ys 0]}] \
      nx [llength $xs] ny [llength $ys]]
  }
  set layer [[ord::get_db_tech] findRoutingLayer 2]
  set tracks [$block findTrackGrid $layer]
  if {$tracks eq "NULL"} {
    error "layer [$layer getName] has no tracks"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set lines [$tracks getGridY]
  } else {
    set lines [$tracks getGridX]
  }
  set pitch [expr {([lindex $lines end] - [lindex $lines 0]) / ([llength $lines] - 1)}]
  set size [expr {15 * $pitch}]
  return [dict create x0 [$die xMin] y0 [$die yMin] dx $size dy $size \
    nx [expr {[$die dx] / $size}] ny [expr {[$die dy] / $size}]]
}

proc calamansi::gcell_json {block} {
  set grid [gcell_grid $block]
  set out {}
  foreach key {x0 y0 dx dy nx ny} {
    lappend out $key [jn [dict get $grid $key]]
  }
  return [jo {*}$out]
}

# latency files of the partition masters, merged
proc calamansi::merge_latency {command files} {
  set masters {}
  if {![llength $files]} {
    fail $command "no latency file given"
  }
  foreach path $files {
    set data [read_json $command $path]
    if {![dict exists $data format] || [dict get $data format] ne "calamansi-latency 1"} {
      fail $command "$path is not a calamansi-latency 1 file"
    }
    dict for {master pins} [dict get $data masters] {
      if {[dict exists $masters $master]} {
        fail $command "master $master has latency in two files"
      }
      dict for {pin corners} $pins {
        foreach corner {slow fast} {
          if {![dict exists $corners $corner]} {
            fail $command "$path: $master/$pin has no corner $corner"
          }
          check_latency_table $command "$path: $master/$pin $corner" [dict get $corners $corner]
        }
      }
      dict set masters $master $pins
    }
  }
  return [dict create format "calamansi-latency 1" masters $masters]
}

proc calamansi::check_latency_table {command where table} {
  foreach key {slew_ps pin_cap_ff late early sinks} {
    if {![dict exists $table $key]} {
      fail $command "$where has no $key"
    }
  }
  set slews [dict get $table slew_ps]
  foreach required {10 20 40 80 160} {
    set found 0
    foreach slew $slews {
      if {abs($slew - $required) < 1e-6} {
        set found 1
      }
    }
    if {!$found} {
      fail $command "$where has no slew point at $required ps"
    }
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    if {[lindex $slews $i] <= [lindex $slews $i-1]} {
      fail $command "$where slews are not in rising order"
    }
  }
  foreach view {late early} {
    foreach figure {mean min max} {
      if {![dict exists $table $view $figure]} {
        fail $command "$where has no $view $figure"
      }
      if {[llength [dict get $table $view $figure]] != [llength $slews]} {
        fail $command "$where $view $figure does not match the slew points"
      }
    }
  }
}

proc calamansi::latency_json {latency} {
  set masters {}
  dict for {master pins} [dict get $latency masters] {
    set pin_json {}
    dict for {pin corners} $pins {
      set corner_json {}
      dict for {corner table} $corners {
        set views {}
        foreach view {late early} {
          lappend views $view [jo mean [jna [dict get $table $view mean]] \
            min [jna [dict get $table $view min]] max [jna [dict get $table $view max]]]
        }
        lappend corner_json $corner [jo slew_ps [jna [dict get $table slew_ps]] \
          pin_cap_ff [jn [dict get $table pin_cap_ff]] {*}$views sinks [jn [dict get $table sinks]]]
      }
      lappend pin_json $pin [jo {*}$corner_json]
    }
    lappend masters $master [jo {*}$pin_json]
  }
  return [jo format [js "calamansi-latency 1"] masters [jo {*}$masters]]
}

# one mode's clock network, in its own session
proc calamansi::trace_session {job} {
  foreach path [dict get $job liberty] {
    read_liberty $path
  }
  read_db [dict get $job odb]
  read_sdc [dict get $job sdc]
  write_sdc -no_timestamp [dict get $job sdc_out]
  set partitions {}
  foreach master [dict get $job partitions] {
    dict set partitions $master 1
  }
  set roots [dict get $job roots]
  if {![llength $roots]} {
    foreach clock [all_clocks] {
      if {![get_property $clock is_generated]} {
        foreach source [get_property $clock sources] {
          lappend roots [get_full_name $source]
        }
      }
    }
  }
  set roots [lsort -unique $roots]
  set trace [network::trace $roots $partitions]
  dict set trace roots $roots
  dict set trace generated [network::generated_clocks \
    [read_text [dict get $job sdc_out]] [dict get $trace clocks]]
  return $trace
}

proc calamansi::merge_network {traces partitions} {
  set roots {}
  set cells {}
  set nets {}
  set sinks {}
  set modes {}
  set period {}
  dict for {mode trace} $traces {
    lappend roots {*}[dict get $trace roots]
    set clocks {}
    set master_clocks {}
    dict for {name clock} [dict get $trace clocks] {
      if {![dict get $clock generated]} {
        lappend clocks [dict create name $name source [lindex [dict get $clock sources] 0] \
          period_ps [dict get $clock period]]
        lappend master_clocks $name [dict get $clock period]
      }
    }
    if {[llength $master_clocks] != 2} {
      error "mode $mode has [expr {[llength $master_clocks] / 2}] master clocks, one is supported"
    }
    set mode_period [lindex $master_clocks 1]
    if {$period eq ""} {
      set period $mode_period
    } elseif {abs($period - $mode_period) > 1e-6} {
      error "mode $mode has a period of $mode_period ps, another mode $period ps"
    }
    dict set modes $mode [dict create clocks $clocks generated [dict get $trace generated]]
    dict for {inst cell} [dict get $trace cells] {
      if {![dict exists $cells $inst]} {
        dict set cells $inst [dict create master [dict get $cell master] \
          output [dict get $cell output] arcs {}]
      }
      dict set cells $inst arcs $mode [dict get $cell arcs]
    }
    dict for {name net} [dict get $trace nets] {
      dict set nets $name $net
    }
    dict for {pin sink} [dict get $trace sinks] {
      set kind [dict get $sink kind]
      if {$kind eq "logic"} {
        set active [dict get $sink active]
      } else {
        set active [expr {[llength [dict get $sink clocks]] > 0}]
      }
      if {[dict exists $sinks $pin]} {
        set known [dict get $sinks $pin kind]
        if {$known eq "logic" || $kind eq "logic"} {
          set kind logic
        }
        dict set sinks $pin kind $kind
      } else {
        dict set sinks $pin [dict create kind $kind master [dict get $sink master] modes {}]
      }
      if {$active} {
        dict set sinks $pin modes [concat [dict get $sinks $pin modes] [list $mode]]
      }
    }
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    error "the clock network has [llength $roots] roots ($roots), one is supported"
  }

  # a pin that is a register in one mode and a logic input in another is logic
  dict for {pin sink} $sinks {
    if {[dict get $sink kind] eq "logic"} {
      set inst [lindex $pin 0]
      set modes_active {}
      dict for {mode arcs} [dict get $cells $inst arcs] {
        foreach arc $arcs {
          if {[lindex $arc 0] eq [lindex $pin 1]} {
            lappend modes_active $mode
          }
        }
      }
      dict set sinks $pin modes [lsort -unique $modes_active]
    }
  }
  # sinks that sit on the network only through logic are dropped with it
  set partition_insts {}
  set masters {}
  dict for {pin sink} $sinks {
    if {[dict get $sink kind] eq "partition"} {
      lappend partition_insts [lindex $pin 0]
    }
    if {[dict get $sink master] ne ""} {
      lappend masters [dict get $sink master]
    }
  }
  return [dict create root [lindex $roots 0] period $period cells $cells nets $nets \
    sinks $sinks modes $modes partition_insts [lsort -unique $partition_insts] \
    masters [lsort -unique $masters]]
}

proc calamansi::network_json {network} {
  set cells {}
  dict for {inst cell} [dict get $network cells] {
    set arcs {}
    dict for {mode list} [dict get $cell arcs] {
      set pairs {}
      foreach arc $list {
        lappend pairs [jsa $arc]
      }
      lappend arcs $mode [ja {*}$pairs]
    }
    lappend cells [jo inst [js $inst] master [js [dict get $cell master]] \
      output [js [dict get $cell output]] arcs [jo {*}$arcs]]
  }
  set nets {}
  dict for {name net} [dict get $network nets] {
    set loads {}
    foreach load [dict get $net sinks] {
      lappend loads [jsa $load]
    }
    lappend nets [jo name [js $name] driver [jsa [dict get $net driver]] sinks [ja {*}$loads]]
  }
  set sinks {}
  dict for {pin sink} [dict get $network sinks] {
    set fields [list inst [js [lindex $pin 0]] pin [js [lindex $pin 1]] kind [js [dict get $sink kind]]]
    if {[dict get $sink master] ne ""} {
      lappend fields master [js [dict get $sink master]]
    }
    lappend fields modes [jsa [dict get $sink modes]]
    lappend sinks [jo {*}$fields]
  }
  set modes {}
  dict for {mode info} [dict get $network modes] {
    set clocks {}
    foreach clock [dict get $info clocks] {
      lappend clocks [jo name [js [dict get $clock name]] source [js [dict get $clock source]] \
        period_ps [jn [dict get $clock period_ps]]]
    }
    set generated {}
    foreach clock [dict get $info generated] {
      lappend generated [jo name [js [dict get $clock name]] master [js [dict get $clock master]] \
        pin [js [dict get $clock pin]] divide_by [jn [dict get $clock divide_by]] \
        multiply_by [jn [dict get $clock multiply_by]]]
    }
    lappend modes $mode [jo clocks [ja {*}$clocks] generated [ja {*}$generated]]
  }
  return [jo format [js "calamansi-clocks 1"] root [js [dict get $network root]] \
    cells [ja {*}$cells] nets [ja {*}$nets] sinks [ja {*}$sinks] modes [jo {*}$modes]]
}

# liberty units to ps and fF
proc calamansi::liberty_scale {text} {
  set time 1.0
  set cap 1.0
  if {[regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
    set time [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  }
  if {[regexp {capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)} $text -> unit]} {
    set cap [expr {$unit eq "pf" ? 1000.0 : 1.0}]
  }
  return [list $time $cap]
}

proc calamansi::liberty_cells {text} {
  set names {}
  foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
    lappend names $name
  }
  return $names
}

# uncompressed copies of the files holding the cells the engine needs
proc calamansi::copy_liberty {corner files needed buffers folder} {
  file mkdir $folder
  set kept {}
  set found {}
  set max_transition {}
  set max_capacitance {}
  foreach path $files {
    set text [read_text $path]
    set cells [liberty_cells $text]
    set useful 0
    foreach cell $cells {
      if {$cell in $needed} {
        set useful 1
        dict set found $cell 1
      }
    }
    if {!$useful} {
      continue
    }
    set name [file rootname [file tail $path]]
    if {![string match *.gz $path]} {
      set name [file tail $path]
    }
    if {$name in $kept} {
      fail export "corner $corner has two Liberty files named $name"
    }
    write_text [file join $folder $name] $text
    lappend kept lib/$corner/$name

    lassign [liberty_scale $text] time_scale cap_scale
    foreach buffer $buffers {
      set start [regexp -inline -indices "\\n\\s*cell\\s*\\(\\s*\"?$buffer\"?\\s*\\)" $text]
      if {![llength $start]} {
        continue
      }
      set begin [lindex $start 0 1]
      set next [regexp -inline -indices -start $begin {\n\s*cell\s*\(} $text]
      set end [expr {[llength $next] ? [lindex $next 0 0] : [string length $text]}]
      set body [string range $text $begin $end]
      if {[regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> value]} {
        lappend max_transition [expr {$value * $time_scale}]
      }
      foreach {match value} [regexp -all -inline {max_transition\s*:\s*([0-9.eE+-]+)} $body] {
        lappend max_transition [expr {$value * $time_scale}]
      }
      foreach {match value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} $body] {
        lappend max_capacitance [expr {$value * $cap_scale}]
      }
    }
  }
  foreach cell $needed {
    if {![dict exists $found $cell]} {
      fail export "corner $corner has no Liberty view of $cell"
    }
  }
  if {![llength $max_transition] || ![llength $max_capacitance]} {
    fail export "corner $corner gives the buffers no max_transition or max_capacitance"
  }
  return [list $kept [dict create max_transition [tcl::mathfunc::min {*}$max_transition] \
    max_capacitance [tcl::mathfunc::max {*}$max_capacitance]]]
}

# design-wide slew and capacitance limits set in any mode
proc calamansi::sdc_limits {folder modes} {
  set limits {}
  foreach mode $modes {
    set reader [interp create -safe]
    foreach command {get_ports get_pins get_clocks get_nets current_design} {
      $reader alias $command calamansi::network::echo_object
    }
    $reader eval {
      set ::found {}
      proc set_max_transition {args} { lappend ::found max_transition $args }
      proc set_max_capacitance {args} { lappend ::found max_capacitance $args }
      proc unknown {args} {}
    }
    $reader eval [read_text [file join $folder $mode.sdc]]
    foreach {kind arguments} [$reader eval {set ::found}] {
      foreach word $arguments {
        if {[string is double -strict $word]} {
          if {![dict exists $limits $kind] || $word < [dict get $limits $kind]} {
            dict set limits $kind $word
          }
          break
        }
      }
    }
    interp delete $reader
  }
  return $limits
}

# legal trunk widths of each layer with their spacing, in DBU: the default
# width, then the next entries of the layer's width table
proc calamansi::trunk_widths {tech_lef layers wide} {
  set text [read_text $tech_lef]
  set dbu 1000
  regexp {DATABASE\s+MICRONS\s+(\d+)} $text -> dbu
  set out {}
  foreach layer $layers {
    if {![regexp "\nLAYER\\s+$layer\\s*\n(.*?)\nEND\\s+$layer\\s*\n" $text -> body]} {
      fail export "technology LEF has no layer $layer"
    }
    regexp {\n\s*WIDTH\s+([0-9.]+)\s*;} $body -> width
    regexp {\n\s*SPACING\s+([0-9.]+)\s*;} $body -> spacing
    set table {}
    if {[regexp {WIDTHTABLE\s+([0-9.\s]+);} $body -> values]} {
      set table [lsort -real [regexp -all -inline {[0-9.]+} $values]]
    }
    set rows {}
    if {[regexp {SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?((?:\s*WIDTH\s+[0-9.]+\s+[0-9.\s]+)+);} $body -> block]} {
      foreach {match row_width row_spacing} [regexp -all -inline {WIDTH\s+([0-9.]+)\s+([0-9.]+)} $block] {
        lappend rows [list $row_width $row_spacing]
      }
    }
    set pairs [list [list [expr {round($width * $dbu)}] [expr {round($spacing * $dbu)}]]]
    set wider {}
    foreach entry $table {
      if {$entry > $width + 1e-9} {
        lappend wider $entry
      }
    }
    if {![llength $table]} {
      set wider [list [expr {2 * $width}]]
    }
    foreach wide_width [lrange $wider 0 [expr {$wide - 1}]] {
      set wide_spacing [expr {2 * $spacing}]
      foreach row $rows {
        if {$wide_width > [lindex $row 0] + 1e-9 && [lindex $row 1] > $wide_spacing} {
          set wide_spacing [lindex $row 1]
        }
      }
      lappend pairs [list [expr {round($wide_width * $dbu)}] [expr {round($wide_spacing * $dbu)}]]
    }
    dict set out $layer $pairs
  }
  return $out
}

# sample wires in a scratch block, extracted with the flow's rules
proc calamansi::rc_session {job} {
  read_lef [dict get $job tech_lef]
  set db [ord::get_db]
  set tech [$db getTech]
  if {[catch {odb::dbChip_create $db $tech} chip]} {
    set chip [odb::dbChip_create $db]
  }
  set block [odb::dbBlock_create $chip calibration]
  set dbu [$tech getDbUnitsPerMicron]
  set length [expr {100 * $dbu}]
  $block setDieArea [odb::new_Rect 0 0 [expr {300 * $dbu}] [expr {300 * $dbu}]]

  set samples {}
  set samples_by_cut {}
  set single {}
  set group 0
  foreach layer_name [dict get $job layers] {
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set multiple 0
    foreach pair [dict get $job widths $layer_name] {
      lassign $pair width spacing
      incr multiple
      set rule_name rc_${layer_name}_$multiple
      set rule [odb::dbTechNonDefaultRule_create $block $rule_name]
      set layer_rule [odb::dbTechLayerRule_create $rule $layer]
      $layer_rule setWidth $width
      $layer_rule setSpacing $spacing
      set offset [expr {(10 + 12 * $group) * $dbu}]
      # a trunk net mostly runs without neighbours at minimum spacing, so by
      # default the sample has none; the extractor then agrees with routed trunks
      set sides [expr {[dict get $job neighbours] eq "none" ? {0} : {-1 0 1}}]
      foreach side $sides {
        set name s${group}_$side
        set net [odb::dbNet_create $block $name]
        $net setNonDefaultRule $rule
        set shift [expr {$offset + $side * ($width + $spacing)}]
        set start [expr {20 * $dbu}]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $layer ROUTED $layer_rule
        if {$horizontal} {
          $encoder addPoint $start $shift
          $encoder addPoint [expr {$start + $length}] $shift
        } else {
          $encoder addPoint $shift $start
          $encoder addPoint $shift [expr {$start + $length}]
        }
        $encoder end
      }
      lappend samples [list wire $layer_name $multiple s${group}_0 [expr {$width / double($dbu)}] \
        [expr {$spacing / double($dbu)}]]
      incr group
    }
  }

  # vias between trunk layers: a 10 um run on each side of one cut
  set via_group 0
  set trunk [dict get $job layers]
  foreach via [$tech getVias] {
    set bottom [$via getBottomLayer]
    set upper [$via getTopLayer]
    if {[$bottom getName] ni $trunk || [$upper getName] ni $trunk} {
      continue
    }
    set cut [$bottom getUpperLayer]
    if {[dict exists $samples_by_cut [$cut getName]]} {
      continue
    }
    set x [expr {(200 + 12 * $via_group) * $dbu}]
    set y [expr {150 * $dbu}]
    set run [expr {10 * $dbu}]
    set net [odb::dbNet_create $block v$via_group]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $bottom ROUTED
    if {[$bottom getDirection] eq "HORIZONTAL"} {
      $encoder addPoint [expr {$x - $run}] $y
    } else {
      $encoder addPoint $x [expr {$y - $run}]
    }
    $encoder addPoint $x $y
    $encoder addTechVia $via
    if {[$upper getDirection] eq "HORIZONTAL"} {
      $encoder addPoint [expr {$x + $run}] $y
    } else {
      $encoder addPoint $x [expr {$y + $run}]
    }
    $encoder end
    dict set samples_by_cut [$cut getName] 1
    lappend samples [list via [$cut getName] [$bottom getName] v$via_group [$upper getName]]
    incr via_group
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [dict get $job rules]
  write_spef [dict get $job spef]
  set parasitics [read_spef_totals [dict get $job spef]]

  # per um figures, the via from what its two runs leave over
  set wires {}
  set vias {}
  set note {}
  foreach sample $samples {
    if {[lindex $sample 0] eq "wire"} {
      lassign $sample kind layer_name multiple net width spacing
      lassign [dict get $parasitics $net] resistance capacitance
      set r_per_um [expr {$resistance / 100.0}]
      set c_per_um [expr {$capacitance / 100.0}]
      dict lappend wires $layer_name [list $width $r_per_um $c_per_um]
      dict set single $layer_name,$multiple $r_per_um
      lappend note [format "%-4s width %.3f um: %.3f ohm/um, %.4f fF/um (100 um, neighbours %s at %.3f um)" \
        $layer_name $width $r_per_um $c_per_um [dict get $job neighbours] $spacing]
    }
  }
  foreach sample $samples {
    if {[lindex $sample 0] eq "via"} {
      lassign $sample kind cut bottom net upper
      lassign [dict get $parasitics $net] resistance capacitance
      set runs [expr {10 * ([dict get $single $bottom,1] + [dict get $single $upper,1])}]
      set via_r [expr {max(0.0, $resistance - $runs)}]
      dict set vias $cut $via_r
      lappend note [format "%-4s %.3f ohm (two 10 um runs, %.3f ohm in all)" $cut $via_r $resistance]
    }
  }
  return [dict create layers $wires vias $vias note [join $note \n]\n]
}

# total resistance and capacitance of each net in a SPEF
proc calamansi::read_spef_totals {path} {
  set names {}
  set totals {}
  set r_scale 1.0
  set c_scale 1.0
  set section {}
  set net {}
  foreach line [split [read_text $path] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match //* $line]} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      *C_UNIT {
        set c_scale [expr {[lindex $words 1] * ([string toupper [lindex $words 2]] eq "PF" ? 1000.0 : 1.0)}]
      }
      *R_UNIT {
        set r_scale [expr {[lindex $words 1] * ([string toupper [lindex $words 2]] eq "KOHM" ? 1000.0 : 1.0)}]
      }
      *NAME_MAP { set section map }
      *D_NET {
        set key [lindex $words 1]
        set net [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
        dict set totals $net [list 0.0 [expr {[lindex $words 2] * $c_scale}]]
        set section net
      }
      *RES { set section res }
      *CAP - *CONN { set section [expr {$section eq "map" ? "map" : "other"}] }
      *END { set section {} }
      default {
        if {$section eq "map" && [string match {\**} [lindex $words 0]]} {
          dict set names [lindex $words 0] [string map {\\ {}} [lindex $words 1]]
        } elseif {$section eq "res" && [llength $words] == 4} {
          lassign [dict get $totals $net] resistance capacitance
          dict set totals $net [list [expr {$resistance + [lindex $words 3] * $r_scale}] $capacitance]
        }
      }
    }
  }
  return $totals
}

proc calamansi::rc_json {rc cap_scale {leaf_scale {}}} {
  set layers {}
  dict for {layer_name entries} [dict get $rc layers] {
    set widths {}
    foreach entry $entries {
      lassign $entry width r_per_um c_per_um
      lappend widths [jo width_um [jn $width] r_ohm_per_um [jn $r_per_um] \
        c_ff_per_um [jn [expr {$c_per_um * [dict get $cap_scale $layer_name]}]]]
    }
    lappend layers $layer_name [ja {*}$widths]
  }
  set vias {}
  dict for {cut value} [dict get $rc vias] {
    lappend vias $cut [jo r_ohm [jn $value]]
  }
  # one rule set on ASAP7, so both corners carry the same figures
  set corner [list layers [jo {*}$layers] vias [jo {*}$vias]]
  if {[llength $leaf_scale] == 2} {
    lappend corner leaf [jo r_scale [jn [lindex $leaf_scale 0]] c_scale [jn [lindex $leaf_scale 1]]]
  }
  set corner [jo {*}$corner]
  return [jo format [js "calamansi-rc 1"] corners [jo slow $corner fast $corner]]
}
