source [file join [file dirname [info script]] setup.tcl]

read_db $::env(TRUNK_DB)
file delete -force $::env(TRUNK_BUNDLE)
# On the reduced chip's routed trunk the extracted capacitance of nets over
# 100 um ran 1.1 to 1.4 times the lone sample wire's, from the signal wires
# beside them (runs/engine-reduced.md), so the sample is scaled by 1.3.
calamansi::export -out $::env(TRUNK_BUNDLE) -modes $modes -liberty $liberty -latency $latency \
  -lefs $lefs -rc_rules $platform/rcx_patterns.rules -buffers $buffers -rc_cap_scale 1.3
