`timescale 1ns/1ps

// arrangement, as in chip.sv
`ifndef CHIP_TILES
  `define CHIP_TILES 4
`endif
`ifndef CHIP_CODERS
  `define CHIP_CODERS 2
`endif
`ifndef CHIP_LANES
  `define CHIP_LANES 4
`endif

module chip_tb;

  parameter int TILES  = `CHIP_TILES;
  parameter int CODERS = `CHIP_CODERS;
  parameter int LANES  = `CHIP_LANES;
  localparam int CHAINS = TILES < CODERS ? TILES : CODERS;
  localparam int PIXELS = 8 * LANES;
  real period_ns = 0.75;
  localparam int CYCLE_LIMIT = 400000;

  // pins
  logic                     clk_in = 1'b0;
  logic                     rst_core_n = 1'b0;
  logic                     rst_coder_n = 1'b0;
  logic                     mode_half = 1'b0;
  logic [CHAINS-1:0]        pix_valid = '0;
  logic [CHAINS-1:0]        pix_ready;
  logic [CHAINS*PIXELS-1:0] pix_data = '0;
  logic [CHAINS-1:0]        pix_sof = '0;
  logic [CHAINS-1:0]        pix_eol = '0;
  logic                     out_valid;
  logic                     out_ready = 1'b0;
  logic [31:0]              out_data;
  logic [1:0]               out_id;
  logic                     out_first;
  logic                     out_last;
  logic                     cfg_we = 1'b0;
  logic [6:0]               cfg_addr = '0;
  logic [7:0]               cfg_wdata = '0;
  logic                     stat_valid = 1'b0;
  logic                     stat_ready;
  logic [7:0]               stat_addr = '0;
  logic                     stat_rvalid;
  logic [31:0]              stat_rdata;
  logic [7:0]               stat_count;

  // the small arrangements of the project's own runs come from run.sh
`ifdef CHIP_ARRANGEMENT
  `include "arrangement.svh"
`else
  chip dut (.*);
