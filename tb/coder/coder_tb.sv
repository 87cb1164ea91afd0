`timescale 1ns / 1ps

module coder_tb;

`ifdef CODER_LANES
  localparam int LANES = `CODER_LANES;
`else
  localparam int LANES = 4;
`endif

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               s_valid = 1'b0;
  logic               s_ready;
  logic [8*LANES-1:0] s_data = '0;
  logic               s_sof = 1'b0;
  logic               s_eol = 1'b0;
  logic               m_valid;
  logic               m_ready = 1'b0;
  logic [31:0]        m_data;
  logic               m_first;
  logic               m_last;
  logic [2:0]         cfg_k = 3'd2;

`ifdef CODER_LANES
  coder #(.LANES(LANES)) dut (.*);
`else
  coder dut (.*);
`endif

  // clock
  real period_ns = 0.75;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // reference model
  typedef struct packed {
    logic [31:0] data;
    logic        first;
    logic        last;
    int          frame;
  } word_t;

  word_t expected[$];
  bit    stream[$];
  bit    synced;
  bit    frame_open;
  bit    line_start;
  int    frame_words;
  int    frame_number;
  int    left;
  int    errors;
  int    received;
  int    accepted;

  function automatic void model_reset();
    expected.delete();
    stream.delete();
    synced      = 0;
    frame_open  = 0;
    line_start  = 1;
    frame_words = 0;
    left        = 0;
  endfunction

  function automatic void put_bits(int value, int count);
    for (int i = count - 1; i >= 0; i--)
      stream.push_back(bit'((value >> i) & 1));
  endfunction

  function automatic void put_word(bit last);
    word_t w;
    w.data = '0;
    for (int i = 31; i >= 0; i--)
      if (stream.size() != 0)
        w.data[i] = stream.pop_front();
    w.first = frame_words == 0;
    w.last  = last;
    w.frame = frame_number;
    expected.push_back(w);
    frame_words++;
  endfunction

  function automatic void model_word(logic [8*LANES-1:0] data, bit sof, bit eol);
    int k = int'(cfg_k);
    if (!synced && !sof)
      return;
    if (sof) begin
      if (frame_open)
        put_word(1);
      synced      = 1;
      frame_open  = 1;
      frame_number++;
      line_start  = 1;
      frame_words = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int pixel = int'(data[8*lane +: 8]);
      int prediction = line_start ? 0 : left;
      int difference = pixel - prediction;
      int zigzag = difference >= 0 ? 2 * difference : -2 * difference - 1;
      int quotient = zigzag >> k;
      if (quotient < 16) begin
        repeat (quotient) stream.push_back(1'b1);
        stream.push_back(1'b0);
        put_bits(zigzag, k);
      end else begin
        repeat (16) stream.push_back(1'b1);
        put_bits(zigzag, 9);
      end
      left       = pixel;
      line_start = 0;
    end
    line_start = eol;
    while (stream.size() > 32)
      put_word(0);
  endfunction

  // stimulus
  typedef struct packed {
    logic [8*LANES-1:0] data;
    logic               sof;
    logic               eol;
  } pixel_word_t;

  pixel_word_t source[$];
  int          send_percent = 100;
  int          take_percent = 100;
  int          stall_until;
  int          cycle;
  bit          hold_reset;

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // kinds: 0 smooth ramp, 1 noise, 2 flat, 3 edges
  function automatic void add_frame(int lines, int words, int kind);
    int value = pick(0, 255);
    for (int line = 0; line < lines; line++)
      for (int w = 0; w < words; w++) begin
        pixel_word_t p;
        for (int lane = 0; lane < LANES; lane++) begin
          case (kind)
            0: value = (value + pick(-3, 3)) & 255;
            1: value = pick(0, 255);
            2: value = value;
            default: value = pick(0, 9) == 0 ? 255 - value : value;
          endcase
          p.data[8*lane +: 8] = 8'(value);
        end
        p.sof = line == 0 && w == 0;
        p.eol = w == words - 1;
        source.push_back(p);
      end
  endfunction

  function automatic void add_frames(int count, int max_lines, int max_words, int kind);
    repeat (count)
      add_frame(pick(1, max_lines), pick(1, max_words), kind < 0 ? pick(0, 3) : kind);
  endfunction

  // frames of zero pixels, with s_eol on every line_words-th word and, with
  // last_eol set, on the frame's last word too
  function automatic void add_zero_frame(int words, int line_words, bit last_eol = 0);
    for (int w = 0; w < words; w++) begin
      pixel_word_t p;
      p.data = '0;
      p.sof  = w == 0;
      p.eol  = w % line_words == line_words - 1 || (last_eol && w == words - 1);
      source.push_back(p);
    end
  endfunction

  // bench process: checks, model and drivers on one edge. The reset is driven
  // from here too, so that the coder and the model see it on the same edge.
  bit reset_request = 1'b1;
  bit reset_seen_1 = 1'b1;
  bit reset_seen_2 = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!reset_seen_1 || !reset_seen_2)
      if (s_ready || m_valid) begin
        $display("ERROR %0d: s_ready=%b m_valid=%b while in reset", cycle, s_ready, m_valid);
        errors++;
      end

    if (m_valid && m_ready) begin
      received++;
      if (expected.size() == 0) begin
        $display("ERROR %0d: unexpected word %h first=%b last=%b", cycle, m_data, m_first, m_last);
        errors++;
      end else begin
        word_t w;
        w = expected.pop_front();
        if (frame_open && w.frame == frame_number && frame_words < 256) begin
          $display("ERROR %0d: word %h of the open frame left before the frame was closed", cycle, m_data);
          errors++;
        end
        if (w.data !== m_data || w.first !== m_first || w.last !== m_last) begin
          $display("ERROR %0d: word %h first=%b last=%b, expected %h first=%b last=%b",
                   cycle, m_data, m_first, m_last, w.data, w.first, w.last);
          errors++;
        end
      end
    end

    if (!rst_n)
      model_reset();
    else if (s_valid && s_ready) begin
      model_word(s_data, s_sof, s_eol);
      accepted++;
    end

    reset_seen_2 <= reset_seen_1;
    reset_seen_1 <= rst_n;
    rst_n        <= !reset_request;

    if (!s_valid || s_ready) begin
      if (source.size() != 0 && (!rst_n || int'($urandom_range(99)) < send_percent)) begin
        pixel_word_t p;
        p = source.pop_front();
        s_valid <= 1'b1;
        s_data  <= p.data;
        s_sof   <= p.sof;
        s_eol   <= p.eol;
      end else begin
        s_valid <= 1'b0;
        s_data  <= 'x;
        s_sof   <= 1'bx;
        s_eol   <= 1'bx;
      end
    end

    m_ready <= !rst_n || (cycle >= stall_until && int'($urandom_range(99)) < take_percent);
  end

  // scenario helpers
  int passed;
  int failed;

  // cfg_k is static, so it only changes while the coder is in reset
  task automatic reset_for(int cycles, int k);
    @(posedge clk);
    reset_request = 1'b1;
    repeat (cycles) @(posedge clk);
    cfg_k <= 3'(k);
    @(posedge clk);
    reset_request = 1'b0;
  endtask

  // words of the frame still open, which stay in the coder until it is closed
  function automatic int open_words();
    int count = 0;
    foreach (expected[i])
      if (frame_open && expected[i].frame == frame_number)
        count++;
    return count;
  endfunction

  task automatic drain(int limit);
    int idle = 0;
    while (idle < 200 && limit > 0) begin
      @(posedge clk);
      limit--;
      if (source.size() == 0 && !s_valid && expected.size() == open_words())
        idle++;
      else
        idle = 0;
    end
    if (limit == 0) begin
      $display("ERROR: timed out with %0d words to send and %0d expected", source.size(),
               expected.size());
      errors++;
    end
  endtask

  task automatic finish_scenario(string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s (%0d words out)", name, received);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors   = 0;
    received = 0;
  endtask

  task automatic start_scenario(int k, int send, int take);
    source.delete();
    send_percent = send;
    take_percent = take;
    reset_for(3, k);
  endtask

  // Counts the cycles from the first input transfer to the words-th, and those
  // of them with s_ready low. The stream must be queued back to back with
  // send_percent at 100, so s_valid is high in every one of them.
  task automatic input_rate(string name, int words);
    int transfers = 0;
    int cycles = 0;
    int low = 0;
    int first_low = 0;
    for (int limit = 4 * words + 1000; limit > 0 && transfers < words; limit--) begin
      @(posedge clk);
      if (transfers != 0 || (s_valid && s_ready)) begin
        cycles++;
        if (!s_ready) begin
          if (low == 0)
            first_low = transfers;
          low++;
        end
      end
      if (s_valid && s_ready)
        transfers++;
    end
    $display("%s: %0d words in %0d cycles, s_ready low in %0d", name, transfers, cycles, low);
    if (transfers != words || cycles != words || low != 0) begin
      $display("ERROR: %s took %0d of %0d words in %0d cycles, s_ready low in %0d from word %0d, expected one word a cycle",
               name, transfers, words, cycles, low, first_low + 1);
      errors++;
    end
  endtask

  // zero pixels back to back with m_ready high, then a one-word frame to close the last
  task automatic zero_stream(string name, int k, int frames, int words, int line_words,
                             bit last_eol = 0);
    start_scenario(k, 100, 100);
    stall_until = cycle;
    repeat (frames) add_zero_frame(words, line_words, last_eol);
    add_zero_frame(1, 1);
    input_rate(name, frames * words);
    drain(20000);
  endtask

  // scenarios
  task automatic run_scenario(string name);
    case (name)
      "smooth": begin
        start_scenario(2, 100, 100);
        add_frames(12, 4, 8, 0);
        drain(20000);
      end
      "every_k": begin
        for (int k = 0; k < 8; k++) begin
          start_scenario(k, 70, 70);
          add_frames(6, 3, 6, -1);
          drain(20000);
        end
      end
      "escapes": begin
        start_scenario(0, 90, 90);
        add_frames(10, 3, 8, 1);
        drain(20000);
      end
      "stalls": begin
        start_scenario(3, 50, 30);
        add_frames(20, 3, 6, -1);
        drain(40000);
      end
      "backlog": begin
        start_scenario(1, 100, 100);
        stall_until = cycle + 1500;
        add_frames(40, 6, 10, -1);
        drain(60000);
      end
      "short_frames": begin
        start_scenario(4, 80, 80);
        repeat (60) add_frame(1, pick(1, 2), pick(0, 3));
        drain(20000);
      end
      // one-word frames into a stalled output fill the frame-end queue, the pipeline, the
      // input events and the head queues, so the words taken measure their depths
      "stalled_output": begin
        int expected_words, idle;
        if (!$value$plusargs("stalled=%d", expected_words)) begin
          $display("ERROR: stalled_output needs +stalled=WORDS");
          errors++;
        end
        start_scenario(2, 100, 100);
        stall_until = cycle + 1000000;
        repeat (400) add_frame(1, 1, 1);
        accepted = 0;
        idle = 0;
        while (idle < 50) begin
          @(posedge clk);
          idle = s_ready ? 0 : idle + 1;
        end
        if (accepted != expected_words) begin
          $display("ERROR: a stalled output took %0d one-word frames, expected %0d", accepted, expected_words);
          errors++;
        end
        $display("stalled_output: %0d one-word frames taken", accepted);
        stall_until = cycle;
        drain(40000);
      end
      // an open frame that fills the output memory leaves without its closing sof
      "long_open_frame": begin
        start_scenario(0, 100, 100);
        add_frame(1, 700, 1);
        drain(20000);
        begin
          int quiet = 0;
          for (int limit = 20000; limit > 0 && quiet < 300; limit--) begin
            @(posedge clk);
            quiet = m_valid && m_ready ? 0 : quiet + 1;
          end
        end
        if (expected.size() != 0) begin
          $display("ERROR: %0d words of a %0d-word open frame held", expected.size(), frame_words);
          errors++;
        end
      end
      // short codes at one word a cycle: 4 bits a pixel at k=3, 2 at k=1
      "frame_stream":
        zero_stream(name, 3, 20, 16, 16);
      "frame_stream_long":
        zero_stream(name, 1, 20, 200, 16);
      // 5 to 8 bits a pixel at k=4 to 7, so at most one coded word a pixel word
      "frame_stream_k4":
        zero_stream(name, 4, 20, 16, 16, 1);
      "frame_stream_long_k4":
        zero_stream(name, 4, 20, 200, 16, 1);
      "frame_stream_long_k5":
        zero_stream(name, 5, 20, 200, 16, 1);
      "frame_stream_long_k6":
        zero_stream(name, 6, 20, 200, 16, 1);
      "long_frame_k7":
        zero_stream(name, 7, 1, 1500, 64, 1);
      // frames that close with more than 32 bits in the packer, so the next
      // frame's first codes meet a full word still to be sent
      "frame_close_k0":
        zero_stream(name, 0, 20, 17, 16, 1);
      "frame_close_long_k2":
        zero_stream(name, 2, 20, 51, 16, 1);
      "frame_close_long_k3":
        zero_stream(name, 3, 20, 51, 16, 1);
      "frame_close_k7":
        zero_stream(name, 7, 20, 17, 16, 1);
      // an open frame is held, and once closed it leaves at least one word in two cycles
      "open_frame_hold": begin
        int held, taken, gap, longest, waited;
        start_scenario(7, 100, 100);
        stall_until = cycle;
        add_zero_frame(100, 16);
        for (int limit = 2000; limit > 0 && (source.size() != 0 || s_valid); limit--)
          @(posedge clk);
        if (source.size() != 0 || s_valid) begin
          $display("ERROR: the open frame's 100 words were not taken");
          errors++;
        end
        taken = 0;
        repeat (600) begin
          @(posedge clk);
          if (m_valid)
            taken++;
        end
        if (taken != 0) begin
          $display("ERROR: m_valid high in %0d of 600 cycles while the frame was open", taken);
          errors++;
        end

        // a zero pixel at k=7 is a zero and seven remainder bits
        held = (100 * LANES * 8 + 31) / 32;
        add_zero_frame(1, 1);
        taken = 0;
        gap = 0;
        longest = 0;
        waited = 0;
        for (int limit = 2000; limit > 0; limit--) begin
          @(posedge clk);
          if (taken != 0)
            waited++;
          if (m_valid && m_ready) begin
            taken++;
            gap = 0;
            if (m_last)
              break;
          end else if (taken != 0 && m_ready) begin
            gap++;
            longest = gap > longest ? gap : longest;
          end
        end
        $display("open_frame_hold: %0d of %0d held words out in %0d cycles, m_valid low for at most %0d in a row",
                 taken, held, waited + 1, longest);
        if (taken != held) begin
          $display("ERROR: %0d words of the closed frame left, expected %0d", taken, held);
          errors++;
        end
        if (longest >= 2) begin
          $display("ERROR: m_valid low for %0d cycles in a row while the closed frame drained", longest);
          errors++;
        end
        drain(20000);
      end
      "reset_mid_frame": begin
        start_scenario(2, 80, 60);
        add_frames(30, 3, 8, -1);
        repeat (3) begin
          repeat (pick(30, 120)) @(posedge clk);
          reset_during_traffic();
        end
        drain(40000);
      end
      default: begin
        $display("ERROR: unknown scenario %s", name);
        errors++;
      end
    endcase
    finish_scenario(name);
  endtask

  // reset in mid-traffic, with both sides asking for a transfer from the
  // first cycle after release
  task automatic reset_during_traffic();
    @(posedge clk);
    reset_request = 1'b1;
    repeat (pick(1, 4)) @(posedge clk);
    reset_request = 1'b0;
  endtask

  string rates[$] = '{"frame_stream", "frame_stream_long", "frame_stream_k4",
                      "frame_stream_long_k4", "frame_stream_long_k5", "frame_stream_long_k6",
                      "long_frame_k7", "frame_close_k0", "frame_close_long_k2",
                      "frame_close_long_k3", "frame_close_k7"};
  string scenarios[$] = '{"smooth", "every_k", "escapes", "stalls", "backlog", "short_frames",
                          "reset_mid_frame", "stalled_output", "long_open_frame", "open_frame_hold"};

  initial begin
    string only;
    int    seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    model_reset();
    // +test=rates runs the rate scenarios in one run
    scenarios = {scenarios, rates};
    if ($value$plusargs("test=%s", only) && only != "all") begin
      scenarios.delete();
      if (only == "rates")
        scenarios = rates;
      else
        scenarios.push_back(only);
    end
    foreach (scenarios[i])
      run_scenario(scenarios[i]);
    $display("SUMMARY %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed != 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(period_ns * 2000000.0);
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
