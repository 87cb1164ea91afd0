create_clock -name clk -period 750 [get_ports clk_in]
set_propagated_clock [all_clocks]
