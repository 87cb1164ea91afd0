module mini (clk_in, mode_half, din, dout, hold_in, hold_out);
  input clk_in;
  input mode_half;
  input [3:0] din;
  output [3:0] dout;
  input hold_in;
  output hold_out;

  wire clk_half, clk_mux, div_qn, sel_n;
  wire [11:0] core_q, coder_q;
  wire [31:0] part0_rd, part1_rd, part2_rd, part3_rd;

  assign hold_out = hold_in;

  // clock divider and mux
  DFFHQNx1_ASAP7_75t_R u_div (.CLK(clk_in), .D(div_qn), .QN(div_qn));
  BUFx2_ASAP7_75t_R u_div_buf (.A(div_qn), .Y(clk_half));
  INVx1_ASAP7_75t_R u_sel_inv (.A(mode_half), .Y(sel_n));
  AO22x2_ASAP7_75t_R u_clkmux (.A1(clk_in), .A2(sel_n), .B1(clk_half), .B2(mode_half), .Y(clk_mux));

  // stand-in partitions
  fakeram7_256x32 u_part0 (.clk(clk_in), .ce_in(core_q[2]), .we_in(core_q[3]), .rd_out(part0_rd));
  fakeram7_256x32 u_part1 (.clk(clk_in), .ce_in(core_q[4]), .we_in(core_q[5]), .rd_out(part1_rd));
  fakeram7_256x32 u_part2 (.clk(clk_mux), .ce_in(coder_q[2]), .we_in(coder_q[3]), .rd_out(part2_rd));
  fakeram7_256x32 u_part3 (.clk(clk_mux), .ce_in(coder_q[4]), .we_in(coder_q[5]), .rd_out(part3_rd));

  // core domain registers
  DFFHQNx1_ASAP7_75t_R u_core_0 (.CLK(clk_in), .D(din[0]), .QN(core_q[0]));
  DFFHQNx1_ASAP7_75t_R u_core_1 (.CLK(clk_in), .D(core_q[0]), .QN(core_q[1]));
  DFFHQNx1_ASAP7_75t_R u_core_2 (.CLK(clk_in), .D(core_q[1]), .QN(core_q[2]));
  DFFHQNx1_ASAP7_75t_R u_core_3 (.CLK(clk_in), .D(core_q[2]), .QN(core_q[3]));
  DFFHQNx1_ASAP7_75t_R u_core_4 (.CLK(clk_in), .D(core_q[3]), .QN(core_q[4]));
  DFFHQNx1_ASAP7_75t_R u_core_5 (.CLK(clk_in), .D(core_q[4]), .QN(core_q[5]));
  DFFHQNx1_ASAP7_75t_R u_core_6 (.CLK(clk_in), .D(part0_rd[0]), .QN(core_q[6]));
  DFFHQNx1_ASAP7_75t_R u_core_7 (.CLK(clk_in), .D(core_q[6]), .QN(core_q[7]));
  DFFHQNx1_ASAP7_75t_R u_core_8 (.CLK(clk_in), .D(part1_rd[0]), .QN(core_q[8]));
  DFFHQNx1_ASAP7_75t_R u_core_9 (.CLK(clk_in), .D(core_q[8]), .QN(core_q[9]));
  DFFHQNx1_ASAP7_75t_R u_core_10 (.CLK(clk_in), .D(core_q[9]), .QN(core_q[10]));
  DFFHQNx1_ASAP7_75t_R u_core_11 (.CLK(clk_in), .D(core_q[10]), .QN(core_q[11]));

  // coder domain registers
  DFFHQNx1_ASAP7_75t_R u_coder_0 (.CLK(clk_mux), .D(din[1]), .QN(coder_q[0]));
  DFFHQNx1_ASAP7_75t_R u_coder_1 (.CLK(clk_mux), .D(coder_q[0]), .QN(coder_q[1]));
  DFFHQNx1_ASAP7_75t_R u_coder_2 (.CLK(clk_mux), .D(coder_q[1]), .QN(coder_q[2]));
  DFFHQNx1_ASAP7_75t_R u_coder_3 (.CLK(clk_mux), .D(coder_q[2]), .QN(coder_q[3]));
  DFFHQNx1_ASAP7_75t_R u_coder_4 (.CLK(clk_mux), .D(coder_q[3]), .QN(coder_q[4]));
  DFFHQNx1_ASAP7_75t_R u_coder_5 (.CLK(clk_mux), .D(coder_q[4]), .QN(coder_q[5]));
  DFFHQNx1_ASAP7_75t_R u_coder_6 (.CLK(clk_mux), .D(part2_rd[0]), .QN(coder_q[6]));
  DFFHQNx1_ASAP7_75t_R u_coder_7 (.CLK(clk_mux), .D(coder_q[6]), .QN(coder_q[7]));
  DFFHQNx1_ASAP7_75t_R u_coder_8 (.CLK(clk_mux), .D(part3_rd[0]), .QN(coder_q[8]));
  DFFHQNx1_ASAP7_75t_R u_coder_9 (.CLK(clk_mux), .D(coder_q[8]), .QN(coder_q[9]));
  DFFHQNx1_ASAP7_75t_R u_coder_10 (.CLK(clk_mux), .D(coder_q[9]), .QN(coder_q[10]));
  DFFHQNx1_ASAP7_75t_R u_coder_11 (.CLK(clk_mux), .D(coder_q[10]), .QN(coder_q[11]));

  // outputs
  BUFx2_ASAP7_75t_R u_out_0 (.A(core_q[11]), .Y(dout[0]));
  BUFx2_ASAP7_75t_R u_out_1 (.A(core_q[7]), .Y(dout[1]));
  BUFx2_ASAP7_75t_R u_out_2 (.A(coder_q[11]), .Y(dout[2]));
  BUFx2_ASAP7_75t_R u_out_3 (.A(coder_q[7]), .Y(dout[3]));
endmodule
