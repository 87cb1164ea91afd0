foreach name {PROBE_BLOCK PROBE_LEF PROBE_LIB PROBE_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "cts_probe: $name is not set"
  }
}
set block_name $::env(PROBE_BLOCK)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PROBE_LEF)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*] {
  read_liberty $lib
}
read_liberty $::env(PROBE_LIB)

# two copies of the partition and a register chain between them
set flops 16
set netlist [file join $::env(PROBE_WORK) cts_probe.v]
set sink [open $netlist w]
puts $sink "module cts_probe (clk, d, q);"
puts $sink "  input clk, d;"
puts $sink "  output q;"
puts $sink "  wire \[$flops:0\] chain;"
puts $sink "  $block_name u_left (.clk(clk));"
puts $sink "  $block_name u_right (.clk(clk));"
puts $sink "  BUFx2_ASAP7_75t_R u_in (.A(d), .Y(chain\[0\]));"
for {set index 0} {$index < $flops} {incr index} {
  puts $sink "  DFFHQNx1_ASAP7_75t_R u_flop_$index (.CLK(clk), .D(chain\[$index\]), .QN(chain\[[expr {$index + 1}]\]));"
}
puts $sink "  BUFx2_ASAP7_75t_R u_out (.A(chain\[$flops\]), .Y(q));"
puts $sink "endmodule"
close $sink
read_verilog $netlist
link_design cts_probe

# floorplan
set master [[ord::get_db] findMaster $block_name]
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $micron}]
set height [expr {double([$master getHeight]) / $micron}]
set gap 30.0
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {2 * $width + 3 * $gap}] [expr {$height + 2 * $gap}]] \
  -core_area [list 2 2 [expr {2 * $width + 3 * $gap - 2}] [expr {$height + 2 * $gap - 2}]]
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
place_macro -macro_name u_left -location [list $gap $gap] -orientation R0
place_macro -macro_name u_right -location [list [expr {2 * $gap + $width}] $gap] -orientation R0
set block [ord::get_db_block]
set column [expr {round(($gap + $width + 0.5 * $gap) * $micron)}]
for {set index 0} {$index < $flops} {incr index} {
  set inst [$block findInst u_flop_$index]
  $inst setLocation $column [expr {round(($gap + $index * 2.0) * $micron)}]
  $inst setPlacementStatus PLACED
}
foreach name {u_in u_out} {
  set inst [$block findInst $name]
  $inst setLocation $column [expr {round(($gap + $flops * 2.0 + 4.0) * $micron)}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# constraints
create_clock -name clk -period 800 [get_ports clk]
set_input_transition 40 [get_ports clk]
source $platform/setRC.tcl

# the clustering trace prints each sink's insertion delay as the tree builder read it
set_debug_level CTS clustering 1
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
  -sink_clustering_enable

# arrivals at the partition ports and at the registers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_latency -include_internal_latency
foreach pin {u_left/clk u_right/clk u_flop_0/CLK} {
  puts "cts_probe: arrival at $pin [format %.2f [get_property [get_pins $pin] arrival_max_rise]] ps"
}
