// a register on a clock of neither domain
module rdc_unclocked (
  input  logic clk_in,
  input  logic clk_half,
  input  logic clk_other,
  input  logic mode_half,
  input  logic rst_core_n,
  input  logic rst_coder_n,
  input  logic in_bit,
  output logic out_bit,
  output logic coder_bit
);

  logic clk_coder;

  AO22x2_ASAP7_75t_R u_clkmux (
    .A1(clk_in), .A2(!mode_half), .B1(clk_half), .B2(mode_half), .Y(clk_coder)
  );

  always_ff @(posedge clk_coder)
    coder_bit <= in_bit;

  always_ff @(posedge clk_other)
    if (!rst_core_n)
      out_bit <= 1'b0;
    else
      out_bit <= in_bit;

endmodule
