# written by tests/constraints/run.sh --update from flow/chip/half.sdc as the timer read it
###############################################################################
# Created by write_sdc
###############################################################################
current_design chip
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 750.0000 [get_ports {clk_in}]
set_clock_uncertainty -setup 20.0000 clk
set_clock_uncertainty -hold 10.0000 clk
create_generated_clock -name clk_half -source [get_ports {clk_in}] -divide_by 2 [get_pins {u_div_buf/Y}]
set_clock_uncertainty -setup 20.0000 clk_half
set_clock_uncertainty -hold 10.0000 clk_half
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {cfg_addr[0]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {cfg_addr[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {cfg_addr[1]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {cfg_addr[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {cfg_addr[2]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {cfg_addr[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {cfg_addr[3]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {cfg_addr[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {cfg_addr[4]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {cfg_addr[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {cfg_addr[5]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {cfg_addr[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {cfg_addr[6]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {cfg_addr[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {cfg_wdata[0]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {cfg_wdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {cfg_wdata[1]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {cfg_wdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {cfg_wdata[2]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {cfg_wdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {cfg_wdata[3]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {cfg_wdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {cfg_wdata[4]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {cfg_wdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {cfg_wdata[5]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {cfg_wdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {cfg_wdata[6]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {cfg_wdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {cfg_wdata[7]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {cfg_wdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {cfg_we}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {cfg_we}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_ready}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_ready}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_data[0]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_data[10]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_data[11]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_data[12]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_data[13]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_data[14]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_data[15]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_data[1]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_data[2]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_data[3]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_data[4]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_data[5]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_data[6]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_data[7]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_data[8]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_data[9]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_eol[0]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_eol[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_eol[1]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_eol[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_sof[0]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_sof[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_sof[1]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_sof[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_valid[0]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_valid[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_valid[1]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_valid[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_addr[0]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_addr[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_addr[1]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_addr[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_addr[2]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_addr[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_addr[3]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_addr[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_addr[4]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_addr[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_addr[5]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_addr[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_addr[6]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_addr[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_addr[7]}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_addr[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_valid}]
set_input_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[0]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[10]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[11]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[12]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[13]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[14]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[15]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[16]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[17]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[18]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[19]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[1]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[20]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[21]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[22]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[23]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[24]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[25]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[26]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[27]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[28]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[29]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[2]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[30]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[31]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[3]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[4]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[5]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[6]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[7]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[8]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[9]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_first}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_first}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_id[0]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_id[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_id[1]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_id[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_last}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_last}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_valid}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_ready[0]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_ready[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pix_ready[1]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pix_ready[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_count[0]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_count[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_count[1]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_count[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_count[2]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_count[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_count[3]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_count[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_count[4]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_count[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_count[5]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_count[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_count[6]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_count[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_count[7]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_count[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[0]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[10]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[11]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[12]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[13]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[14]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[15]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[16]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[17]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[18]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[19]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[1]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[20]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[21]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[22]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[23]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[24]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[25]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[26]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[27]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[28]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[29]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[2]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[30]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[31]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[3]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[4]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[5]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[6]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[7]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[8]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rdata[9]}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_ready}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {stat_rvalid}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {stat_rvalid}]
set_disable_timing -from {A1} -to {Y} [get_cells {u_clkmux}]
set_multicycle_path -hold\
    -from [get_clocks {clk}]\
    -to [list [get_pins {u_coder0/m_ready}]\
           [get_pins {u_coder0/s_data[0]}]\
           [get_pins {u_coder0/s_data[1]}]\
           [get_pins {u_coder0/s_data[2]}]\
           [get_pins {u_coder0/s_data[3]}]\
           [get_pins {u_coder0/s_data[4]}]\
           [get_pins {u_coder0/s_data[5]}]\
           [get_pins {u_coder0/s_data[6]}]\
           [get_pins {u_coder0/s_data[7]}]\
           [get_pins {u_coder0/s_eol}]\
           [get_pins {u_coder0/s_sof}]\
           [get_pins {u_coder0/s_valid}]\
           [get_pins {u_coder1/m_ready}]\
           [get_pins {u_coder1/s_data[0]}]\
           [get_pins {u_coder1/s_data[1]}]\
           [get_pins {u_coder1/s_data[2]}]\
           [get_pins {u_coder1/s_data[3]}]\
           [get_pins {u_coder1/s_data[4]}]\
           [get_pins {u_coder1/s_data[5]}]\
           [get_pins {u_coder1/s_data[6]}]\
           [get_pins {u_coder1/s_data[7]}]\
           [get_pins {u_coder1/s_eol}]\
           [get_pins {u_coder1/s_sof}]\
           [get_pins {u_coder1/s_valid}]] 1
set_multicycle_path -hold -end\
    -from [get_clocks {clk_half}]\
    -through [list [get_pins {u_coder0/m_data[0]}]\
           [get_pins {u_coder0/m_data[10]}]\
           [get_pins {u_coder0/m_data[11]}]\
           [get_pins {u_coder0/m_data[12]}]\
           [get_pins {u_coder0/m_data[13]}]\
           [get_pins {u_coder0/m_data[14]}]\
           [get_pins {u_coder0/m_data[15]}]\
           [get_pins {u_coder0/m_data[16]}]\
           [get_pins {u_coder0/m_data[17]}]\
           [get_pins {u_coder0/m_data[18]}]\
           [get_pins {u_coder0/m_data[19]}]\
           [get_pins {u_coder0/m_data[1]}]\
           [get_pins {u_coder0/m_data[20]}]\
           [get_pins {u_coder0/m_data[21]}]\
           [get_pins {u_coder0/m_data[22]}]\
           [get_pins {u_coder0/m_data[23]}]\
           [get_pins {u_coder0/m_data[24]}]\
           [get_pins {u_coder0/m_data[25]}]\
           [get_pins {u_coder0/m_data[26]}]\
           [get_pins {u_coder0/m_data[27]}]\
           [get_pins {u_coder0/m_data[28]}]\
           [get_pins {u_coder0/m_data[29]}]\
           [get_pins {u_coder0/m_data[2]}]\
           [get_pins {u_coder0/m_data[30]}]\
           [get_pins {u_coder0/m_data[31]}]\
           [get_pins {u_coder0/m_data[3]}]\
           [get_pins {u_coder0/m_data[4]}]\
           [get_pins {u_coder0/m_data[5]}]\
           [get_pins {u_coder0/m_data[6]}]\
           [get_pins {u_coder0/m_data[7]}]\
           [get_pins {u_coder0/m_data[8]}]\
           [get_pins {u_coder0/m_data[9]}]\
           [get_pins {u_coder0/m_first}]\
           [get_pins {u_coder0/m_last}]\
           [get_pins {u_coder0/m_valid}]\
           [get_pins {u_coder0/s_ready}]\
           [get_pins {u_coder1/m_data[0]}]\
           [get_pins {u_coder1/m_data[10]}]\
           [get_pins {u_coder1/m_data[11]}]\
           [get_pins {u_coder1/m_data[12]}]\
           [get_pins {u_coder1/m_data[13]}]\
           [get_pins {u_coder1/m_data[14]}]\
           [get_pins {u_coder1/m_data[15]}]\
           [get_pins {u_coder1/m_data[16]}]\
           [get_pins {u_coder1/m_data[17]}]\
           [get_pins {u_coder1/m_data[18]}]\
           [get_pins {u_coder1/m_data[19]}]\
           [get_pins {u_coder1/m_data[1]}]\
           [get_pins {u_coder1/m_data[20]}]\
           [get_pins {u_coder1/m_data[21]}]\
           [get_pins {u_coder1/m_data[22]}]\
           [get_pins {u_coder1/m_data[23]}]\
           [get_pins {u_coder1/m_data[24]}]\
           [get_pins {u_coder1/m_data[25]}]\
           [get_pins {u_coder1/m_data[26]}]\
           [get_pins {u_coder1/m_data[27]}]\
           [get_pins {u_coder1/m_data[28]}]\
           [get_pins {u_coder1/m_data[29]}]\
           [get_pins {u_coder1/m_data[2]}]\
           [get_pins {u_coder1/m_data[30]}]\
           [get_pins {u_coder1/m_data[31]}]\
           [get_pins {u_coder1/m_data[3]}]\
           [get_pins {u_coder1/m_data[4]}]\
           [get_pins {u_coder1/m_data[5]}]\
           [get_pins {u_coder1/m_data[6]}]\
           [get_pins {u_coder1/m_data[7]}]\
           [get_pins {u_coder1/m_data[8]}]\
           [get_pins {u_coder1/m_data[9]}]\
           [get_pins {u_coder1/m_first}]\
           [get_pins {u_coder1/m_last}]\
           [get_pins {u_coder1/m_valid}]\
           [get_pins {u_coder1/s_ready}]]\
    -to [get_clocks {clk}] 1
set_multicycle_path -setup\
    -from [get_clocks {clk_half}]\
    -through [list [get_pins {u_coder0/m_data[0]}]\
           [get_pins {u_coder0/m_data[10]}]\
           [get_pins {u_coder0/m_data[11]}]\
           [get_pins {u_coder0/m_data[12]}]\
           [get_pins {u_coder0/m_data[13]}]\
           [get_pins {u_coder0/m_data[14]}]\
           [get_pins {u_coder0/m_data[15]}]\
           [get_pins {u_coder0/m_data[16]}]\
           [get_pins {u_coder0/m_data[17]}]\
           [get_pins {u_coder0/m_data[18]}]\
           [get_pins {u_coder0/m_data[19]}]\
           [get_pins {u_coder0/m_data[1]}]\
           [get_pins {u_coder0/m_data[20]}]\
           [get_pins {u_coder0/m_data[21]}]\
           [get_pins {u_coder0/m_data[22]}]\
           [get_pins {u_coder0/m_data[23]}]\
           [get_pins {u_coder0/m_data[24]}]\
           [get_pins {u_coder0/m_data[25]}]\
           [get_pins {u_coder0/m_data[26]}]\
           [get_pins {u_coder0/m_data[27]}]\
           [get_pins {u_coder0/m_data[28]}]\
           [get_pins {u_coder0/m_data[29]}]\
           [get_pins {u_coder0/m_data[2]}]\
           [get_pins {u_coder0/m_data[30]}]\
           [get_pins {u_coder0/m_data[31]}]\
           [get_pins {u_coder0/m_data[3]}]\
           [get_pins {u_coder0/m_data[4]}]\
           [get_pins {u_coder0/m_data[5]}]\
           [get_pins {u_coder0/m_data[6]}]\
           [get_pins {u_coder0/m_data[7]}]\
           [get_pins {u_coder0/m_data[8]}]\
           [get_pins {u_coder0/m_data[9]}]\
           [get_pins {u_coder0/m_first}]\
           [get_pins {u_coder0/m_last}]\
           [get_pins {u_coder0/m_valid}]\
           [get_pins {u_coder0/s_ready}]\
           [get_pins {u_coder1/m_data[0]}]\
           [get_pins {u_coder1/m_data[10]}]\
           [get_pins {u_coder1/m_data[11]}]\
           [get_pins {u_coder1/m_data[12]}]\
           [get_pins {u_coder1/m_data[13]}]\
           [get_pins {u_coder1/m_data[14]}]\
           [get_pins {u_coder1/m_data[15]}]\
           [get_pins {u_coder1/m_data[16]}]\
           [get_pins {u_coder1/m_data[17]}]\
           [get_pins {u_coder1/m_data[18]}]\
           [get_pins {u_coder1/m_data[19]}]\
           [get_pins {u_coder1/m_data[1]}]\
           [get_pins {u_coder1/m_data[20]}]\
           [get_pins {u_coder1/m_data[21]}]\
           [get_pins {u_coder1/m_data[22]}]\
           [get_pins {u_coder1/m_data[23]}]\
           [get_pins {u_coder1/m_data[24]}]\
           [get_pins {u_coder1/m_data[25]}]\
           [get_pins {u_coder1/m_data[26]}]\
           [get_pins {u_coder1/m_data[27]}]\
           [get_pins {u_coder1/m_data[28]}]\
           [get_pins {u_coder1/m_data[29]}]\
           [get_pins {u_coder1/m_data[2]}]\
           [get_pins {u_coder1/m_data[30]}]\
           [get_pins {u_coder1/m_data[31]}]\
           [get_pins {u_coder1/m_data[3]}]\
           [get_pins {u_coder1/m_data[4]}]\
           [get_pins {u_coder1/m_data[5]}]\
           [get_pins {u_coder1/m_data[6]}]\
           [get_pins {u_coder1/m_data[7]}]\
           [get_pins {u_coder1/m_data[8]}]\
           [get_pins {u_coder1/m_data[9]}]\
           [get_pins {u_coder1/m_first}]\
           [get_pins {u_coder1/m_last}]\
           [get_pins {u_coder1/m_valid}]\
           [get_pins {u_coder1/s_ready}]]\
    -to [get_clocks {clk}] 2
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {rst_coder_n}]\
           [get_ports {rst_core_n}]] 750.0000
set_false_path -hold\
    -from [list [get_ports {rst_coder_n}]\
           [get_ports {rst_core_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 4.0000 [get_ports {out_first}]
set_load -pin_load 4.0000 [get_ports {out_last}]
set_load -pin_load 4.0000 [get_ports {out_valid}]
set_load -pin_load 4.0000 [get_ports {stat_ready}]
set_load -pin_load 4.0000 [get_ports {stat_rvalid}]
set_load -pin_load 4.0000 [get_ports {out_data[31]}]
set_load -pin_load 4.0000 [get_ports {out_data[30]}]
set_load -pin_load 4.0000 [get_ports {out_data[29]}]
set_load -pin_load 4.0000 [get_ports {out_data[28]}]
set_load -pin_load 4.0000 [get_ports {out_data[27]}]
set_load -pin_load 4.0000 [get_ports {out_data[26]}]
set_load -pin_load 4.0000 [get_ports {out_data[25]}]
set_load -pin_load 4.0000 [get_ports {out_data[24]}]
set_load -pin_load 4.0000 [get_ports {out_data[23]}]
set_load -pin_load 4.0000 [get_ports {out_data[22]}]
set_load -pin_load 4.0000 [get_ports {out_data[21]}]
set_load -pin_load 4.0000 [get_ports {out_data[20]}]
set_load -pin_load 4.0000 [get_ports {out_data[19]}]
set_load -pin_load 4.0000 [get_ports {out_data[18]}]
set_load -pin_load 4.0000 [get_ports {out_data[17]}]
set_load -pin_load 4.0000 [get_ports {out_data[16]}]
set_load -pin_load 4.0000 [get_ports {out_data[15]}]
set_load -pin_load 4.0000 [get_ports {out_data[14]}]
set_load -pin_load 4.0000 [get_ports {out_data[13]}]
set_load -pin_load 4.0000 [get_ports {out_data[12]}]
set_load -pin_load 4.0000 [get_ports {out_data[11]}]
set_load -pin_load 4.0000 [get_ports {out_data[10]}]
set_load -pin_load 4.0000 [get_ports {out_data[9]}]
set_load -pin_load 4.0000 [get_ports {out_data[8]}]
set_load -pin_load 4.0000 [get_ports {out_data[7]}]
set_load -pin_load 4.0000 [get_ports {out_data[6]}]
set_load -pin_load 4.0000 [get_ports {out_data[5]}]
set_load -pin_load 4.0000 [get_ports {out_data[4]}]
set_load -pin_load 4.0000 [get_ports {out_data[3]}]
set_load -pin_load 4.0000 [get_ports {out_data[2]}]
set_load -pin_load 4.0000 [get_ports {out_data[1]}]
set_load -pin_load 4.0000 [get_ports {out_data[0]}]
set_load -pin_load 4.0000 [get_ports {out_id[1]}]
set_load -pin_load 4.0000 [get_ports {out_id[0]}]
set_load -pin_load 4.0000 [get_ports {pix_ready[1]}]
set_load -pin_load 4.0000 [get_ports {pix_ready[0]}]
set_load -pin_load 4.0000 [get_ports {stat_count[7]}]
set_load -pin_load 4.0000 [get_ports {stat_count[6]}]
set_load -pin_load 4.0000 [get_ports {stat_count[5]}]
set_load -pin_load 4.0000 [get_ports {stat_count[4]}]
set_load -pin_load 4.0000 [get_ports {stat_count[3]}]
set_load -pin_load 4.0000 [get_ports {stat_count[2]}]
set_load -pin_load 4.0000 [get_ports {stat_count[1]}]
set_load -pin_load 4.0000 [get_ports {stat_count[0]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[31]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[30]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[29]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[28]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[27]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[26]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[25]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[24]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[23]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[22]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[21]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[20]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[19]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[18]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[17]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[16]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[15]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[14]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[13]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[12]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[11]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[10]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[9]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[8]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[7]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[6]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[5]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[4]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[3]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[2]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[1]}]
set_load -pin_load 4.0000 [get_ports {stat_rdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_we}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_in}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mode_half}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {out_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_coder_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_core_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {stat_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_data[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_data[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_data[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_data[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_data[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_data[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_data[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_data[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_eol[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_eol[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_sof[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_sof[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_valid[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_valid[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {stat_addr[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {stat_addr[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {stat_addr[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {stat_addr[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {stat_addr[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {stat_addr[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {stat_addr[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {stat_addr[0]}]
set_case_analysis 1 [get_ports {mode_half}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
###############################################################################
# Design Rules
###############################################################################
