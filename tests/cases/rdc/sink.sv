module rdc_sink (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       s_valid,
  output logic       s_ready,
  input  logic [3:0] s_data
);

  logic [3:0] held;

  always_ff @(posedge clk)
    if (!rst_n)
      s_ready <= 1'b0;
    else begin
      s_ready <= 1'b1;
      if (s_valid)
        held <= s_data;
    end

endmodule
