source [file join [file dirname [info script]] mini_setup.tcl]

set out $work/bundle
if {[info exists ::env(DROP_CORNER)]} {
  dict unset liberty $::env(DROP_CORNER)
  set out $work/bundle_without_$::env(DROP_CORNER)
}
set cap_scale {M4 1.52 M5 1.31 M6 1.03 M7 1.08}
if {[info exists ::env(CAP_SCALE)]} {
  set cap_scale $::env(CAP_SCALE)
  set out $work/bundle_scaled
}

# a second master clock on a data input, which the export must refuse
if {[info exists ::env(SECOND_CLOCK)]} {
  set sdc $work/func_two_clocks.sdc
  calamansi::write_text $sdc "[calamansi::read_text $mini/func.sdc]create_clock -name clk2 -period 750 \[get_ports {din\[0\]}\]\n"
  dict set modes func $sdc
  set out $work/bundle_two_clocks
}
# resistance and capacitance factors on the register leaf nets
set leaf_scale {}
if {[info exists ::env(LEAF_SCALE)]} {
  set leaf_scale [list -leaf_rc_scale $::env(LEAF_SCALE)]
  set out $work/bundle_leaf_[join $::env(LEAF_SCALE) _]
}
read_db $work/placed.odb
file delete -force $out
calamansi::export -out $out -modes $modes -liberty $liberty \
  -latency [list $mini/latency_made_up.json] -lefs $lefs \
  -rc_rules $platform/rcx_patterns.rules -buffers $buffers -rc_cap_scale $cap_scale {*}$leaf_scale
