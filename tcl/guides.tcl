namespace eval calamansi {}

# trunk nets and their guides from the engine's tree
proc calamansi::tree_guides {command path} {
  set tree [read_json $command $path]
  if {![dict exists $tree format] || [dict get $tree format] ne "calamansi-tree 1"} {
    fail $command "$path is not a calamansi-tree 1 file"
  }
  set nets {}
  foreach edge [dict get $tree edges] {
    set net [dict get $edge net]
    if {![dict exists $nets $net]} {
      dict set nets $net [dict create guides {} length 0 edges 0]
    }
    dict set nets $net length [expr {[dict get $nets $net length] + [dict get $edge length_dbu]}]
    dict set nets $net edges [expr {[dict get $nets $net edges] + 1}]
    set guides [dict get $nets $net guides]
    foreach guide [dict get $edge guides] {
      set rect [dict get $guide rect]
      lappend guides [list [dict get $guide layer] [dict get $rect x1] [dict get $rect y1] \
        [dict get $rect x2] [dict get $rect y2]]
    }
    dict set nets $net guides [lsort -unique $guides]
  }
  dict for {net info} $nets {
    if {![llength [dict get $info guides]]} {
      fail $command "trunk net $net has no guides in $path"
    }
  }
  return $nets
}

# router guide file as an ordered dict of net to lines
proc calamansi::read_guide_file {command path} {
  set nets {}
  set net {}
  set inside 0
  set number 0
  foreach line [split [read_text [need_file $command $path]] \n] {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {$line eq "("} {
      if {$net eq "" || $inside} {
        fail $command "$path line $number: unexpected ("
      }
      set inside 1
    } elseif {$line eq ")"} {
      if {!$inside} {
        fail $command "$path line $number: unexpected )"
      }
      set inside 0
      set net {}
    } elseif {$inside} {
      set words [regexp -all -inline {\S+} $line]
      if {[llength $words] != 5 || ![string is integer -strict [lindex $words 0]]} {
        fail $command "$path line $number: cannot read guide $line"
      }
      dict lappend nets $net $line
    } else {
      if {$net ne ""} {
        fail $command "$path line $number: net $net has no guides"
      }
      set net $line
      if {[dict exists $nets $net]} {
        fail $command "$path line $number: net $net appears twice"
      }
      dict set nets $net {}
    }
  }
  if {$inside || $net ne ""} {
    fail $command "$path ends inside net $net"
  }
  return $nets
}

proc calamansi::merge_guides {args} {
  set o [options merge_guides {{-router REQUIRED} {-tree REQUIRED} {-out REQUIRED}} $args]
  set router [read_guide_file merge_guides [dict get $o -router]]
  set trunk [tree_guides merge_guides [dict get $o -tree]]
  set replaced 0
  set text {}
  dict for {net lines} $router {
    if {[dict exists $trunk $net]} {
      set lines {}
      foreach guide [dict get $trunk $net guides] {
        lassign $guide layer x1 y1 x2 y2
        lappend lines "$x1 $y1 $x2 $y2 $layer"
      }
      incr replaced
    }
    append text $net\n(\n[join $lines \n]\n)\n
  }
  set added 0
  dict for {net info} $trunk {
    if {![dict exists $router $net]} {
      set lines {}
      foreach guide [dict get $info guides] {
        lassign $guide layer x1 y1 x2 y2
        lappend lines "$x1 $y1 $x2 $y2 $layer"
      }
      append text $net\n(\n[join $lines \n]\n)\n
      incr added
    }
  }
  write_text [dict get $o -out] $text
  puts "calamansi::merge_guides: $replaced trunk nets replaced, $added added"
  return [list $replaced $added]
}

