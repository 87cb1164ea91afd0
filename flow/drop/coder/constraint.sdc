# The netlist drop's coder: the first version's constraints (flow/coder/constraint.sdc,
# copied whole because the flow copies an SDC into its results and reads the
# copy, so a relative source would not resolve) and a fanout limit. Without it
# the drop's repair left a shifter select of 108 loads on one BUFx10, which
# routed to 0.338 ns of slew at SS (limit 0.32 ns).
# times in ps, loads in fF
set period 750

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have one typical view for every corner, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean register clock arrival, given by the signoff helper
set helper [lindex [auto_execok signoff] 0]
while {[file type $helper] eq "link"} {
  set helper [file join [file dirname $helper] [file readlink $helper]]
}
source [file join [file dirname [file dirname $helper]] sdc.tcl]
set outside [at_mean_arrival clk]

# every port but the clock is registered at the boundary: half a period outside
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

set_max_fanout 32 [current_design]
