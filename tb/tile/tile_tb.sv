`timescale 1ns/1ps

module tile_tb;

  parameter int LANES = 4;
  localparam int BITS = 8 * LANES;
  localparam int MAX_WORDS = 256;
  localparam int CYCLE_LIMIT = 200000;

  // settings
  real   period_ns = 0.75;
  int    seed = 1;
  string test = "stalls";

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            s_valid = 1'b0;
  logic            s_ready;
  logic [BITS-1:0] s_data = '0;
  logic            s_sof = 1'b0;
  logic            s_eol = 1'b0;
  logic            m_valid;
  logic            m_ready = 1'b0;
  logic [BITS-1:0] m_data;
  logic            m_sof;
  logic            m_eol;
  logic [71:0]     cfg_coef = '0;
  logic [3:0]      cfg_shift = '0;

  tile dut (.*);

  // stimulus: whole frames, words of {sof, eol, pixels}
  logic [BITS+1:0] words [$];

  task automatic add_frame(int width, int height);
    for (int row = 0; row < height; row++)
      for (int column = 0; column < width; column++) begin
        logic [BITS-1:0] pixels;
        for (int i = 0; i < LANES; i++)
          pixels[8*i +: 8] = 8'($urandom);
        words.push_back({row == 0 && column == 0, column == width - 1, pixels});
      end
  endtask

  // reference model
  logic [BITS+1:0] expected [$];
  int              image [4][MAX_WORDS * LANES];
  int              widths [4];
  logic            model_in_frame = 1'b0;
  int              model_lines = 0;
  int              model_column = 0;

  function automatic int pixel_at(int row, int x, int lines_known);
    if (row < 0 || row >= lines_known || x < 0 || x >= widths[row % 4] * LANES)
      return 0;
    return image[row % 4][x];
  endfunction

  // An output word is expected as soon as its last input pixel is taken, so
  // that an output ahead of its input shows as an error.
  function automatic void emit(int row, int column, int lines_known);
    int width = widths[row % 4];
    logic [BITS-1:0] result;
    for (int i = 0; i < LANES; i++) begin
      int sum = 0;
      for (int k = 0; k < 9; k++)
        sum += int'(signed'(cfg_coef[8*k +: 8]))
               * pixel_at(row + k / 3 - 1, column * LANES + i + k % 3 - 1, lines_known);
      sum = sum >>> cfg_shift;
      result[8*i +: 8] = sum < 0 ? 8'd0 : sum > 255 ? 8'd255 : 8'(sum);
    end
    expected.push_back({row == 0 && column == 0, column == width - 1, result});
  endfunction

  function automatic void model_word(logic [BITS+1:0] word);
    logic sof = word[BITS+1];
    logic eol = word[BITS];
    int   row;
    if (!model_in_frame && !sof)
      return;
    if (sof) begin
      // the frame before ends: its last line has zeros below
      if (model_in_frame && model_lines > 0) begin
        if (model_lines > 1)
          emit(model_lines - 2, widths[(model_lines - 2) % 4] - 1, model_lines);
        for (int column = 0; column < widths[(model_lines - 1) % 4]; column++)
          emit(model_lines - 1, column, model_lines);
      end
      model_in_frame = 1'b1;
      model_lines = 0;
      model_column = 0;
    end
    row = model_lines;
    if (model_column == 0)
      widths[row % 4] = MAX_WORDS;
    for (int i = 0; i < LANES; i++)
      image[row % 4][model_column * LANES + i] = int'(word[8*i +: 8]);
    if (row >= 2 && model_column == 0)
      emit(row - 2, widths[(row - 2) % 4] - 1, row + 1);
    if (row >= 1 && model_column >= 1)
      emit(row - 1, model_column - 1, row + 1);
    model_column++;
    if (eol) begin
      widths[row % 4] = model_column;
      model_lines++;
      model_column = 0;
    end
  endfunction

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  // checks at every edge
  int   errors = 0;
  int   compared = 0;
  int   accepted = 0;
  int   cycles = 0;
  logic rst_n_seen = 1'b0;
  logic held_valid = 1'b0;
  logic [BITS+1:0] held_word;

  task automatic fail(string message);
    errors++;
    if (errors <= 10)
      $display("BENCH ERROR at cycle %0d: %s", cycles, message);
  endtask

  always @(posedge clk) begin
    cycles++;
    // the first edge is where reset first acts, so the ports are judged from the second
    if (cycles > 1 && !rst_n_seen && (s_ready || m_valid))
      fail("a port is active while in reset or in the first cycle after it");
    if (rst_n_seen && held_valid && !(m_valid && {m_sof, m_eol, m_data} == held_word))
      fail("m_valid or the word changed before it was taken");
    held_valid = rst_n && m_valid && !m_ready;
    held_word = {m_sof, m_eol, m_data};

    if (!rst_n) begin
      model_in_frame = 1'b0;
      expected.delete();
    end else begin
      if (s_valid && s_ready) begin
        accepted++;
        model_word({s_sof, s_eol, s_data});
      end
      if (m_valid && m_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected output word %h", m_data));
        end else begin
          if ({m_sof, m_eol, m_data} != expected[0])
            fail($sformatf("word %0d is sof %b eol %b %h, model sof %b eol %b %h", compared,
                           m_sof, m_eol, m_data, expected[0][BITS+1], expected[0][BITS],
                           expected[0][BITS-1:0]));
          expected.pop_front();
          compared++;
        end
      end
    end
    rst_n_seen = rst_n;
    if (cycles > CYCLE_LIMIT) begin
      fail("watchdog");
      finish();
    end
  end

  function automatic void finish();
    $display("accepted %0d words, compared %0d words, %0d errors", accepted, compared, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // driving
  int   valid_percent = 100;
  int   ready_percent = 100;
  int   resets = 0;
  int   next = 0;
  logic handshake = 1'b0;

  always @(posedge clk)
    handshake <= s_valid && s_ready;

  // drive one cycle: retire a taken word, then maybe offer the next
  task automatic drive();
    @(negedge clk);
    if (handshake) begin
      next++;
      s_valid = 1'b0;
    end
    if (!s_valid && next < words.size() && $urandom_range(0, 99) < valid_percent) begin
      s_valid = 1'b1;
      {s_sof, s_eol, s_data} = words[next];
    end
    m_ready = $urandom_range(0, 99) < ready_percent;
  endtask

  // reset in mid-traffic, then a word offered in the first cycle after it
  task automatic pulse_reset();
    rst_n = 1'b0;
    @(negedge clk);
    if (handshake)
      next++;
    s_valid = 1'b0;
    m_ready = 1'b0;
    repeat ($urandom_range(0, 2)) @(negedge clk);
    if ($urandom_range(0, 1) == 1)
      while (next < words.size() - 1 && !words[next][BITS+1])
        next++;
    rst_n = 1'b1;
    s_valid = 1'b1;
    {s_sof, s_eol, s_data} = words[next];
    m_ready = 1'b1;
    resets++;
  endtask

  initial begin
    int until_reset;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($urandom(seed));

    // coefficients: an identity window on the first seed, random ones after
    if (seed == 1) begin
      cfg_coef = '0;
      cfg_coef[8*4 +: 8] = 8'd1;
      cfg_shift = 4'd0;
    end else begin
      for (int k = 0; k < 9; k++)
        cfg_coef[8*k +: 8] = 8'($urandom);
      cfg_shift = 4'($urandom_range(5, 9));
    end

    // frames: short ones, one-word lines, one line, and one full-length line
    add_frame(3, 3);
    add_frame(1, 4);
    add_frame(5, 1);
    add_frame(1, 1);
    repeat (test == "frames" ? 6 : 14)
      add_frame($urandom_range(1, 8), $urandom_range(1, 6));
    add_frame(MAX_WORDS, 3);
    add_frame(2, 5);
    // a last sof pushes out the final line
    words.push_back({1'b1, 1'b0, BITS'(0)});

    if (test != "frames") begin
      valid_percent = 70;
      ready_percent = 60;
    end
    until_reset = $urandom_range(100, 400);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while (next < words.size()) begin
      until_reset--;
      if (test == "reset" && until_reset == 0 && next + 1 < words.size()) begin
        pulse_reset();
        until_reset = $urandom_range(60, 400);
      end else begin
        drive();
      end
      if (test == "stalls" && $urandom_range(0, 99) < 2) begin
        valid_percent = $urandom_range(20, 100);
        ready_percent = $urandom_range(20, 100);
      end
    end

    // drain
    repeat (300) begin
      @(negedge clk);
      m_ready = $urandom_range(0, 99) < ready_percent || expected.size() == 0;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d expected words never came out", expected.size()));
    if (compared == 0)
      fail("no word was compared");
    if (test == "reset" && resets == 0)
      fail("no reset was applied");
    finish();
  end

endmodule