`endif

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_in = !clk_in;
  end

  // watchdog
  initial begin
    #(period_ns * CYCLE_LIMIT * 1.2);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  int errors = 0;
  int cycle = 0;
  int released = 0;

  function automatic void fail(string message);
    $display("ERROR %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // frames
  class Frame;
    int words;
    int lines;
    int pixel[];

    function new(int words, int lines);
      this.words = words;
      this.lines = lines;
      pixel = new[words * LANES * lines];
    endfunction

    function int at(int row, int x);
      if (row < 0 || row >= lines || x < 0 || x >= words * LANES)
        return 0;
      return pixel[row * words * LANES + x];
    endfunction
  endclass

  // settings, as written through the cfg pins
  int coef [TILES][9];
  int shift [TILES];
  int rice_k [CODERS];

  // tile: 3 x 3 window over zero-padded pixels, shifted and clamped
  function automatic Frame filter(Frame in, int t);
    Frame out = new(in.words, in.lines);
    for (int row = 0; row < in.lines; row++)
      for (int x = 0; x < in.words * LANES; x++) begin
        int sum = 0;
        for (int i = 0; i < 9; i++)
          sum += coef[t][i] * in.at(row + i / 3 - 1, x + i % 3 - 1);
        sum = sum >>> shift[t];
        out.pixel[row * in.words * LANES + x] = sum < 0 ? 0 : sum > 255 ? 255 : sum;
      end
    return out;
  endfunction

  // coder: Rice codes of the zigzag left difference, packed msb first
  typedef logic [33:0] words_t[$];

  function automatic words_t code(Frame in, int k);
    words_t words;
    bit stream[$];
    int count = 0;
    for (int row = 0; row < in.lines; row++)
      for (int x = 0; x < in.words * LANES; x++) begin
        int difference = in.at(row, x) - (x == 0 ? 0 : in.at(row, x - 1));
        int zigzag = difference >= 0 ? 2 * difference : -2 * difference - 1;
        int quotient = zigzag >> k;
        if (quotient < 16) begin
          repeat (quotient) stream.push_back(1'b1);
          stream.push_back(1'b0);
          for (int b = k - 1; b >= 0; b--)
            stream.push_back(bit'((zigzag >> b) & 1));
        end else begin
          repeat (16) stream.push_back(1'b1);
          for (int b = 8; b >= 0; b--)
            stream.push_back(bit'((zigzag >> b) & 1));
        end
        while (stream.size() > 32) begin
          logic [31:0] data;
          for (int b = 31; b >= 0; b--)
            data[b] = stream.pop_front();
          words.push_back({count == 0, 1'b0, data});
          count++;
        end
      end
    begin
      logic [31:0] data = '0;
      for (int b = 31; b >= 0; b--)
        if (stream.size() != 0)
          data[b] = stream.pop_front();
      words.push_back({count == 0, 1'b1, data});
    end
    return words;
  endfunction

  // expected frames, one queue per coder
  class Expect;
    logic [33:0] words[$];
    int          burst;
    int          number;
    bit          required;
  endclass

  Expect expected [4][$];
  int    burst = 0;
  bit    lenient [CODERS];

  // stimulus: words of {sof, eol, pixels} per chain, and the number of each
  // frame in its chain beside its first word
  // The simulator mishandles an array of three queues, so there are always four.
  logic [PIXELS+1:0] source [4][$];
  int                source_frame [4][$];
  int                added [4];
  int                presented [4];
  int                entered [4];
  int send_percent = 100;
  int take_percent = 100;
  int stall_until = 0;

  function automatic Frame make_frame(int words, int lines, bit black);
    Frame in = new(words, lines);
    int   kind = pick(0, 2);
    int   value = pick(0, 255);
    for (int i = 0; i < in.pixel.size(); i++) begin
      case (kind)
        0: value = (value + pick(-4, 4)) & 255;
        1: value = pick(0, 255);
        default: value = pick(0, 7) == 0 ? 255 - value : value;
      endcase
      in.pixel[i] = black ? 0 : value;
    end
    return in;
  endfunction

  // the frames that the coders of chain c make of a frame sent to it
  function automatic void expect_frame(int c, Frame in, bit required);
    Frame chain_out = in;
    for (int t = c; t < TILES; t += CHAINS)
      chain_out = filter(chain_out, t);
    for (int j = c; j < CODERS; j += CHAINS) begin
      Expect e = new();
      e.words = code(chain_out, rice_k[j]);
      e.burst = burst;
      e.number = added[c];
      e.required = required;
      expected[j].push_back(e);
    end
    added[c]++;
  endfunction

  function automatic void push_frame(int c, Frame in, bit required);
    for (int row = 0; row < in.lines; row++)
      for (int w = 0; w < in.words; w++) begin
        logic [PIXELS-1:0] data;
        for (int i = 0; i < LANES; i++)
          data[8*i +: 8] = 8'(in.at(row, w * LANES + i));
        source[c].push_back({row == 0 && w == 0, w == in.words - 1, data});
      end
    source_frame[c].push_back(added[c]);
    expect_frame(c, in, required);
  endfunction

  function automatic void add_frame(int c, int words, int lines, bit required, bit black);
    push_frame(c, make_frame(words, lines, black), required);
  endfunction

  // a random frame that codes to an even number of words at every coder of its chain
  function automatic void add_even_frame(int c, int max_words, int max_lines);
    for (int tries = 0; tries < 1000; tries++) begin
      Frame in = make_frame(pick(1, max_words), pick(1, max_lines), 1'b0);
      Frame chain_out = in;
      bit   even = 1'b1;
      for (int t = c; t < TILES; t += CHAINS)
        chain_out = filter(chain_out, t);
      for (int j = c; j < CODERS; j += CHAINS)
        if (code(chain_out, rice_k[j]).size() % 2 != 0)
          even = 1'b0;
      if (even) begin
        push_frame(c, in, 1'b1);
        return;
      end
    end
    fail($sformatf("chain %0d: no frame of an even number of coded words", c));
  endfunction

  // Every frame but the last of a burst is required. The last one closes the
  // frame before it at the coder and is closed only by the next burst. It is
  // one word wider than the chain's lag and black, so less than one coded word
  // of it leaves the chain and the dmux never waits on it.
  localparam int DEPTH = (TILES + CHAINS - 1) / CHAINS;

  // The frame that a core reset cuts is black at cfg_k 0, one code bit a
  // pixel. It is narrowed where the lines that pass the tiles before the next
  // frame would code to more than 32 bits, so that no coded word of it leaves
  // a coder before the reset.
  localparam int CUT_LINES = 4;
  localparam int CUT_WORDS = DEPTH >= CUT_LINES || (CUT_LINES - DEPTH) * LANES * 4 <= 32 ? 4
                             : 32 / ((CUT_LINES - DEPTH) * LANES);

  // closed frames of the busy chains leave within this many cycles of their first word
  localparam int IDLE_BOUND = 3000;

  function automatic void add_closing(int c);
    add_frame(c, DEPTH + 1, DEPTH + 1, 1'b0, 1'b1);
  endfunction

  function automatic void add_burst(int frames, int max_words, int max_lines, bit even = 1'b0);
    burst++;
    for (int c = 0; c < CHAINS; c++) begin
      for (int f = 0; f < frames; f++)
        if (even)
          add_even_frame(c, max_words, max_lines);
        else
          add_frame(c, pick(1, max_words), pick(1, max_lines), 1'b1, 1'b0);
      add_closing(c);
    end
  endfunction

  function automatic void clear_expected();
    for (int j = 0; j < CODERS; j++) begin
      expected[j].delete();
      places[j] = '{0};
    end
  endfunction

  function automatic void risk_burst();
    for (int j = 0; j < CODERS; j++) begin
      foreach (expected[j][i])
        if (expected[j][i].burst == burst)
          expected[j][i].required = 1'b0;
      lenient[j] = 1'b1;
    end
  endfunction

  // A coder reset loses the frames that the coder domain holds, in the coder
  // and on their way to the dmux, but a flush keeps every frame whose end the
  // dmux has staged, so no frame leaves damaged. A frame whose first word
  // enters the pins from the edge that samples the reset on reaches the coder
  // only after it, and is kept whole.
  function automatic void risk_entered();
    for (int j = 0; j < CODERS; j++)
      foreach (expected[j][i])
        if (expected[j][i].number < entered[j % CHAINS])
          expected[j][i].required = 1'b0;
  endfunction

  // received frames
  // A frame lost to a reset can look like a later one, so every place in the
  // expected queue that the frames so far can have reached is kept.
  int          places [4][$] = '{'{0}, '{0}, '{0}, '{0}};
  logic [33:0] receiving [4][$];
  bit          open_frame;
  int          open_id;
  int          matched = 0;
  int          damaged = 0;
  int          received [4];

  typedef struct {
    int id;
    int words;
    int fold;
  } log_entry_t;

  log_entry_t frame_log[$];

  function automatic bit same(logic [33:0] a[$], logic [33:0] b[$]);
    if (a.size() != b.size())
      return 0;
    foreach (a[i])
      if (a[i] !== b[i])
        return 0;
    return 1;
  endfunction

  function automatic void check_frame(int id, logic [33:0] got[$]);
    int found = -1;
    if (id >= CODERS) begin
      fail($sformatf("frame from unused input %0d", id));
      return;
    end
    begin
      int reached[$];
      foreach (places[id][p])
        for (int i = places[id][p]; i < expected[id].size(); i++) begin
          if (same(expected[id][i].words, got) && !(i + 1 inside {reached}))
            reached.push_back(i + 1);
          if (expected[id][i].required)
            break;
        end
      if (reached.size() != 0) begin
        int first = reached.min()[0];
        for (int i = 0; i < first; i++)
          if (expected[id][i].required)
            lenient[id] = 1'b0;
        repeat (first) void'(expected[id].pop_front());
        places[id].delete();
        foreach (reached[r])
          places[id].push_back(reached[r] - first);
        found = 0;
      end
    end
    if (found >= 0) begin
      matched++;
    end else if (lenient[id]) begin
      damaged++;
    end else begin
      fail($sformatf("input %0d: frame of %0d words %h.. matches no expected frame (next has %0d)",
                     id, got.size(), got[0], expected[id].size() ? expected[id][0].words.size() : -1));
    end
  endfunction

  // pin monitor and drivers, on one edge
  bit core_seen_1 = 1'b0;
  bit out_held = 1'b0;
  logic [35:0] out_last_word;
  int idle = 0;
  int last_pixel = 0;

  always @(posedge clk_in) begin
    cycle <= cycle + 1;

    // ports stay quiet in reset and in the first cycle after it
    if (!rst_core_n || !core_seen_1) begin
      if (pix_ready != '0)
        fail("pix_ready while the core is in reset");
      if (out_valid)
        fail("out_valid while the core is in reset");
      if (stat_ready)
        fail("stat_ready while the core is in reset");
    end
    core_seen_1 <= rst_core_n;

    // an offered output word is held until taken
    if (out_held && rst_core_n && core_seen_1 &&
        (!out_valid || {out_id, out_first, out_last, out_data} !== out_last_word))
      fail("output word changed before it was taken");
    out_held      <= out_valid && !out_ready;
    out_last_word <= {out_id, out_first, out_last, out_data};

    // output frames
    if (out_valid && out_ready) begin
      int fold;
      if (out_first && open_frame)
        fail("frame restarted before its last word");
      if (!out_first && !open_frame)
        fail("word outside a frame");
      if (out_first) begin
        open_frame = 1'b1;
        open_id = out_id;
        receiving[out_id].delete();
      end
      if (out_id != 2'(open_id))
        fail("input number changed inside a frame");
      receiving[open_id].push_back({out_first, out_last, out_data});
      if (out_last && open_frame) begin
        fold = 0;
        foreach (receiving[open_id][i])
          fold ^= int'(receiving[open_id][i][31:16] ^ receiving[open_id][i][15:0]);
        frame_log.push_back('{open_id, receiving[open_id].size(), fold});
        received[open_id]++;
        check_frame(open_id, receiving[open_id]);
        open_frame = 1'b0;
      end
    end
    if (!rst_core_n) begin
      open_frame = 1'b0;
      frame_log.delete();
    end

    if (out_valid || pix_valid != '0)
      idle <= 0;
    else
      idle <= idle + 1;
    if ((pix_valid & pix_ready) != '0)
      last_pixel <= cycle;

    // pixel drivers
    for (int c = 0; c < CHAINS; c++) begin
      if (pix_valid[c] && pix_ready[c] && pix_sof[c])
        entered[c] = presented[c] + 1;
      if (!pix_valid[c] || pix_ready[c]) begin
        if (source[c].size() != 0 && int'($urandom_range(99)) < send_percent) begin
          logic [PIXELS+1:0] w;
          w = source[c].pop_front();
          if (w[PIXELS+1])
            presented[c] = source_frame[c].pop_front();
          pix_valid[c] <= 1'b1;
          pix_sof[c] <= w[PIXELS+1];
          pix_eol[c] <= w[PIXELS];
          pix_data[PIXELS*c +: PIXELS] <= w[PIXELS-1:0];
        end else begin
          pix_valid[c] <= 1'b0;
        end
      end
    end

    out_ready <= cycle >= stall_until && int'($urandom_range(99)) < take_percent;
  end

  // coder boundary: each word is taken exactly once, never in reset, and in
  // half mode nothing the coder samples moves on its own edge
  // These checks look inside the chip, so they are built only on request.
`ifdef CHIP_INTERNAL_CHECKS
  int top_in [CODERS];
  int top_out [CODERS];
  int coder_in [CODERS];
  int coder_out [CODERS];
  int held_at_reset [CODERS];

  for (genvar j = 0; j < CODERS; j++) begin : gen_watch
    logic [PIXELS+3:0] sampled;
    wire [PIXELS+3:0] now = {dut.gen_coder[j].u_coder.s_valid, dut.gen_coder[j].u_coder.s_data,
                             dut.gen_coder[j].u_coder.s_sof, dut.gen_coder[j].u_coder.s_eol,
                             dut.gen_coder[j].u_coder.m_ready};

    // A word moves on the edge that first samples a core reset, and on none
    // that the coder's reset register has fallen before.
    always @(posedge clk_in) begin
      if (dut.gen_coder[j].u_stage_in.m_fire) begin
        top_in[j]++;
        if (!dut.rst_coder_sync_n)
          fail($sformatf("coder %0d input taken in reset", j));
      end
      if (dut.gen_coder[j].u_stage_out.s_fire) begin
        top_out[j]++;
        if (!dut.rst_coder_sync_n)
          fail($sformatf("coder %0d output taken in reset", j));
      end
    end

    always @(negedge rst_core_n)
      held_at_reset[j] = int'(dut.gen_coder[j].frames_held);

    always @(posedge dut.clk_coder)
      if (dut.rst_coder_sync_n) begin
        if (dut.gen_coder[j].u_coder.s_valid && dut.gen_coder[j].u_coder.s_ready)
          coder_in[j]++;
        if (dut.gen_coder[j].u_coder.m_valid && dut.gen_coder[j].u_coder.m_ready)
          coder_out[j]++;
      end

    // In half mode the coder's clock rises a few delta cycles after clk_in,
    // so its inputs are sampled here, at the master edge, before the top's
    // registers update.
    always @(posedge clk_in)
      if (mode_half && !dut.clk_half) begin
        sampled = now;
        #(period_ns / 4.0);
        if (now !== sampled)
          fail($sformatf("coder %0d input moved on the coder edge", j));
      end
  end

