# Routing and extraction of the repaired database, after finish.tcl.
source [file join [file dirname [info script]] session.tcl]

read_db $out/4_3_hold.odb
source $platform/setRC.tcl
source [require CHIP_FLOW]/layer_rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set ::clock_tree_built 1
read_sdc [require CHIP_FLOW]/func.sdc
set_propagated_clock [all_clocks]

# global route
global_route -congestion_report_file $out/5_1_congestion.rpt -verbose

# incremental repair on global-route parasitics, as the stock flow does it
estimate_parasitics -global_routing
# Extraction read input slews at SS up to 4.8% over the limit where the
# global-route estimate held them, so the repair keeps a margin.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_design.rpt
estimate_parasitics -global_routing
enter_half
repair_timing -hold -hold_margin 15 -setup_margin 15
leave_half
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 15 -setup_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the trunk's guides where the flow has them
write_guides $out/5_1_route.guide
if {[info exists ::env(CHIP_GUIDE_HOOK)] && $::env(CHIP_GUIDE_HOOK) ne ""} {
  source $::env(CHIP_GUIDE_HOOK)
}
write_db $out/5_1_grt.odb

# detailed route
detailed_route -output_drc $out/5_2_route_drc.rpt \
  -verbose 1
write_db $out/5_2_route.odb

# extraction
# ASAP7 has one set of extraction rules, so the slow and fast files hold the
# same figures under their own names.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/slow.spef
file copy -force $out/slow.spef $out/fast.spef
write_db $out/6_final.odb
