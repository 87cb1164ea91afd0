source [file join [file dirname [info script]] setup.tcl]

read_db $::env(TRUNK_DB)
file delete -force $::env(TRUNK_BUNDLE)
# Routed wires run beside signal wires that the lone sample wire lacks, and
# far more of them on M4 and M5 than on M6 and M7. A fit of the extracted
# capacitance of the first chip's routed clock nets on their length per layer
# gave these factors on the sample (runs/engine-accuracy.md).
calamansi::export -out $::env(TRUNK_BUNDLE) -modes $modes -liberty $liberty -latency $latency \
  -lefs $lefs -rc_rules $platform/rcx_patterns.rules -buffers $buffers \
  -rc_cap_scale {M4 1.52 M5 1.31 M6 1.03 M7 1.08}