`endif

  // settings port
  task automatic write_setting(int address, int value);
    @(posedge clk_in);
    cfg_we <= 1'b1;
    cfg_addr <= 7'(address);
    cfg_wdata <= 8'(value);
    @(posedge clk_in);
    cfg_we <= 1'b0;
  endtask

  task automatic configure();
    for (int t = 0; t < TILES; t++) begin
      for (int i = 0; i < 9; i++) begin
        coef[t][i] = i == 4 ? pick(2, 6) : pick(-3, 3);
        write_setting(16 * t + i, coef[t][i]);
      end
      shift[t] = pick(0, 3);
      write_setting(16 * t + 9, shift[t]);
    end
    for (int j = 0; j < CODERS; j++) begin
      rice_k[j] = pick(0, 7);
      write_setting(64 + j, rice_k[j]);
    end
  endtask

  task automatic configure_identity(int k_low, int k_high);
    for (int t = 0; t < TILES; t++) begin
      for (int i = 0; i < 9; i++) begin
        coef[t][i] = i == 4 ? 1 : 0;
        write_setting(16 * t + i, coef[t][i]);
      end
      shift[t] = 0;
      write_setting(16 * t + 9, shift[t]);
    end
    for (int j = 0; j < CODERS; j++) begin
      rice_k[j] = pick(k_low, k_high);
      write_setting(64 + j, rice_k[j]);
    end
  endtask

  // statistics port
  int read_words[$];

  always @(posedge clk_in)
    if (stat_rvalid)
      read_words.push_back(int'(stat_rdata));

  task automatic read_entry(int address);
    @(posedge clk_in);
    stat_valid <= 1'b1;
    stat_addr <= 8'(address);
    do @(posedge clk_in); while (!stat_ready);
    stat_valid <= 1'b0;
  endtask

  task automatic check_log();
    int count = frame_log.size();
    if (int'(stat_count) != count % 256)
      fail($sformatf("stat_count %0d, %0d frames logged", stat_count, count));
    read_words.delete();
    for (int i = 0; i < count && i < 256; i++)
      read_entry(i);
    repeat (4) @(posedge clk_in);
    if (read_words.size() != count)
      fail($sformatf("%0d statistics words read for %0d requests", read_words.size(), count));
    foreach (read_words[i]) begin
      int want = (frame_log[i].fold & 'hffff) << 16 | frame_log[i].id << 9 | frame_log[i].words;
      if (i < count && read_words[i] != want)
        fail($sformatf("statistics entry %0d is %h, expected %h", i, read_words[i], want));
    end
  endtask

  // sequencing
  task automatic wait_sent();
    int pending;
    do begin
      @(posedge clk_in);
      pending = 0;
      for (int c = 0; c < CHAINS; c++)
        pending += source[c].size() + int'(pix_valid[c]);
    end while (pending != 0 && cycle < CYCLE_LIMIT);
  endtask

  task automatic drain();
    wait_sent();
    do @(posedge clk_in); while (idle < 600 && cycle < CYCLE_LIMIT);
    if (cycle >= CYCLE_LIMIT)
      fail("timed out");
  endtask

  task automatic clear_sources();
    for (int c = 0; c < CHAINS; c++) begin
      source[c].delete();
      source_frame[c].delete();
    end
  endtask

  task automatic reset_core(int cycles);
    @(negedge clk_in);
    rst_core_n = 1'b0;
    risk_burst();
    clear_sources();
    repeat (cycles) @(posedge clk_in);
    // a sof and a statistics read wait at the pins through the release
    add_burst(3, 4, 3);
    stat_valid <= 1'b1;
    stat_addr <= 8'd0;
    @(negedge clk_in);
    rst_core_n = 1'b1;
    do @(posedge clk_in); while (!stat_ready);
    stat_valid <= 1'b0;
  endtask

  task automatic reset_coder(int cycles);
    @(negedge clk_in);
    rst_coder_n = 1'b0;
    risk_entered();
    repeat (cycles) @(posedge clk_in);
    @(negedge clk_in);
    rst_coder_n = 1'b1;
  endtask

  task automatic finish_checks();
    for (int j = 0; j < CODERS; j++) begin
      repeat (places[j].max()[0]) void'(expected[j].pop_front());
      foreach (expected[j][i])
        if (expected[j][i].required)
          fail($sformatf("input %0d: required frame of burst %0d never arrived", j,
                         expected[j][i].burst));
`ifdef CHIP_INTERNAL_CHECKS
      if (top_in[j] != coder_in[j] || top_out[j] != coder_out[j])
        fail($sformatf("coder %0d: top counted %0d in and %0d out, coder %0d and %0d", j,
                       top_in[j], top_out[j], coder_in[j], coder_out[j]));
