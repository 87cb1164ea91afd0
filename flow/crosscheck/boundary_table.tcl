# side by side: the worst slack through each partition's pins, flat and through the views
lassign $argv folder output
set scenarios {func-slow func-fast half-slow half-fast}

proc read_figures {path} {
  if {![file readable $path]} {
    error "boundary: cannot read $path"
  }
  set source [open $path]
  set figures {}
  foreach line [split [read $source] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+)\s+(input|output)\s+(setup|hold)\s+(-?[0-9.]+)\s} $line -> inst direction check slack]} {
      error "boundary: cannot read '$line' in $path"
    }
    dict set figures "$inst $direction $check" $slack
  }
  close $source
  return $figures
}

set text "worst slack through the partitions' data pins, ps (views minus flat: above zero, the views are optimistic)\n"
append text [format "%-6s %-5s %-7s %-6s %9s %9s %8s  %s\n" mode corner pins check flat views diff "largest diff"]
foreach scenario $scenarios {
  lassign [split $scenario -] mode corner
  set flat [read_figures [file join $folder flat-$scenario.txt]]
  set views [read_figures [file join $folder views-$scenario.txt]]
  if {[lsort [dict keys $flat]] ne [lsort [dict keys $views]]} {
    error "boundary: $scenario has other partitions or pins flat than through the views"
  }
  foreach direction {output input} {
    foreach check {hold setup} {
      set worst_flat ""
      set worst_views ""
      set largest ""
      dict for {key slack} $flat {
        lassign $key inst dir kind
        if {$dir ne $direction || $kind ne $check} {
          continue
        }
        set other [dict get $views $key]
        if {$worst_flat eq "" || $slack < $worst_flat} { set worst_flat $slack }
        if {$worst_views eq "" || $other < $worst_views} { set worst_views $other }
        set diff [expr {$other - $slack}]
        if {$largest eq "" || $diff > [lindex $largest 0]} { set largest [list $diff $inst] }
      }
      append text [format "%-6s %-5s %-7s %-6s %9.2f %9.2f %+8.2f  %+.2f %s\n" $mode $corner ${direction}s $check \
        $worst_flat $worst_views [expr {$worst_views - $worst_flat}] {*}$largest]
    }
  }
}
set sink [open $output w]
puts -nonewline $sink $text
close $sink
puts -nonewline $text
