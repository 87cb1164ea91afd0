lappend auto_path [file dirname [file normalize [info script]]]
package require calamansi

set job [calamansi::read_text $::env(CALAMANSI_JOB)]
switch -glob -- [dict get $job task] {
  trace-* { set result [calamansi::trace_session $job] }
  measure-* { set result [calamansi::measure_session $job] }
  rc { set result [calamansi::rc_session $job] }
  default { error "unknown task [dict get $job task]" }
}
calamansi::write_text [dict get $job result] $result
