source [file join [file dirname [info script]] setup.tcl]

read_db $::env(TRUNK_DB)
file delete -force $::env(TRUNK_BUNDLE)
calamansi::export -out $::env(TRUNK_BUNDLE) -modes $modes -liberty $liberty -latency $latency \
  -lefs $lefs -rc_rules $platform/rcx_patterns.rules -buffers $buffers
