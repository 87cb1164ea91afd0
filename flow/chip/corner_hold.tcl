# Hold repair of the half mode's paths to and from clk_half with one corner
# loaded (CHIP_CORNER), after finish.tcl's repair and before routing.
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(CHIP_OUT)
set corner $::env(CHIP_CORNER)
set tag [dict get {slow SS fast FF} $corner]

# libraries of this corner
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

# estimates as finish.tcl made them
read_db $out/4_3_hold.odb
source $platform/setRC.tcl
lassign $::env(CHIP_CLOCK_WIRE_RC) resistance capacitance
set_wire_rc -clock -resistance [expr {$resistance * 1e-9}] -capacitance [expr {$capacitance * 1e9}]
source $::env(CHIP_FLOW)/layer_rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc $::env(CHIP_FLOW)/half.sdc
set_propagated_clock [all_clocks]

# Paths between clk registers were repaired with both corners loaded, where
# setup at the other corner was guarded too, so they are left out here.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk]
puts "corner_hold: $corner before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "corner_hold: $corner after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $out/4_3_hold.odb
