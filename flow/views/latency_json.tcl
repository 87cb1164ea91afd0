package require json::write

lassign $argv block output slow fast
set corners [dict create]
foreach corner {slow fast} file [list $slow $fast] {
  set source [open $file]
  dict set corners $corner [read $source]
  close $source
}

proc numbers {values} {
  return [json::write array {*}$values]
}

set ports {}
foreach port [lsort [dict keys [dict get $corners slow]]] {
  set views {}
  foreach corner {slow fast} {
    if {![dict exists [dict get $corners $corner] $port]} {
      error "latency_json: port $port has no $corner table"
    }
    set table [dict get $corners $corner $port]
    set derated {}
    foreach view {late early} {
      set figures {}
      foreach key {mean min max} {
        lappend figures $key [numbers [dict get $table $view $key]]
      }
      lappend derated $view [json::write object {*}$figures]
    }
    lappend views $corner [json::write object \
      slew_ps [numbers [dict get $table slew_ps]] \
      pin_cap_ff [dict get $table pin_cap_ff] \
      {*}$derated \
      sinks [dict get $table sinks]]
  }
  lappend ports $port [json::write object {*}$views]
}

set text [json::write object \
  format [json::write string "calamansi-latency 1"] \
  masters [json::write object $block [json::write object {*}$ports]]]
set sink [open $output w]
puts $sink $text
close $sink