# full global route, the engine's guides for the trunk, then detailed route
proc calamansi::route_with_guides {args} {
  set o [options route_with_guides {
    {-tree REQUIRED} {-work REQUIRED} {-bundle {}}
    {-global_route_args {}} {-detailed_route_args {}}
  } $args]
  set block [block route_with_guides]
  set work [file normalize [dict get $o -work]]
  file mkdir $work

  global_route {*}[dict get $o -global_route_args]
  if {[dict get $o -bundle] ne ""} {
    set manifest [read_json route_with_guides [file join [dict get $o -bundle] manifest.json]]
    set router [gcell_grid $block]
    foreach key {x0 y0 dx dy nx ny} {
      if {[dict get $manifest gcell $key] != [dict get $router $key]} {
        fail route_with_guides "the router's gcell $key is [dict get $router $key], the bundle's [dict get $manifest gcell $key]"
      }
    }
  }
  write_guides $work/router.guide
  merge_guides -router $work/router.guide -tree [dict get $o -tree] -out $work/merged.guide
  read_guides $work/merged.guide
  detailed_route {*}[dict get $o -detailed_route_args]
}

# wire segments of a net as {layer x1 y1 x2 y2}
proc calamansi::wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set codes {}
  foreach kind {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set codes [set ::odb::dbWireDecoder_$kind] $kind
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set layer {}
  set last {}
  while 1 {
    set kind [dict get $codes [$decoder next]]
    switch -- $kind {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [[$decoder getLayer] getName]
        set last {}
      }
      POINT - POINT_EXT {
        if {$kind eq "POINT"} {
          set point [$decoder getPoint]
        } else {
          set point [lrange [$decoder getPoint_ext] 0 1]
        }
        if {[llength $last] && $point ne $last} {
          lappend segments [list $layer {*}$last {*}$point]
        }
        set last $point
      }
      TECH_VIA - VIA {
        if {$kind eq "TECH_VIA"} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
      END_DECODE {
        break
      }
    }
  }
  return $segments
}

proc calamansi::segment_length {segments} {
  set length 0
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $length
}

