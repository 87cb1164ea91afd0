// arrangement, the first chip's unless the design file defines another
`ifndef CHIP_TILES
  `define CHIP_TILES 4
`endif
`ifndef CHIP_CODERS
  `define CHIP_CODERS 2
`endif
`ifndef CHIP_LANES
  `define CHIP_LANES 4
`endif

module chip #(
  parameter int TILES  = `CHIP_TILES,
  parameter int CODERS = `CHIP_CODERS,
  parameter int LANES  = `CHIP_LANES,
  localparam int CHAINS = TILES < CODERS ? TILES : CODERS,
  localparam int PIXELS = 8 * LANES
) (
  input  logic                     clk_in,
  input  logic                     rst_core_n,
  input  logic                     rst_coder_n,
  input  logic                     mode_half,

  input  logic [CHAINS-1:0]        pix_valid,
  output logic [CHAINS-1:0]        pix_ready,
  input  logic [CHAINS*PIXELS-1:0] pix_data,
  input  logic [CHAINS-1:0]        pix_sof,
  input  logic [CHAINS-1:0]        pix_eol,

  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [31:0]              out_data,
  output logic [1:0]               out_id,
  output logic                     out_first,
  output logic                     out_last,

  input  logic                     cfg_we,
  input  logic [6:0]               cfg_addr,
  input  logic [7:0]               cfg_wdata,

  input  logic                     stat_valid,
  output logic                     stat_ready,
  input  logic [7:0]               stat_addr,
  output logic                     stat_rvalid,
  output logic [31:0]              stat_rdata,
  output logic [7:0]               stat_count
);

  localparam int PIXEL_BUS = PIXELS + 2;
  localparam int WORD_BUS  = 34;
  localparam int OUT_BUS   = 36;

  // clock divider and coder clock mux
  // The generated clock is defined on u_div_buf/Y, because one on the flop's
  // own output stops the tree builder.
  logic div_qn, clk_half, mode_func, clk_coder;

  DFFHQNx1_ASAP7_75t_R u_div (.CLK(clk_in), .D(div_qn), .QN(div_qn));
  BUFx4_ASAP7_75t_R u_div_buf (.A(div_qn), .Y(clk_half));
  INVx1_ASAP7_75t_R u_clkmux_inv (.A(mode_half), .Y(mode_func));
  AO22x2_ASAP7_75t_R u_clkmux (
    .A1(clk_in), .A2(mode_func), .B1(clk_half), .B2(mode_half), .Y(clk_coder)
  );

  // phase enable, high before every master edge on which clk_half rises
  logic phase_q, phase_en;

  always_ff @(posedge clk_in)
    phase_q <= !mode_half || div_qn;

  BUFx12_ASAP7_75t_R u_phase_buf (.A(phase_q), .Y(phase_en));

  // reset synchronizers, asserted at once and released on the second edge
  // The core's registers take their reset on the next edge, so every
  // handshake pin of the chip is also gated by the synchronizer output to
  // fall at once. Nothing of the other domain sees that output.
  logic [1:0] core_sync, coder_sync;
  logic       rst_core_sync_n, coder_up, rst_coder_sync_n;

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

  assign rst_core_sync_n = core_sync[1];

  // The coders' reset is taken one edge after their synchronizer, from a
  // register that changes only at coder clock edges, because the core side
  // samples it too.
  always_ff @(posedge clk_coder)
    coder_up <= coder_sync[1];

  BUFx4_ASAP7_75t_R u_rst_coder_buf (.A(coder_up), .Y(rst_coder_sync_n));

  // coder-side taps of the two held nets
  logic [CODERS-1:0] phase_local, coder_run;

  for (genvar j = 0; j < CODERS; j++) begin : gen_tap
    BUFx2_ASAP7_75t_R u_phase_tap (.A(phase_en), .Y(phase_local[j]));
    BUFx2_ASAP7_75t_R u_reset_tap (.A(rst_coder_sync_n), .Y(coder_run[j]));
  end

  // A coder in reset holds its dmux input flushed and empties the two stages
  // between them. coder_run changes only at coder clock edges, which are
  // master edges, so this is a timed path.
  logic coder_held;

  always_ff @(posedge clk_in)
    coder_held <= !coder_run[0];

  // settings
  // A write is registered at the pins first, so it has a whole cycle to
  // reach the settings registers beside the partitions.
  logic        write_valid;
  logic [6:0]  write_address;
  logic [7:0]  write_data;
  logic [71:0] coef  [TILES];
  logic [3:0]  shift [TILES];
  logic [2:0]  k     [CODERS];

  always_ff @(posedge clk_in) begin
    write_valid   <= cfg_we;
    write_address <= cfg_addr;
    write_data    <= cfg_wdata;
  end

  always_ff @(posedge clk_in)
    if (write_valid) begin
      for (int t = 0; t < TILES; t++) begin
        for (int b = 0; b < 9; b++)
          if (write_address == 7'(16 * t + b))
            coef[t][8*b +: 8] <= write_data;
        if (write_address == 7'(16 * t + 9))
          shift[t] <= write_data[3:0];
      end
      for (int j = 0; j < CODERS; j++)
        if (write_address == 7'(64 + j))
          k[j] <= write_data[2:0];
    end

  // tile chains
  // Tile t is in chain t mod CHAINS. Its input comes from the pins or from
  // tile t - CHAINS through a stage next to each end.
  logic                 tile_in_valid  [TILES];
  logic                 tile_in_ready  [TILES];
  logic [PIXEL_BUS-1:0] tile_in_data   [TILES];
  logic                 tile_out_valid [TILES];
  logic                 tile_out_ready [TILES];
  logic [PIXEL_BUS-1:0] tile_out_data  [TILES];

  for (genvar t = 0; t < TILES; t++) begin : gen_tile
    logic                 src_valid, src_ready;
    logic [PIXEL_BUS-1:0] src_data;
    logic                 mid_valid, mid_ready;
    logic [PIXEL_BUS-1:0] mid_data;

    if (t < CHAINS) begin : gen_pins
      assign src_valid    = pix_valid[t];
      assign pix_ready[t] = src_ready && rst_core_sync_n;
      assign src_data     = {pix_sof[t], pix_eol[t], pix_data[PIXELS*t +: PIXELS]};
    end else begin : gen_prev
      assign src_valid                = tile_out_valid[t-CHAINS];
      assign tile_out_ready[t-CHAINS] = src_ready;
      assign src_data                 = tile_out_data[t-CHAINS];
    end

    chip_stage #(.WIDTH(PIXEL_BUS)) u_stage_far (
      .clk(clk_in), .rst_n(rst_core_sync_n), .clear(1'b0),
      .fire_enable(1'b1), .move_enable(1'b1),
      .s_valid(src_valid), .s_ready(src_ready), .s_data(src_data),
      .m_valid(mid_valid), .m_ready(mid_ready), .m_data(mid_data)
    );

    chip_stage #(.WIDTH(PIXEL_BUS)) u_stage_near (
      .clk(clk_in), .rst_n(rst_core_sync_n), .clear(1'b0),
      .fire_enable(1'b1), .move_enable(1'b1),
      .s_valid(mid_valid), .s_ready(mid_ready), .s_data(mid_data),
      .m_valid(tile_in_valid[t]), .m_ready(tile_in_ready[t]), .m_data(tile_in_data[t])
    );

    tile #(.LANES(LANES)) u_tile (
      .clk(clk_in), .rst_n(rst_core_sync_n),
      .s_valid(tile_in_valid[t]), .s_ready(tile_in_ready[t]),
      .s_data(tile_in_data[t][PIXELS-1:0]),
      .s_sof(tile_in_data[t][PIXELS+1]), .s_eol(tile_in_data[t][PIXELS]),
      .m_valid(tile_out_valid[t]), .m_ready(tile_out_ready[t]),
      .m_data(tile_out_data[t][PIXELS-1:0]),
      .m_sof(tile_out_data[t][PIXELS+1]), .m_eol(tile_out_data[t][PIXELS]),
      .cfg_coef(coef[t]), .cfg_shift(shift[t])
    );
  end

  // chain ends and forks
  // Where a chain feeds two coders, a word leaves the chain only when both
  // coder stages take it.
  logic                 chain_valid [CHAINS];
  logic                 chain_ready [CHAINS];
  logic [PIXEL_BUS-1:0] chain_data  [CHAINS];
  logic [CODERS-1:0]    fork_ready;

  for (genvar c = 0; c < CHAINS; c++) begin : gen_chain
    localparam int LAST = c + CHAINS * ((TILES - 1 - c) / CHAINS);
    logic [CODERS-1:0] fed;

    for (genvar j = 0; j < CODERS; j++) begin : gen_fed
      assign fed[j] = j % CHAINS == c;
    end

    chip_stage #(.WIDTH(PIXEL_BUS)) u_stage_end (
      .clk(clk_in), .rst_n(rst_core_sync_n), .clear(1'b0),
      .fire_enable(1'b1), .move_enable(1'b1),
      .s_valid(tile_out_valid[LAST]), .s_ready(tile_out_ready[LAST]),
      .s_data(tile_out_data[LAST]),
      .m_valid(chain_valid[c]), .m_ready(chain_ready[c]), .m_data(chain_data[c])
    );

    assign chain_ready[c] = &(fork_ready | ~fed);
  end

  // coders
  logic                coder_in_valid  [CODERS];
  logic                coder_in_ready  [CODERS];
  logic [PIXEL_BUS-1:0] coder_in_data  [CODERS];
  logic                coder_out_valid [CODERS];
  logic                coder_out_ready [CODERS];
  logic [WORD_BUS-1:0] coder_out_data  [CODERS];
  logic [3:0]          dmux_valid, dmux_ready, dmux_first, dmux_last, dmux_flush;
  logic [127:0]        dmux_data;

  for (genvar j = 0; j < CODERS; j++) begin : gen_coder
    localparam int CHAIN = j % CHAINS;
    logic                fire_enable, move_enable;
    logic                fork_valid;
    logic [CODERS-1:0]   others;
    logic                word_valid, word_ready;
    logic [WORD_BUS-1:0] word_data;
    logic                in_take, out_take;
    logic [WORD_BUS-1:0] coder_word;

    assign fire_enable = phase_local[j] && coder_run[j];
    assign move_enable = !(phase_local[j] && mode_half);

    for (genvar i = 0; i < CODERS; i++) begin : gen_others
      assign others[i] = i == j || i % CHAINS != CHAIN;
    end

    assign fork_valid = chain_valid[CHAIN] && &(fork_ready | others);

    chip_stage #(.WIDTH(PIXEL_BUS), .SOURCE_FACES_CODER(1'b1)) u_stage_in (
      .clk(clk_in), .rst_n(rst_core_sync_n), .clear(1'b0),
      .fire_enable, .move_enable,
      .s_valid(fork_valid), .s_ready(fork_ready[j]), .s_data(chain_data[CHAIN]),
      .m_valid(coder_in_valid[j]), .m_ready(coder_in_ready[j]), .m_data(coder_in_data[j]),
      .s_take(), .m_take(in_take)
    );

    coder #(.LANES(LANES)) u_coder (
      .clk(clk_coder), .rst_n(rst_coder_sync_n),
      .s_valid(coder_in_valid[j]), .s_ready(coder_in_ready[j]),
      .s_data(coder_in_data[j][PIXELS-1:0]),
      .s_sof(coder_in_data[j][PIXELS+1]), .s_eol(coder_in_data[j][PIXELS]),
      .m_valid(coder_out_valid[j]), .m_ready(coder_out_ready[j]),
      .m_data(coder_out_data[j][31:0]),
      .m_first(coder_out_data[j][33]), .m_last(coder_out_data[j][32]),
      .cfg_k(k[j])
    );

    // frames cut by a core reset
    // A core reset cuts the frame that the coder has open and the frames in
    // transit to the dmux. The coder keeps running, so the core side counts
    // the frames that the coder holds, and after the reset clears the first
    // flag of that many frames as they leave it. The dmux drops their words
    // as words outside a frame. A coder holds at most 18 frames and the
    // netlist drop's coder 30, so 5 bits count them.
    logic [4:0] frames_held, frames_cut, frames_next;
    logic       frame_in, frame_out;

    assign frame_in    = in_take && coder_in_data[j][PIXELS+1];
    assign frame_out   = out_take && coder_out_data[j][32];
    assign frames_next = frames_held + 5'(frame_in) - 5'(frame_out);

    always_ff @(posedge clk_in)
      if (coder_held)
        frames_held <= '0;
      else
        frames_held <= frames_next;

    always_ff @(posedge clk_in)
      if (coder_held)
        frames_cut <= '0;
      else if (!rst_core_sync_n)
        frames_cut <= frames_next;
      else if (frame_out && frames_cut != '0)
        frames_cut <= frames_cut - 5'd1;

    always_ff @(posedge clk_in)
      assert (coder_held || frames_held != 5'h1f || !frame_in || frame_out)
        else $error("chip %m: frame count overflow");

    always_ff @(posedge clk_in)
      assert (coder_held || frames_held != '0 || !frame_out || frame_in)
        else $error("chip %m: frame count underflow");

    assign coder_word = {coder_out_data[j][33] && frames_cut == '0, coder_out_data[j][32:0]};

    chip_stage #(.WIDTH(WORD_BUS), .SINK_FACES_CODER(1'b1)) u_stage_out (
      .clk(clk_in), .rst_n(rst_core_sync_n), .clear(coder_held),
      .fire_enable, .move_enable,
      .s_valid(coder_out_valid[j]), .s_ready(coder_out_ready[j]), .s_data(coder_word),
      .m_valid(word_valid), .m_ready(word_ready), .m_data(word_data),
      .s_take(out_take), .m_take()
    );

    chip_stage #(.WIDTH(WORD_BUS)) u_stage_dmux (
      .clk(clk_in), .rst_n(rst_core_sync_n), .clear(coder_held),
      .fire_enable(1'b1), .move_enable(1'b1),
      .s_valid(word_valid), .s_ready(word_ready), .s_data(word_data),
      .m_valid(dmux_valid[j]), .m_ready(dmux_ready[j]),
      .m_data({dmux_first[j], dmux_last[j], dmux_data[32*j +: 32]})
    );

    assign dmux_flush[j] = coder_held;
  end

  for (genvar j = CODERS; j < 4; j++) begin : gen_idle
    assign dmux_valid[j]         = 1'b0;
    assign dmux_first[j]         = 1'b0;
    assign dmux_last[j]          = 1'b0;
    assign dmux_data[32*j +: 32] = '0;
    assign dmux_flush[j]         = 1'b0;
  end

  // stream mux
  logic                mux_valid, mux_ready;
  logic [OUT_BUS-1:0]  mux_data;
  logic                tail_valid, tail_ready;
  logic                pins_valid;
  logic [OUT_BUS-1:0]  tail_data;

  dmux #(.LANES(LANES)) u_dmux (
    .clk(clk_in), .rst_n(rst_core_sync_n),
    .s_valid(dmux_valid), .s_ready(dmux_ready), .s_data(dmux_data),
    .s_first(dmux_first), .s_last(dmux_last), .s_flush(dmux_flush),
    .m_valid(mux_valid), .m_ready(mux_ready), .m_data(mux_data[31:0]),
    .m_id(mux_data[35:34]), .m_first(mux_data[33]), .m_last(mux_data[32])
  );

  chip_stage #(.WIDTH(OUT_BUS)) u_stage_mux (
    .clk(clk_in), .rst_n(rst_core_sync_n), .clear(1'b0),
    .fire_enable(1'b1), .move_enable(1'b1),
    .s_valid(mux_valid), .s_ready(mux_ready), .s_data(mux_data),
    .m_valid(tail_valid), .m_ready(tail_ready), .m_data(tail_data)
  );

  chip_stage #(.WIDTH(OUT_BUS)) u_stage_pins (
    .clk(clk_in), .rst_n(rst_core_sync_n), .clear(1'b0),
    .fire_enable(1'b1), .move_enable(1'b1),
    .s_valid(tail_valid), .s_ready(tail_ready), .s_data(tail_data),
    .m_valid(pins_valid), .m_ready(out_ready),
    .m_data({out_id, out_first, out_last, out_data})
  );

  assign out_valid = pins_valid && rst_core_sync_n;

  // frame statistics
  // Every frame that leaves the pins is logged at the next of 256 entries as
  // its word count, input number and a 16-bit fold of the xor of its words.
  // The logger takes each word through a register, one edge after the pins.
  // out_ready has only half a period of input budget, and the log's enables
  // reach 41 registers.
  logic        take, take_first, take_last;
  logic [1:0]  take_id;
  logic [15:0] take_fold;

  always_ff @(posedge clk_in)
    if (!rst_core_sync_n)
      take <= 1'b0;
    else
      take <= out_valid && out_ready;

  always_ff @(posedge clk_in) begin
    take_first <= out_first;
    take_last  <= out_last;
    take_id    <= out_id;
    take_fold  <= out_data[31:16] ^ out_data[15:0];
  end

  logic [8:0]  frame_words;
  logic [15:0] frame_fold;
  logic [8:0]  words_next;
  logic [15:0] fold_next;

  assign words_next = (take_first ? 9'd0 : frame_words) + 9'd1;
  assign fold_next  = (take_first ? 16'd0 : frame_fold) ^ take_fold;

  logic        log_write;
  logic [7:0]  log_address;
  logic [31:0] log_entry;

  always_ff @(posedge clk_in) begin
    if (!rst_core_sync_n) begin
      frame_words <= '0;
      frame_fold  <= '0;
      log_write   <= 1'b0;
      stat_count  <= '0;
    end else begin
      log_write <= take && take_last;
      if (take) begin
        frame_words <= take_last ? 9'd0 : words_next;
        frame_fold  <= take_last ? 16'd0 : fold_next;
      end
      if (log_write)
        stat_count <= stat_count + 8'd1;
    end
  end

  always_ff @(posedge clk_in)
    if (take && take_last) begin
      log_address <= stat_count + 8'(log_write);
      log_entry   <= {fold_next, 5'd0, take_id, words_next};
    end

  // reads from the pins wait for a cycle with no log write
  logic        read_pending, read_issue, read_done;
  logic        read_ready, read_valid, read_accept;
  logic [7:0]  read_address;
  logic [31:0] stat_word;

  assign read_issue  = read_pending && !log_write;
  assign read_accept = stat_valid && stat_ready;
  assign stat_ready  = read_ready && rst_core_sync_n;
  assign stat_rvalid = read_valid && rst_core_sync_n;

  always_ff @(posedge clk_in) begin
    if (!rst_core_sync_n) begin
      read_pending <= 1'b0;
      read_done    <= 1'b0;
      read_ready   <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_done  <= read_issue;
      read_valid <= read_done;
      if (read_accept)
        read_pending <= 1'b1;
      else if (read_issue)
        read_pending <= 1'b0;
      read_ready <= !read_accept && (!read_pending || read_issue);
    end
  end

  always_ff @(posedge clk_in) begin
    if (read_accept)
      read_address <= stat_addr;
    if (read_done)
      stat_rdata <= stat_word;
  end

  fakeram7_256x32 u_stats (
    .clk(clk_in),
    .ce_in(log_write || read_issue),
    .we_in(log_write),
    .addr_in(log_write ? log_address : read_address),
    .wd_in(log_entry),
    .rd_out(stat_word)
  );

endmodule