`endif
    end
    check_log();
  endtask

  initial begin
    string test = "frames";
    string mode = "func";
    int    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("mode=%s", mode));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    mode_half = mode == "half";

    // settings, and the first frames of the directed tests waiting at the pins
    repeat (4) @(posedge clk_in);
    case (test)
      "core_reset_cut": begin
        configure_identity(0, 0);
        // nothing of the frames that the core reset cuts may leave
        for (int c = 0; c < CHAINS; c++)
          add_frame(c, CUT_WORDS, CUT_LINES, 1'b0, 1'b1);
        clear_expected();
      end
      "idle_chain": begin
        configure_identity(2, 7);
        add_frame(0, 8, 4, 1'b1, 1'b0);
      end
      // at cfg_k 6 or 7 every pixel codes to at least 7 bits
      "backlog": begin
        configure();
        for (int j = 0; j < CODERS; j++) begin
          rice_k[j] = pick(6, 7);
          write_setting(64 + j, rice_k[j]);
        end
      end
      default: configure();
    endcase
    @(negedge clk_in);
    rst_core_n = 1'b1;
    rst_coder_n = 1'b1;
    released = cycle;
    repeat (4) @(posedge clk_in);

    case (test)
      "frames": begin
        add_burst(4, 4, 3);
        drain();
        add_burst(8, 2, 1);
        drain();
        add_burst(6, 6, 4);
        drain();
      end
      "stalls": begin
        send_percent = 60;
        take_percent = 40;
        add_burst(6, 5, 3);
        stall_until = cycle + 2000;
        drain();
        add_burst(6, 3, 2);
        drain();
      end
      "core_reset": begin
        send_percent = 80;
        take_percent = 70;
        add_burst(3, 4, 3);
        drain();
        add_burst(8, 4, 3);
        repeat (pick(150, 400)) @(posedge clk_in);
        reset_core(pick(1, 6));
        drain();
        add_burst(3, 4, 3);
        drain();
      end
      "coder_reset": begin
        send_percent = 80;
        take_percent = 70;
        add_burst(3, 4, 3);
        drain();
        add_burst(8, 4, 3);
        repeat (pick(150, 400)) @(posedge clk_in);
        reset_coder(pick(1, 6));
        drain();
        add_burst(3, 4, 3);
        drain();
      end
      // an output stall long enough to fill the coders' output memories
      // A frame of 5 lines of 32 pixels codes to at least 35 words, so the
      // four closed frames that an output memory keeps hold more than 128.
      "backlog": begin
        burst++;
        for (int c = 0; c < CHAINS; c++) begin
          repeat (10) add_frame(c, 32 / LANES, 5, 1'b1, 1'b0);
          add_closing(c);
        end
        stall_until = cycle + 8000;
        drain();
        add_burst(3, 4, 3);
        drain();
      end
      // a coder reset in an output stall, with short frames, so that the
      // dmux's staging holds whole frames ahead of a partial one at the flush
      // Every frame codes to an even number of words, so every frame end that
      // the flush keeps sits at an odd place of the dmux's staging, where the
      // place after it takes a carry.
      "backlog_reset": begin
        add_burst(30, 2, 2, 1'b1);
        stall_until = cycle + 6000;
        repeat (pick(2000, 4000)) @(posedge clk_in);
        reset_coder(pick(1, 6));
        drain();
        add_burst(3, 4, 3);
        drain();
      end
      "core_reset_cut": begin
        wait_sent();
        repeat (400) @(posedge clk_in);

        // core reset alone, the next frames waiting at the pins through it
        @(negedge clk_in);
        rst_core_n = 1'b0;
        for (int c = 0; c < CHAINS; c++) begin
          repeat (2) add_frame(c, 4, 4, 1'b1, 1'b0);
          add_closing(c);
        end
        repeat (3) @(posedge clk_in);
        @(negedge clk_in);
        rst_core_n = 1'b1;
        drain();

        if (frame_log.size() != 2 * CODERS)
          fail($sformatf("%0d frames out after the core reset, expected %0d",
                         frame_log.size(), 2 * CODERS));
        if (int'(stat_count) != 2 * CODERS)
          fail($sformatf("stat_count %0d after the core reset, expected %0d",
                         stat_count, 2 * CODERS));

        // again, with every coder holding as many frames as it can
        // One-word black frames go into a held output until the pins take no
        // more, which fills each coder to the top of its frame count.
        stall_until = CYCLE_LIMIT;
        for (int c = 0; c < CHAINS; c++)
          repeat (100) add_frame(c, 1, 1, 1'b0, 1'b1);
        last_pixel = cycle;
        do @(posedge clk_in); while (cycle < last_pixel + 300 && cycle < CYCLE_LIMIT);

        @(negedge clk_in);
        rst_core_n = 1'b0;
        clear_sources();
        clear_expected();
        begin
          int after = 0;
          // a frame offered at the pins through the reset enters after it
          for (int c = 0; c < CHAINS; c++) begin
            if (pix_valid[c])
              expect_frame(c, make_frame(1, 1, 1'b1), 1'b1);
            repeat (2) add_frame(c, 4, 4, 1'b1, 1'b0);
            add_closing(c);
          end
          for (int j = 0; j < CODERS; j++)
            foreach (expected[j][i])
              after += int'(expected[j][i].required);
          repeat (3) @(posedge clk_in);
          @(negedge clk_in);
          rst_core_n = 1'b1;
          stall_until = 0;
          drain();

          if (frame_log.size() != after)
            fail($sformatf("%0d frames out after the second core reset, expected %0d",
                           frame_log.size(), after));
          if (int'(stat_count) != after)
            fail($sformatf("stat_count %0d after the second core reset, expected %0d",
                           stat_count, after));
        end
`ifdef CHIP_INTERNAL_CHECKS
        // Where a chain feeds two coders, the one that fills first stops the
        // other, so one coder of each chain must reach the count's top bit.
        for (int c = 0; c < CHAINS; c++) begin
          int most = 0;
          for (int j = c; j < CODERS; j += CHAINS)
            most = held_at_reset[j] > most ? held_at_reset[j] : most;
          if (most < 16)
            fail($sformatf("chain %0d: its coders held at most %0d frames at the second core reset, fewer than 16",
                           c, most));
        end
        $display("core_reset_cut %s: frames held at the second core reset %p", mode, held_at_reset);
