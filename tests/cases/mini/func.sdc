create_clock -name clk -period 750 [get_ports clk_in]
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports mode_half]

set_input_delay 150 -clock clk [get_ports {din[*]}]
set_output_delay 150 -clock clk [get_ports {dout[*]}]
