source [file join [file dirname [info script]] setup.tcl]

# one extraction rule set on ASAP7, so both corners read the same SPEF
set spef [dict create slow $work/routed.spef fast $work/routed.spef]
calamansi::measure -odb $work/routed.odb -spef $spef -modes $modes \
  -latency $mini/latency_made_up.json -liberty [dict remove $liberty typical] \
  -out $work/measure -drc $work/route/drc.rpt