proc calamansi::inside_guides {x y layer guides} {
  foreach guide $guides {
    lassign $guide guide_layer x1 y1 x2 y2
    if {$guide_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

proc calamansi::inside_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

proc calamansi::gcell_box {grid x1 y1 x2 y2 {margin 0}} {
  set x0 [dict get $grid x0]
  set y0 [dict get $grid y0]
  set dx [dict get $grid dx]
  set dy [dict get $grid dy]
  return [list [expr {$x0 + (($x1 - $x0) / $dx - $margin) * $dx}] \
    [expr {$y0 + (($y1 - $y0) / $dy - $margin) * $dy}] \
    [expr {$x0 + (($x2 - $x0) / $dx + 1 + $margin) * $dx}] \
    [expr {$y0 + (($y2 - $y0) / $dy + 1 + $margin) * $dy}]]
}

# routed wires of each dont-touch net in a DEF, by net name
# A held net that the flow has made special is written under SPECIALNETS, so
# both sections are read.
proc calamansi::def_routes {command path names} {
  set routes {}
  set section {}
  set net {}
  set text {}
  foreach line [split [read_text [need_file $command $path]] \n] {
    set line [string trim $line]
    if {[regexp {^(SPECIAL)?NETS\s+\d+\s*;} $line]} {
      set section nets
      continue
    }
    if {$line in {"END NETS" "END SPECIALNETS"}} {
      set section {}
      continue
    }
    if {$section ne "nets"} {
      continue
    }
    if {[regexp {^-\s+(\S+)} $line -> name]} {
      set net [string map {\\ {}} $name]
      set text {}
    }
    if {$net ne "" && $net in $names} {
      append text " $line"
      if {[string index $line end] eq ";"} {
        set routed [expr {[dict exists $routes $net] ? [dict get $routes $net] : ""}]
        if {[regexp {\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s+(.*);\s*$} $text -> type wires]} {
          set routed [string trim "$routed [join [regexp -all -inline {\S+} $wires] " "]"]
        }
        dict set routes $net $routed
        set net {}
      }
    } elseif {[string index $line end] eq ";"} {
      set net {}
    }
  }
  return $routes
}

proc calamansi::check_guides {args} {
  set o [options check_guides {{-tree REQUIRED} {-tolerance 0.10} {-dont_touch {}}
    {-nets {}} {-report {}}} $args]
  set block [block check_guides]
  set trunk [tree_guides check_guides [dict get $o -tree]]
  set tolerance [dict get $o -tolerance]
  set failures {}
  set lines {}

  # trunk nets
  set grid [gcell_grid $block]
  set step [expr {min([dict get $grid dx], [dict get $grid dy]) / 2}]
  dict for {name info} $trunk {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend failures "trunk net $name is not in the design"
      continue
    }
    set segments [wire_segments $net]
    if {![llength $segments]} {
      lappend failures "trunk net $name has no routed wire"
      continue
    }
    # the router may leave the guides within a gcell of a pin to reach it
    set access {}
    set terminals {}
    foreach iterm [$net getITerms] {
      lappend terminals [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend terminals [$bterm getBBox]
    }
    foreach box $terminals {
      lappend access [gcell_box $grid [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1]
    }
    set outside 0
    set first {}
    foreach segment $segments {
      lassign $segment layer x1 y1 x2 y2
      set span [expr {max(abs($x2 - $x1), abs($y2 - $y1))}]
      set count [expr {max(1, $span / $step)}]
      for {set i 0} {$i <= $count} {incr i} {
        set x [expr {$x1 + ($x2 - $x1) * $i / $count}]
        set y [expr {$y1 + ($y2 - $y1) * $i / $count}]
        if {![inside_guides $x $y $layer [dict get $info guides]] && ![inside_boxes $x $y $access]} {
          incr outside
          if {$first eq ""} {
            set first "$layer at ($x $y)"
          }
        }
      }
    }
    if {$outside} {
      lappend failures "trunk net $name leaves its guides at $outside sample points, first on $first"
    }
    set routed [segment_length $segments]
    set expected [dict get $info length]
    set error [expr {$expected > 0 ? ($routed - $expected) / double($expected) : 1.0}]
    # pin access costs up to a gcell at each edge's end, which a net of a few
    # gcells cannot hide inside the fraction
    set allowed [expr {max($tolerance * $expected, [dict get $info edges] * 2 * $step)}]
    if {abs($routed - $expected) > $allowed} {
      lappend failures [format "trunk net %s is %d DBU long, the engine's %d (%+.1f%%)" \
        $name $routed $expected [expr {100 * $error}]]
    }
    lappend lines [format "%-24s %8d %8d %+6.1f%% %s" $name $routed $expected \
      [expr {100 * $error}] [expr {$outside ? "outside" : "inside"}]]
  }

  # dont-touch nets against their start
  if {[dict get $o -dont_touch] ne ""} {
    set names [dict get $o -nets]
    if {![llength $names]} {
      foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
          lappend names [$net getName]
        }
      }
    }
    set start [def_routes check_guides [dict get $o -dont_touch] $names]
    set now_def [file join [file dirname [file normalize [dict get $o -dont_touch]]] \
      check_guides_[pid].def]
    write_def $now_def
    set now [def_routes check_guides $now_def $names]
    file delete $now_def
    foreach name $names {
      if {![dict exists $start $name] || [dict get $start $name] eq ""} {
        lappend failures "dont-touch net $name has no wires in [dict get $o -dont_touch]"
      } elseif {![dict exists $now $name] || [dict get $now $name] ne [dict get $start $name]} {
        lappend failures "dont-touch net $name differs from its start"
      } else {
        lappend lines [format "%-24s held" $name]
      }
    }
  }

  set report [join $lines \n]\n
  if {[llength $failures]} {
    append report [join $failures \n]\n
  }
  if {[dict get $o -report] ne ""} {
    write_text [dict get $o -report] $report
  }
  puts -nonewline $report
  if {[llength $failures]} {
    fail check_guides "[llength $failures] failures:\n[join $failures \n]"
  }
  puts "calamansi::check_guides: [dict size $trunk] trunk nets inside their guides and within [expr {100 * $tolerance}]%"
}
