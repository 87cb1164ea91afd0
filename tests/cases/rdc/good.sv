// the same transfers, with every reset seen across the boundary through a
// register of its own domain
module rdc_good (
  input  logic       clk_in,
  input  logic       clk_half,
  input  logic       mode_half,
  input  logic       rst_core_n,
  input  logic       rst_coder_n,
  input  logic       in_valid,
  input  logic [3:0] in_data,
  output logic [7:0] count,
  output logic       flag_seen
);

  // coder clock
  logic mode_func, clk_coder;

  INVx1_ASAP7_75t_R u_clkmux_inv (.A(mode_half), .Y(mode_func));
  AO22x2_ASAP7_75t_R u_clkmux (
    .A1(clk_in), .A2(mode_func), .B1(clk_half), .B2(mode_half), .Y(clk_coder)
  );

  // reset synchronizers
  logic [1:0] core_sync, coder_sync;

  always_ff @(posedge clk_in or negedge rst_core_n)
    if (!rst_core_n)
      core_sync <= 2'b00;
    else
      core_sync <= {core_sync[0], 1'b1};

  always_ff @(posedge clk_coder or negedge rst_coder_n)
    if (!rst_coder_n)
      coder_sync <= 2'b00;
    else
      coder_sync <= {coder_sync[0], 1'b1};

  // core to coder
  logic       word_valid, sink_ready;
  logic [3:0] word_data;

  always_ff @(posedge clk_in)
    if (!core_sync[1])
      word_valid <= 1'b0;
    else begin
      word_valid <= in_valid;
      word_data  <= in_data;
    end

  rdc_sink u_sink (
    .clk(clk_coder), .rst_n(coder_sync[1]),
    .s_valid(word_valid), .s_ready(sink_ready), .s_data(word_data)
  );

  // coder state, registered and synchronized
  logic       coder_alive;
  logic [1:0] alive_sync;

  always_ff @(posedge clk_coder)
    coder_alive <= coder_sync[1];

  always_ff @(posedge clk_in)
    alive_sync <= {alive_sync[0], coder_alive};

  always_ff @(posedge clk_in)
    if (!core_sync[1])
      count <= '0;
    else if (alive_sync[1] && sink_ready)
      count <= count + 8'd1;

  // coder flag
  logic flag;

  always_ff @(posedge clk_coder)
    if (!coder_sync[1])
      flag <= 1'b0;
    else
      flag <= sink_ready;

  always_ff @(posedge clk_coder)
    flag_seen <= flag;

endmodule
