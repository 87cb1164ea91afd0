create_clock -name clk -period 750 [get_ports clk_in]
create_generated_clock -name clk_half -source [get_ports clk_in] -divide_by 2 [get_pins u_div/QN]
set_propagated_clock [all_clocks]
