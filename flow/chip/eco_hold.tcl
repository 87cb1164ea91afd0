# Hold repair of the routed database on its extracted parasitics, after
# route.tcl, as an ECO: new and moved cells lose the wires of their nets,
# which global and detailed routing then route again.
source [file join [file dirname [info script]] session.tcl]

read_db $out/5_2_route.odb
source $platform/setRC.tcl
source [require CHIP_FLOW]/layer_rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set ::clock_tree_built 1
read_sdc [require CHIP_FLOW]/func.sdc
set_propagated_clock [all_clocks]
foreach driver {u_phase_buf u_rst_coder_buf} {
  set_dont_touch [get_nets -of_objects [get_pins $driver/A]]
}
foreach corner {slow fast} {
  read_spef -corner $corner $out/$corner.spef
}
report_worst_slack -min -digits 1

# repair
# The global-route estimate read the divider's hold paths in half up to
# 80 ps better than extraction, so hold is repaired again here, where no
# estimate stands between the repair and signoff.
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}
global_route -start_incremental
enter_half
repair_timing -hold -hold_margin 15
leave_half
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# nets of new and moved cells
set cleared 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
puts "eco_hold: wires of $cleared nets cleared"

# routing and extraction
global_route -end_incremental -congestion_report_file $out/5_1_congestion_eco.rpt
detailed_route -output_drc $out/5_2_route_drc.rpt -verbose 1
write_db $out/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/slow.spef
file copy -force $out/slow.spef $out/fast.spef
write_db $out/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $out/$corner.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
