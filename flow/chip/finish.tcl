# Post-placement flow shared by the stock baseline and the calamansi trunk.
# Environment: CHIP_PLACED, CHIP_VIEWS, CHIP_FLOW, CHIP_OUT, CHIP_CTS
# (stock or calamansi), CHIP_CTS_HOOK and CHIP_GUIDE_HOOK for calamansi.
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(CHIP_OUT)
file mkdir $out

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "finish: $name is not set"
  }
  return $::env($name)
}

# libraries
set cell_groups {AO_%s_%c_nldm_211120.lib.gz INVBUF_%s_%c_nldm_220122.lib.gz
  OA_%s_%c_nldm_211120.lib.gz SIMPLE_%s_%c_nldm_211120.lib.gz SEQ_%s_%c_nldm_220123.lib}
set libs(slow) {}
set libs(fast) {}
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT} {
    foreach group $cell_groups {
      set name [string map [list %s $vt %c $tag] $group]
      lappend libs($corner) $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach view [require CHIP_VIEWS] {
    set block [lindex [split [file tail $view] -] 0]
    lappend libs($corner) $view/${block}_$corner.lib
  }
  lappend libs($corner) $platform/lib/NLDM/fakeram7_256x32.lib
}

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $libs($corner) {
    if {![file exists $lib]} {
      error "finish: missing Liberty $lib"
    }
    read_liberty -corner $corner $lib
  }
}

read_db [require CHIP_PLACED]
read_sdc [require CHIP_FLOW]/func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# clock tree
# The clock-logic cells are released while the tree is built, because both
# tree builders reconnect their clock pins, and held again for repair.
set clock_cells [get_cells {u_div u_div_buf u_clkmux u_clkmux_inv}]
unset_dont_touch $clock_cells
set cts [require CHIP_CTS]
if {$cts eq "stock"} {
  # clock wires are estimated on M5 rather than the platform's average, which
  # is nearly three times the resistance
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
    -root_buf BUFx16f_ASAP7_75t_R
  set clock_nets_repaired 1
} elseif {$cts eq "calamansi"} {
  set clock_nets_repaired 0
  source [require CHIP_CTS_HOOK]
} else {
  error "finish: CHIP_CTS must be stock or calamansi, not $cts"
}
set_dont_touch $clock_cells

# The stock tree builder keeps the platform's figures, with which its tree
# delivered no port slew above 160 ps. Repair and its estimates take the
# extractor's figures for M4 to M7 from here on.
source [require CHIP_FLOW]/layer_rc.tcl

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc [require CHIP_FLOW]/func.sdc
set_propagated_clock [all_clocks]
write_db $out/4_1_cts.odb

# mode switching
# The repair steps time one mode at a time. The half mode is laid over func
# by lifting func's disabled mux leg and reading half.sdc, and taken off
# again by undoing what half.sdc adds, so that func reads as it did.
set coder_pins [get_pins {u_coder*/s_valid u_coder*/s_data* u_coder*/s_sof u_coder*/s_eol u_coder*/m_ready}]
set coder_outputs [get_pins {u_coder*/s_ready u_coder*/m_valid u_coder*/m_data* u_coder*/m_first u_coder*/m_last}]
proc enter_half {} {
  unset_disable_timing -from B1 -to Y [get_cells u_clkmux]
  read_sdc $::env(CHIP_FLOW)/half.sdc
  set_propagated_clock [all_clocks]
}
proc leave_half {} {
  unset_path_exceptions -hold -from [get_clocks clk] -to $::coder_pins
  unset_path_exceptions -setup -from [get_clocks clk_half] -through $::coder_outputs -to [get_clocks clk]
  unset_path_exceptions -hold -from [get_clocks clk_half] -through $::coder_outputs -to [get_clocks clk]
  unset_disable_timing -from A1 -to Y [get_cells u_clkmux]
  delete_generated_clock [get_clocks clk_half]
  read_sdc $::env(CHIP_FLOW)/func.sdc
  set_propagated_clock [all_clocks]
}
proc slack_figures {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] \
    [sta::total_negative_slack_cmd max] [sta::total_negative_slack_cmd min] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# repair
# Hold repair fails (RSZ-3009) on a net whose only load is a dont-touch
# driver of a held net, so those input nets are held as well.
foreach driver {u_phase_buf u_rst_coder_buf} {
  set_dont_touch [get_nets -of_objects [get_pins $driver/A]]
}
estimate_parasitics -placement
if {!$clock_nets_repaired} {
  repair_clock_nets
}

# func must read the same after a trip through half, which takes the port
# budgets again from the estimated tree, so func takes them from it first
read_sdc [require CHIP_FLOW]/func.sdc
set_propagated_clock [all_clocks]
set before [slack_figures]
enter_half
leave_half
if {[slack_figures] ne $before} {
  error "finish: func reads [slack_figures] after the half mode, $before before"
}

# half-mode hold first, then both checks in func
enter_half
repair_timing -hold -hold_margin 15
leave_half
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $out/4_2_repair.odb

# global route
global_route -congestion_report_file $out/5_1_congestion.rpt -verbose

# incremental repair on global-route parasitics, as the stock flow does it
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_design.rpt
estimate_parasitics -global_routing
enter_half
repair_timing -hold -hold_margin 15
leave_half
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 15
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
