package require json

if {[llength $argv] != 5} {
  puts stderr "usage: compare.tcl MEASURE_JSON FLAT_DIR SIGNOFF_REPORT TOLERANCE_FRACTION OUT"
  exit 2
}
lassign $argv measure_path flat_dir signoff_path fraction out_path

proc load {path} {
  if {![file isfile $path]} {
    error "crosscheck: missing $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[catch {json::json2dict $text} value]} {
    error "crosscheck: cannot parse $path: $value"
  }
  return $value
}

proc need {dict path args} {
  if {![dict exists $dict {*}$args]} {
    error "crosscheck: $path has no [join $args /]"
  }
  return [dict get $dict {*}$args]
}

set measure [load $measure_path]
if {[need $measure $measure_path format] ne "calamansi-measure 1"} {
  error "crosscheck: $measure_path is not a calamansi-measure 1 report"
}
set bound [need $measure $measure_path bound_ps]
set tolerance [expr {$fraction * $bound}]
set signoff [load $signoff_path]
set figures [need $signoff $signoff_path figures]

# measured ports by scenario and view
set measured {}
foreach scenario [need $measure $measure_path scenarios] {
  set key [list [dict get $scenario mode] [dict get $scenario corner]]
  set view [dict get $scenario view]
  foreach port [dict get $scenario ports] {
    dict set measured $key $view [dict get $port inst]/[dict get $port pin] $port
  }
  dict set measured $key skew_$view [dict get $scenario skew_ps]
}
set timing {}
foreach entry [need $measure $measure_path timing] {
  dict set timing [list [dict get $entry mode] [dict get $entry corner]] $entry
}

set text "measure $measure_path\nflat    $flat_dir\nsignoff $signoff_path\n"
append text [format "bound B %.2f ps, tolerance on the spread of port differences %.2f ps (%.2f B)\n" \
  $bound $tolerance $fraction]
set failures {}
set sessions {}
set summary {}
set largest {0.0 {}}

foreach key [lsort [dict keys $measured]] {
  lassign $key mode corner
  set flat_path [file join $flat_dir $mode-$corner.json]
  set flat [load $flat_path]
  foreach field {mode corner} {
    if {[need $flat $flat_path $field] ne [set $field]} {
      error "crosscheck: $flat_path is not $mode at $corner"
    }
  }
  append sessions [format "flat %s %s: %d leaf cells, %d partitions, %d s\n" $mode $corner \
    [need $flat $flat_path cells] [need $flat $flat_path partitions] [need $flat $flat_path seconds]]
  set flat_ports {}
  foreach port [need $flat $flat_path ports] {
    dict set flat_ports [dict get $port inst]/[dict get $port pin] $port
  }

  foreach view {late early} {
    set ports [dict get $measured $key $view]
    set flat_names [lsort [dict keys $flat_ports]]
    if {[lsort [dict keys $ports]] ne $flat_names} {
      error "crosscheck: $mode/$corner/$view measures ports [lsort [dict keys $ports]], flat timing has $flat_names"
    }
    append text "\n$mode $corner $view\n"
    append text [format "%-14s %-7s %8s %6s %8s %8s   %8s %6s %8s   %7s %7s %7s\n" \
      port master m.clock m.slew m.latency m.arr f.load f.slew f.mean diff trunk part]
    set differences {}
    set measured_arrivals {}
    set flat_arrivals {}
    foreach name $flat_names {
      set port [dict get $ports $name]
      set figures_flat [dict get $flat_ports $name $view]
      set arrival [dict get $port arrival_ps]
      set mean [dict get $figures_flat mean]
      set load_arrival [dict get $figures_flat load_arrival]
      set difference [expr {$mean - $arrival}]
      set trunk [expr {$load_arrival - [dict get $port clock_arrival_ps]}]
      set inside [expr {$mean - $load_arrival - [dict get $port latency_ps]}]
      lappend differences $difference
      lappend measured_arrivals $arrival
      lappend flat_arrivals $mean
      if {abs($difference) > abs([lindex $largest 0])} {
        set largest [list $difference "$name $mode $corner $view"]
      }
      append text [format "%-14s %-7s %8.2f %6.2f %8.2f %8.2f   %8.2f %6.2f %8.2f   %+7.2f %+7.2f %+7.2f\n" \
        $name [dict get $port master] [dict get $port clock_arrival_ps] [dict get $port slew_ps] \
        [dict get $port latency_ps] $arrival $load_arrival [dict get $figures_flat load_slew] $mean \
        $difference $trunk $inside]
    }
    set measured_skew [dict get $measured $key skew_$view]
    set flat_skew [expr {[tcl::mathfunc::max {*}$flat_arrivals] - [tcl::mathfunc::min {*}$flat_arrivals]}]
    set spread [expr {[tcl::mathfunc::max {*}$differences] - [tcl::mathfunc::min {*}$differences]}]
    append text [format "skew measured %.2f, flat %.2f, difference %+.2f ps; port differences %+.2f to %+.2f, spread %.2f ps\n" \
      $measured_skew $flat_skew [expr {$flat_skew - $measured_skew}] \
      [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] $spread]
    lappend summary [list $mode $corner $view $measured_skew $flat_skew $spread]
    if {$spread > $tolerance} {
      lappend failures "$mode/$corner/$view: port differences spread over [format %.2f $spread] ps"
    }
  }
  dict set flats $key $flat
}

