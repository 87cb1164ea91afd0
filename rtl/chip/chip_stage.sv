// Two-entry register slice. A side that faces a coder completes transfers only
// where fire_enable is high and changes its own registers only where
// move_enable is high, reset and clear included, so in half mode nothing the
// coder samples moves on the master edge where the coder's clock rises.
module chip_stage #(
  parameter int WIDTH = 8,
  parameter bit SINK_FACES_CODER = 1'b0,
  parameter bit SOURCE_FACES_CODER = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             fire_enable,
  input  logic             move_enable,

  input  logic             s_valid,
  output logic             s_ready,
  input  logic [WIDTH-1:0] s_data,

  output logic             m_valid,
  input  logic             m_ready,
  output logic [WIDTH-1:0] m_data,

  output logic             s_take,
  output logic             m_take
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             taken;

  logic s_fire, m_fire;
  assign s_fire = s_valid && s_ready && (!SINK_FACES_CODER || fire_enable);
  assign m_fire = m_valid && m_ready && !taken && (!SOURCE_FACES_CODER || fire_enable);
  assign s_take = s_fire;
  assign m_take = m_fire;

  // output register
  logic out_move, out_free;
  assign out_move = !SOURCE_FACES_CODER || move_enable;
  assign out_free = out_move && (!m_valid || taken || m_fire);

  always_ff @(posedge clk) begin
    if ((!rst_n || clear) && out_move) begin
      m_valid <= 1'b0;
      taken   <= 1'b0;
    end else if (out_free) begin
      m_valid <= skid_valid || s_fire;
      taken   <= 1'b0;
    end else if (m_fire) begin
      taken   <= 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (out_free)
      m_data <= skid_valid ? skid_data : s_data;

  // skid register
  logic skid_next;
  assign skid_next = out_free ? 1'b0 : skid_valid || s_fire;

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_next;
  end

  always_ff @(posedge clk)
    if (s_fire && !out_free)
      skid_data <= s_data;

  // ready promises the skid register for the next accepted word
  always_ff @(posedge clk)
    if (!SINK_FACES_CODER || move_enable)
      s_ready <= rst_n && !clear && !skid_next;

endmodule
