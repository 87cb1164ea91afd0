# timing and clock figures of a finished run, one corner at a time
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(CHIP_OUT)
set corner $::env(CHIP_CORNER)
set tag [dict get {slow SS fast FF} $corner]

foreach vt {RVT LVT} {
  foreach group {AO_%s_%c_nldm_211120.lib.gz INVBUF_%s_%c_nldm_220122.lib.gz
      OA_%s_%c_nldm_211120.lib.gz SIMPLE_%s_%c_nldm_211120.lib.gz SEQ_%s_%c_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list %s $vt %c $tag] $group]
  }
}
foreach view $::env(CHIP_VIEWS) {
  set block [lindex [split [file tail $view] -] 0]
  read_liberty $view/${block}_$corner.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_db $out/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(CHIP_FLOW)/func.sdc
read_spef $out/$corner.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
