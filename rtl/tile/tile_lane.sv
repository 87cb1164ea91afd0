module tile_lane (
  input  logic        clk,
  input  logic [71:0] window,
  input  logic [71:0] coef,
  input  logic [3:0]  shift,
  output logic [7:0]  pixel
);

  logic signed [15:0] product [9];
  logic signed [17:0] row_sum [3];
  logic signed [19:0] total;
  logic signed [19:0] scaled;

  // products
  always_ff @(posedge clk)
    for (int k = 0; k < 9; k++)
      product[k] <= 16'(signed'(coef[8*k +: 8])) * 16'(signed'({1'b0, window[8*k +: 8]}));

  // row sums
  always_ff @(posedge clk)
    for (int r = 0; r < 3; r++)
      row_sum[r] <= 18'(product[3*r]) + 18'(product[3*r + 1]) + 18'(product[3*r + 2]);

  // total, shift and clamp
  assign total  = 20'(row_sum[0]) + 20'(row_sum[1]) + 20'(row_sum[2]);
  assign scaled = total >>> shift;

  always_ff @(posedge clk)
    if (scaled < 0)
      pixel <= 8'd0;
    else if (scaled > 20'sd255)
      pixel <= 8'd255;
    else
      pixel <= scaled[7:0];

endmodule
