# times in ps, loads in fF
set period 750
if {[info exists ::env(CLOCK_PERIOD_PS)]} {
  set period $::env(CLOCK_PERIOD_PS)
}
set mode_half [expr {[info exists ::chip_mode] && $::chip_mode eq "half"}]

# clocks
create_clock -name clk -period $period [get_ports clk_in]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# mode_half is a static pin and selects the coders' clock
set_case_analysis $mode_half [get_ports mode_half]

# The select's constant leaves the mux output live, so the timer keeps both
# inputs' arcs and clk would reach the coders in half too. Each mode disables
# the leg it does not use.
if {$mode_half} {
  set_disable_timing -from A1 -to Y [get_cells u_clkmux]
} else {
  set_disable_timing -from B1 -to Y [get_cells u_clkmux]
}

if {$mode_half} {
  # the divided clock is defined after the flop's buffer, where the tree builder accepts it
  create_generated_clock -name clk_half -source [get_ports clk_in] -divide_by 2 [get_pins u_div_buf/Y]
  set_clock_uncertainty -setup 20 [get_clocks clk_half]
  set_clock_uncertainty -hold 10 [get_clocks clk_half]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the statistics memory has one typical view for every corner, so it takes 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean register clock arrival, found by the helper that ships with signoff
set outside [list -clock clk]
set helper [lindex [auto_execok signoff] 0]
if {$helper ne ""} {
  while {[file type $helper] eq "link"} {
    set helper [file join [file dirname $helper] [file readlink $helper]]
  }
  source [file join [file dirname [file dirname $helper]] sdc.tcl]
  set outside [at_mean_arrival clk]
}

# pixel, output, settings and statistics pins, registered at the top, half a period each side
set data_inputs [get_ports {pix_valid* pix_data* pix_sof* pix_eol* out_ready cfg_* stat_valid stat_addr*}]
set data_outputs [all_outputs]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# The resets are asynchronous pins. Each goes to its synchronizer's
# asynchronous reset and, through the assertion arc, to the synchronous
# resets behind it, so it keeps one period as a bound and no hold check.
set_max_delay -ignore_clock_latency $period -from [get_ports {rst_core_n rst_coder_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_coder_n}]
