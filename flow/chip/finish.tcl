# Post-placement flow shared by the stock baseline and the calamansi trunk.
# Environment: CHIP_PLACED, CHIP_VIEWS, CHIP_FLOW, CHIP_OUT, CHIP_CTS
# (stock or calamansi), CHIP_CTS_HOOK and CHIP_GUIDE_HOOK for calamansi.
source [file join [file dirname [info script]] session.tcl]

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

# mode_half is a static pin, so the timer holds it constant and no repair
# looks at its net, which reached 16 loads across the second chip at 638 ps.
# It is repaired once with the constant lifted and the clock mux's select
# pins released, and the next read of func.sdc puts the constant back.
set select_cells [get_cells {u_clkmux u_clkmux_inv}]
unset_dont_touch $select_cells
unset_case_analysis [get_ports mode_half]
repair_design -slew_margin 10 -cap_margin 10
set_dont_touch $select_cells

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
# Hold buffers before routing keep 15 ps of setup, because a port path lost
# more than 11 ps of setup at SS between the estimates and extraction. Hold
# that this leaves is repaired on the extracted parasitics (eco_hold.tcl).
enter_half
repair_timing -hold -hold_margin 15 -setup_margin 15
leave_half
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 15 -setup_margin 15
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $out/4_2_repair.odb

# hold on the divided clock, one corner a session
# With both corners loaded the timer gives clk_half the slow corner's latency
# up to its divider at the fast corner too, and drops the common path, so the
# repairs above see its crossings hundreds of ps off and leave them alone.
# Each corner repairs them again in a session of its own, slow first, with
# the clock wire figures of this session.
set scene [sta::find_scene slow]
set ::env(CHIP_CLOCK_WIRE_RC) [list [est::wire_clk_resistance $scene] [est::wire_clk_capacitance $scene]]
file copy -force $out/4_2_repair.odb $out/4_3_hold.odb
flush stdout
foreach corner {slow fast} {
  set ::env(CHIP_CORNER) $corner
  exec openroad -exit -no_init -threads [ord::thread_count] [require CHIP_FLOW]/corner_hold.tcl \
    >@ stdout 2>@ stderr
}

# The detailed router can crash (signal 11) as it writes the pin access points
# back, an OpenROAD fault that follows the thread count on the same inputs,
# so a session that crashes is run again on one thread fewer.
proc routing_session {script} {
  set threads [ord::thread_count]
  while {[catch {exec openroad -exit -no_init -threads $threads [require CHIP_FLOW]/$script \
      >@ stdout 2>@ stderr} message options]} {
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDKILLED" || $threads <= 2} {
      return -options $options $message
    }
    incr threads -1
    puts "finish: $script stopped ($message), again on $threads threads"
  }
}

# routing in a session of its own, as the stock flow runs its stages
routing_session route.tcl

# Hold on extracted parasitics follows in a session of its own, started from
# here so that the routing session has ended and given back its memory (it
# held 11 GB while the hold step loaded 12 GB beside it).
routing_session eco_hold.tcl
