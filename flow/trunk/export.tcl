source [file join [file dirname [info script]] setup.tcl]

read_db $::env(TRUNK_DB)
file delete -force $::env(TRUNK_BUNDLE)
# Routed wires run beside signal wires that the lone sample wire lacks, and
# far more of them on M4 and M5 than on M6 and M7. A fit of the extracted
# capacitance of the first chip's routed clock nets on their length per layer
# gave 1.52, 1.31, 1.03 and 1.08 on the sample (runs/engine-accuracy.md). The
# trunk nets of four routed runs on both chips then still extracted a median
# 1.16 times the capacitance that the engine gave their own wire, so each
# factor carries 1.16 more. The register leaf nets run mostly on M2 and M3
# where the engine draws them on the trunk layers: 3.0 times the resistance
# and 1.11 times the capacitance (1.28 in all) put the engine's leaf slews and
# register arrivals on the measured ones (runs/engine-calibration.md).
calamansi::export -out $::env(TRUNK_BUNDLE) -modes $modes -liberty $liberty -latency $latency \
  -lefs $lefs -rc_rules $platform/rcx_patterns.rules -buffers $buffers \
  -rc_cap_scale {M4 1.76 M5 1.52 M6 1.19 M7 1.25} -leaf_rc_scale {3.0 1.11}
