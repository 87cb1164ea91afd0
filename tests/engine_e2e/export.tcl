source [file join [file dirname [info script]] setup.tcl]

read_db $work/placed.odb
calamansi::export -out $work/bundle -modes $modes -liberty $liberty \
  -latency [list $mini/latency_made_up.json] -lefs $lefs \
  -rc_rules $platform/rcx_patterns.rules -buffers $buffers