`endif
      end
      "idle_chain": begin
        int busy_start;
        int waiting;
        do @(posedge clk_in); while (cycle < released + 300);
        busy_start = cycle;
        for (int c = 1; c < CHAINS; c++)
          repeat (6) add_frame(c, 4, 4, 1'b1, 1'b0);

        // the first five frames of every busy chain are closed and must leave
        do begin
          @(posedge clk_in);
          waiting = 0;
          for (int j = 0; j < CODERS; j++)
            if (j % CHAINS != 0 && received[j] < 5)
              waiting++;
        end while (waiting != 0 && cycle < busy_start + IDLE_BOUND);
        for (int j = 0; j < CODERS; j++)
          if (j % CHAINS == 0 && received[j] != 0)
            fail($sformatf("input %0d: %0d frames out from the idle chain", j, received[j]));
          else if (j % CHAINS != 0 && received[j] != 5)
            fail($sformatf("input %0d: %0d of 5 closed frames out within %0d cycles", j,
                           received[j], IDLE_BOUND));
        $display("idle_chain %s: closed frames out %0d cycles after the busy chains started",
                 mode, cycle - busy_start);

        // every frame left open is closed and leaves
        for (int c = 0; c < CHAINS; c++)
          add_closing(c);
        drain();
      end
      default: fail({"unknown test ", test});
    endcase

    finish_checks();
    if (errors == 0) begin
      $display("PASS %s %s: %0d frames matched, %0d damaged by reset, %0d cycles",
               test, mode, matched, damaged, cycle);
      $display("BENCH PASS");
    end else begin
      $display("FAIL %s %s: %0d errors", test, mode, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
