create_clock -name clk -period 750 [get_ports clk_in]
create_generated_clock -name clk_half -source [get_ports clk_in] -divide_by 2 [get_pins u_div_buf/Y]
set_propagated_clock [all_clocks]

set_case_analysis 1 [get_ports mode_half]

set_input_delay 150 -clock clk [get_ports {din[*]}]
set_output_delay 150 -clock clk [get_ports {dout[*]}]
