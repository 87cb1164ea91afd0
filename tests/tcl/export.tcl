source [file join [file dirname [info script]] mini_setup.tcl]

set out $work/bundle
if {[info exists ::env(DROP_CORNER)]} {
  dict unset liberty $::env(DROP_CORNER)
  set out $work/bundle_without_$::env(DROP_CORNER)
}
read_db $work/placed.odb
file delete -force $out
calamansi::export -out $out -modes $modes -liberty $liberty \
  -latency [list $mini/latency_made_up.json] -lefs $lefs \
  -rc_rules $platform/rcx_patterns.rules -buffers $buffers
