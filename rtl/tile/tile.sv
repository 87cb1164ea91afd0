module tile #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               s_valid,
  output logic               s_ready,
  input  logic [8*LANES-1:0] s_data,
  input  logic               s_sof,
  input  logic               s_eol,
  output logic               m_valid,
  input  logic               m_ready,
  output logic [8*LANES-1:0] m_data,
  output logic               m_sof,
  output logic               m_eol,
  input  logic [71:0]        cfg_coef,
  input  logic [3:0]         cfg_shift
);

  localparam int BITS = 8 * LANES;
  localparam int IN_DEPTH = 3;
  // deep enough for every word in flight behind the advance, so full rate holds
  localparam int OUT_DEPTH = 9;

  // reset
  // The core takes the registered reset. The handshake flops also take the
  // port itself so that s_ready and m_valid fall at the first reset edge.
  logic rst_q;
  logic port_run;

  always_ff @(posedge clk)
    rst_q <= rst_n;

  assign port_run = rst_n && rst_q;

  // boundary registers
  logic            in_valid;
  logic [BITS+1:0] in_word;
  logic [71:0]     coef;
  logic [3:0]      shift;

  always_ff @(posedge clk) begin
    if (!port_run)
      in_valid <= 1'b0;
    else
      in_valid <= s_valid && s_ready;
    in_word <= {s_sof, s_eol, s_data};
    coef    <= cfg_coef;
    shift   <= cfg_shift;
  end

  // input queue
  logic            head_valid;
  logic [BITS+1:0] head;
  logic [1:0]      in_level;
  logic            take;

  tile_queue #(.WIDTH(BITS + 2), .DEPTH(IN_DEPTH)) input_queue (
    .clk,
    .run        (rst_q),
    .push       (in_valid),
    .push_data  (in_word),
    .pop        (take),
    .head_valid,
    .head_data  (head),
    .level      (in_level)
  );

  // s_ready promises room for the word in the port register and one more
  always_ff @(posedge clk)
    if (!port_run)
      s_ready <= 1'b0;
    else
      s_ready <= 3'(in_level) + 3'(in_valid) - 3'(take) + 3'(s_ready) + 3'd1 <= 3'(IN_DEPTH);

  // framing
  // A sof that finds a frame with a complete line held makes the tile insert
  // one line of zero pixels ahead of it, which pushes that frame's last line out.
  logic       space;
  logic       in_frame;
  logic [1:0] line;
  logic [7:0] column;
  logic [7:0] last_column;

  wire head_sof = head[BITS+1];
  wire head_eol = head[BITS];
  wire flush    = head_valid && head_sof && in_frame && line != 2'd0;
  wire drop     = head_valid && !head_sof && !in_frame;
  wire advance  = head_valid && !drop && space;
  assign take   = drop || (advance && !flush);

  wire            start    = head_sof && !flush;
  wire [7:0]      a_column = start ? 8'd0 : column;
  wire [1:0]      a_line   = start ? 2'd0 : line;
  wire            a_eol    = flush ? column == last_column : head_eol;
  wire [BITS-1:0] a_pixels = flush ? '0 : head[BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_frame    <= 1'b0;
      line        <= 2'd0;
      column      <= 8'd0;
      last_column <= 8'd0;
    end else if (advance) begin
      in_frame <= !(flush && a_eol);
      column   <= a_eol ? 8'd0 : a_column + 8'd1;
      line     <= a_eol && a_line != 2'd2 ? a_line + 2'd1 : a_line;
      if (a_eol && !flush)
        last_column <= a_column;
    end
  end

  // line buffers
  // The recent buffer holds the previous line and the older one the line
  // before it. Both are read and written at one address in one access, which
  // the read-first macro allows.
  /* verilator lint_off UNUSEDSIGNAL */
  // below four lanes the upper pixels of a memory word are never read
  logic [31:0] recent_word;
  logic [31:0] older_word;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeram7_256x32 recent_line (
    .clk,
    .ce_in   (advance),
    .we_in   (advance),
    .addr_in (a_column),
    .wd_in   (32'(a_pixels)),
    .rd_out  (recent_word)
  );

  // stage b: recent line read, older line accessed
  logic            b_valid;
  logic [7:0]      b_column;
  logic [BITS-1:0] b_pixels;
  logic            b_centre;
  logic            b_upper;
  logic            b_second;
  logic            b_first;
  logic            b_eol;

  always_ff @(posedge clk) begin
    if (!rst_q)
      b_valid <= 1'b0;
    else
      b_valid <= advance;
    b_column <= a_column;
    b_pixels <= a_pixels;
    b_centre <= a_line != 2'd0;
    b_upper  <= a_line == 2'd2;
    b_second <= a_line == 2'd1;
    b_first  <= a_column == 8'd0;
    b_eol    <= a_eol;
  end

  fakeram7_256x32 older_line (
    .clk,
    .ce_in   (b_valid),
    .we_in   (b_valid),
    .addr_in (b_column),
    .wd_in   (recent_word),
    .rd_out  (older_word)
  );

  // stage c: the three rows of one column word
  logic            c_valid;
  logic [BITS-1:0] c_lower;
  logic [BITS-1:0] c_centre;
  logic            c_has_centre;
  logic            c_upper_valid;
  logic            c_second;
  logic            c_first;
  logic            c_eol;
  logic [BITS-1:0] column_rows [3];

  always_ff @(posedge clk) begin
    if (!rst_q)
      c_valid <= 1'b0;
    else
      c_valid <= b_valid;
    c_lower       <= b_pixels;
    c_centre      <= b_centre ? recent_word[BITS-1:0] : '0;
    c_has_centre  <= b_centre;
    c_upper_valid <= b_upper;
    c_second      <= b_second;
    c_first       <= b_first;
    c_eol         <= b_eol;
  end

  assign column_rows[0] = c_upper_valid ? older_word[BITS-1:0] : '0;
  assign column_rows[1] = c_centre;
  assign column_rows[2] = c_lower;

  // window
  // The window holds the last column word and the last pixel before it. An
  // output word is centred on the held word, so it leaves when the next word
  // arrives, and the first word of a line supplies zeros on the right.
  logic [BITS-1:0] window [3];
  logic [7:0]      window_left [3];
  logic            window_out;
  logic            window_sof;
  logic            window_eol;
  logic            window_first;

  always_ff @(posedge clk) begin
    if (!rst_q)
      window_out <= 1'b0;
    else if (c_valid)
      window_out <= c_has_centre;
    if (c_valid) begin
      for (int r = 0; r < 3; r++) begin
        window[r]      <= column_rows[r];
        window_left[r] <= window[r][BITS-8 +: 8];
      end
      window_sof   <= c_second && c_first;
      window_eol   <= c_eol;
      window_first <= c_first;
    end
  end

  // stage d: window snapshot, left neighbour first
  logic                    d_valid;
  logic                    d_sof;
  logic                    d_eol;
  logic [8*(LANES+2)-1:0]  d_row [3];

  always_ff @(posedge clk) begin
    if (!rst_q)
      d_valid <= 1'b0;
    else
      d_valid <= c_valid && window_out;
    d_sof <= window_sof;
    d_eol <= window_eol;
    for (int r = 0; r < 3; r++)
      d_row[r] <= {c_first ? 8'd0 : column_rows[r][7:0], window[r],
                   window_first ? 8'd0 : window_left[r]};
  end

  // lanes: products, row sums, result
  logic [BITS-1:0] g_pixels;

  for (genvar i = 0; i < LANES; i++) begin : lanes
    logic [71:0] lane_window;

    for (genvar k = 0; k < 9; k++) begin : taps
      assign lane_window[8*k +: 8] = d_row[k / 3][8*(i + k % 3) +: 8];
    end

    tile_lane lane (
      .clk,
      .window (lane_window),
      .coef,
      .shift,
      .pixel  (g_pixels[8*i +: 8])
    );
  end

  logic [2:0] pipe_valid;
  logic [2:0] pipe_sof;
  logic [2:0] pipe_eol;

  always_ff @(posedge clk) begin
    if (!rst_q)
      pipe_valid <= '0;
    else
      pipe_valid <= {pipe_valid[1:0], d_valid};
    pipe_sof <= {pipe_sof[1:0], d_sof};
    pipe_eol <= {pipe_eol[1:0], d_eol};
  end

  // output queue
  logic [3:0] out_level;

  tile_queue #(.WIDTH(BITS + 2), .DEPTH(OUT_DEPTH)) output_queue (
    .clk,
    .run        (port_run),
    .push       (pipe_valid[2]),
    .push_data  ({pipe_sof[2], pipe_eol[2], g_pixels}),
    .pop        (m_valid && m_ready),
    .head_valid (m_valid),
    .head_data  ({m_sof, m_eol, m_data}),
    .level      (out_level)
  );

  // space is granted only when every word in flight still finds a queue entry
  always_ff @(posedge clk)
    if (!rst_q)
      space <= 1'b0;
    else
      space <= 5'(out_level) + 5'(b_valid) + 5'(c_valid) + 5'(d_valid) + 5'($countones(pipe_valid))
               + 5'(advance) + 5'd1 <= 5'(OUT_DEPTH);

endmodule
