# copies a Liberty file without its timing groups, so its clock pins stop being register clock pins
lassign $argv input output
set source [open $input]
set text [read $source]
close $source

set kept ""
set position 0
while {[regexp -start $position -indices {timing\s*\(\s*\)\s*\{} $text match]} {
  lassign $match start open
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        break
      }
    }
  }
  append kept [string range $text $position $start-1]
  set position [expr {$index + 1}]
}
append kept [string range $text $position end]
set sink [open $output w]
puts -nonewline $sink $kept
close $sink