append text "\nglobal skew, ps\n"
append text [format "%-5s %-5s %-5s %9s %7s %7s %7s\n" mode corner view measured flat diff spread]
foreach row $summary {
  lassign $row mode corner view measured_skew flat_skew spread
  append text [format "%-5s %-5s %-5s %9.2f %7.2f %+7.2f %7.2f\n" $mode $corner $view \
    $measured_skew $flat_skew [expr {$flat_skew - $measured_skew}] $spread]
}
append text [format "largest port difference %+.2f ps (%s)\n" {*}$largest]
append text $sessions

# signoff times the top with the partitions as Liberty views and counts only the top's registers
set names {slow SS fast FF typical TT}
append text "\nsignoff against the measurement and flat timing, ps\n"
append text [format "%-5s %-5s %-9s %9s %9s %9s   %9s %9s %9s\n" mode corner clock \
  s.arrival f.arrival diff s.setup m.setup f.setup]
foreach key [lsort [dict keys $flats]] {
  lassign $key mode corner
  set flat [dict get $flats $key]
  set tag [dict get $names $corner]
  set top [dict get $flat top_registers]
  if {![dict exists $top clk]} {
    error "crosscheck: flat timing of $mode/$corner found no top register on clk"
  }
  set setup [expr {1000 * [need $figures $signoff_path setup_slack_${mode}_${tag}_ns]}]
  set hold [expr {1000 * [need $figures $signoff_path hold_slack_${mode}_${tag}_ns]}]
  set entry [need $timing $measure_path $key]
  foreach clock [lsort [dict keys $top]] {
    set figure clock_arrival_${clock}_${mode}_${tag}_ns
    if {$clock eq "clk"} {
      set arrival [expr {1000 * [need $figures $signoff_path $figure]}]
    } elseif {[dict exists $figures $figure]} {
      set arrival [expr {1000 * [dict get $figures $figure]}]
    } else {
      continue
    }
    set mean [dict get $top $clock mean]
    append text [format "%-5s %-5s %-9s %9.2f %9.2f %+9.2f   %9.2f %9.2f %9.2f\n" $mode $corner $clock \
      $arrival $mean [expr {$mean - $arrival}] $setup [dict get $entry setup_wns_ps] \
      [need $flat $mode/$corner setup_wns_ps]]
  }
  append text [format "%-5s %-5s %-9s %9s %9s %9s   %9.2f %9.2f %9.2f  (hold)\n" $mode $corner "" "" "" "" \
    $hold [dict get $entry hold_wns_ps] [need $flat $mode/$corner hold_wns_ps]]
}
foreach figure {clock_latency_ns clock_skew_ns port_skew_ns} {
  append text [format "signoff %s %.2f ps\n" [string map {_ns ""} $figure] \
    [expr {1000 * [need $figures $signoff_path $figure]}]]
}

if {[llength $failures]} {
  append text "\nFAIL\n[join $failures \n]\n"
} else {
  append text "\nPASS\n"
}
set channel [open $out_path w]
puts -nonewline $channel $text
close $channel
puts -nonewline $text
exit [expr {[llength $failures] ? 1 : 0}]
