source [file join [file dirname [info script]] setup.tcl]

set run $::env(TRUNK_RUN)
file delete -force $run/measure
calamansi::measure -odb $run/6_final.odb -spef [list slow $run/slow.spef fast $run/fast.spef] \
  -modes $modes -latency $::env(TRUNK_BUNDLE)/latency.json -liberty $liberty \
  -out $run/measure -drc $run/5_2_route_drc.rpt -clock_network $::env(TRUNK_BUNDLE)/clock_network.json
