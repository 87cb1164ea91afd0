set period 750
if {[info exists ::env(CLOCK_PERIOD_PS)]} {
  set period $::env(CLOCK_PERIOD_PS)
}
set mode_half [expr {[info exists ::chip_mode] && $::chip_mode eq "half"}]

# clocks
create_clock -name clk -period $period [get_ports clk_in]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# mode_half is a static pin and selects the coders' clock
set_case_analysis $mode_half [get_ports mode_half]

if {$mode_half} {
  # the divided clock is defined after the flop's buffer, where the tree builder accepts it
  create_generated_clock -name clk_half -source [get_ports clk_in] -divide_by 2 [get_pins u_div_buf/Y]
  set_clock_uncertainty -setup 20 [get_clocks clk_half]
  set_clock_uncertainty -hold 5 [get_clocks clk_half]
}

# chip pins
set data_inputs [get_ports {pix_* out_ready cfg_* stat_valid stat_addr*}]
set data_outputs [get_ports {pix_ready out_valid out_data* out_id* out_first out_last stat_ready stat_rvalid stat_rdata* stat_count*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]
set_input_delay -clock clk -max [expr {0.25 * $period}] $data_inputs
set_input_delay -clock clk -min 10 $data_inputs
set_output_delay -clock clk -max [expr {0.25 * $period}] $data_outputs
set_output_delay -clock clk -min 0 $data_outputs

# The resets are asynchronous pins. Each goes to its synchronizer's
# asynchronous reset and, through the assertion arc, to the synchronous
# resets behind it, so it keeps one period as a bound and no hold check.
set_max_delay -ignore_clock_latency $period -from [get_ports {rst_core_n rst_coder_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_coder_n}]
