source [file join [file dirname [info script]] mini_setup.tcl]

# one extraction rule set on ASAP7, so both corners read the same SPEF
set spef [dict create slow $work/routed.spef fast $work/routed.spef]
if {[info exists ::env(DROP_CORNER)]} {
  dict unset spef $::env(DROP_CORNER)
}
if {[info exists ::env(BROKEN_CORNER)]} {
  set broken $work/broken.spef
  calamansi::write_text $broken "*SPEF \"IEEE 1481-1998\"\n*DESIGN\n"
  dict set spef $::env(BROKEN_CORNER) $broken
}
file delete -force $work/measure
calamansi::measure -odb $work/routed.odb -spef $spef -modes $modes \
  -latency $mini/latency_made_up.json -liberty [dict remove $liberty typical] \
  -out $work/measure -drc $work/route/drc.rpt
