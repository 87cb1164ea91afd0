module coder #(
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
  output logic [31:0]        m_data,
  output logic               m_first,
  output logic               m_last,
  input  logic [2:0]         cfg_k
);

  localparam int PIXELS = 8 * LANES;
  localparam int CODE   = 25;
  localparam int STRING = CODE * LANES;
  localparam int ACCUM  = STRING + 32;
  localparam int LENGTH = $clog2(STRING + 1);
  localparam int FILL   = $clog2(ACCUM + 1);
  localparam int EVENTS = 8;
  localparam int LASTS  = 4;

  // boundary registers
  logic              reset_n;
  logic [2:0]        k;
  logic              in_valid;
  logic [PIXELS-1:0] in_data;
  logic              in_sof;
  logic              in_eol;

  always_ff @(posedge clk) begin
    reset_n  <= rst_n;
    k        <= cfg_k;
    in_valid <= s_valid && s_ready;
    in_data  <= s_data;
    in_sof   <= s_sof;
    in_eol   <= s_eol;
  end

  // frame sync: words ahead of the first sof after reset are dropped
  logic synced;
  logic keep;

  assign keep = in_valid && (synced || in_sof);

  always_ff @(posedge clk)
    if (!reset_n)
      synced <= 1'b0;
    else if (keep)
      synced <= 1'b1;

  // input buffer, with the sparse sof and eol flags kept beside it by sequence number
  logic [8:0]        in_sequence;
  logic [8:0]        in_level;
  logic              in_read_wanted;
  logic              pixel_valid;
  logic [PIXELS-1:0] pixel_word;
  logic              pixel_pop;
  logic [8:0]        pixel_sequence;
  logic              event_valid;
  logic [10:0]       event_head;
  logic [3:0]        event_count;
  logic              event_match;
  logic              pixel_sof;
  logic              pixel_eol;

  coder_buffer #(.WIDTH(PIXELS)) input_buffer (
    .clk            (clk),
    .rst_n          (reset_n),
    .push           (keep),
    .push_data      (in_data),
    .stored         (in_level),
    .read_wanted    (in_read_wanted),
    .out_valid      (pixel_valid),
    .out_data       (pixel_word),
    .pop            (pixel_pop)
  );

  coder_tags #(.WIDTH(11), .DEPTH(EVENTS)) input_events (
    .clk        (clk),
    .rst_n      (reset_n),
    .push       (keep && (in_sof || in_eol)),
    .push_data  ({in_sequence, in_sof, in_eol}),
    .pop        (pixel_pop && event_match),
    .valid      (event_valid),
    .valid_next (),
    .head       (event_head),
    .count      (event_count)
  );

  assign event_match = event_valid && event_head[10:2] == pixel_sequence;
  assign pixel_sof   = event_match && event_head[1];
  assign pixel_eol   = event_match && event_head[0];

  always_ff @(posedge clk)
    if (!reset_n) begin
      in_sequence    <= '0;
      pixel_sequence <= '0;
    end else begin
      if (keep)
        in_sequence <= in_sequence + 9'd1;
      if (pixel_pop)
        pixel_sequence <= pixel_sequence + 9'd1;
    end

  // s_ready is a flop, so memory room is kept for the word in the boundary
  // register, one taken at this edge and one at the next. While the memory holds words
  // and the head queue runs low, ready drops every other cycle to leave the
  // single port free for reads.
  logic input_room;

  assign input_room = in_level <= 9'd253 && event_count <= 4'(EVENTS - 3);

  always_ff @(posedge clk)
    s_ready <= rst_n && reset_n && input_room && !(in_read_wanted && s_ready);

  // pipeline enables
  logic residual_valid;
  logic code_valid;
  logic string_valid;
  logic residual_advance;
  logic code_advance;
  logic string_advance;
  logic take;

  assign string_advance   = !string_valid || take;
  assign code_advance     = !code_valid || string_advance;
  assign residual_advance = !residual_valid || code_advance;
  assign pixel_pop        = pixel_valid && residual_advance;

  // residuals: zigzag difference from the left neighbour
  logic [7:0] left;
  logic       line_start;
  logic [8:0] residual [LANES];
  logic       residual_sof;

  always_ff @(posedge clk)
    if (!reset_n) begin
      residual_valid <= 1'b0;
      line_start     <= 1'b1;
      left           <= '0;
    end else if (residual_advance) begin
      residual_valid <= pixel_valid;
      if (pixel_valid) begin
        line_start <= pixel_eol;
        left       <= pixel_word[PIXELS-1 -: 8];
      end
    end

  always_ff @(posedge clk)
    if (residual_advance && pixel_valid) begin
      residual_sof <= pixel_sof;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [7:0] neighbour;
        logic [8:0] difference;
        if (lane == 0)
          neighbour = (line_start || pixel_sof) ? 8'd0 : left;
        else
          neighbour = pixel_word[8*lane-1 -: 8];
        difference     = {1'b0, pixel_word[8*lane +: 8]} - {1'b0, neighbour};
        residual[lane] <= {difference[7:0], 1'b0} ^ {9{difference[8]}};
      end
    end

  // rice codes, aligned to the top of their field: a unary quotient of ones
  // closed by a zero, then k remainder bits. A quotient of 16 or more is
  // escaped as 16 ones and the 9-bit residual.
  logic [CODE-1:0] code [LANES];
  logic [4:0]      code_length [LANES];
  logic            code_sof;

  always_ff @(posedge clk)
    if (!reset_n)
      code_valid <= 1'b0;
    else if (code_advance)
      code_valid <= residual_valid;

  always_ff @(posedge clk)
    if (code_advance && residual_valid) begin
      code_sof <= residual_sof;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [8:0]      quotient;
        logic [8:0]      remainder;
        logic [4:0]      length;
        logic [CODE-1:0] value;
        quotient  = residual[lane] >> k;
        remainder = residual[lane] & ~(9'h1ff << k);
        if (quotient >= 9'd16) begin
          code[lane]        <= {16'hffff, residual[lane]};
          code_length[lane] <= 5'd25;
        end else begin
          length             = 5'(quotient) + 5'(k) + 5'd1;
          value              = ((CODE'(1) << quotient[3:0]) - CODE'(1)) << (4'(k) + 4'd1) | CODE'(remainder);
          code[lane]        <= value << (5'(CODE) - length);
          code_length[lane] <= length;
        end
      end
    end

  // codes of one word joined, lane 0 first
  logic [STRING-1:0] string_bits;
  logic [LENGTH-1:0] string_length;
  logic              string_sof;

  always_ff @(posedge clk)
    if (!reset_n)
      string_valid <= 1'b0;
    else if (string_advance)
      string_valid <= code_valid;

  always_ff @(posedge clk)
    if (string_advance && code_valid) begin
      logic [STRING-1:0] joined;
      logic [LENGTH-1:0] start;
      joined = '0;
      start  = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        joined = joined | ((STRING'(code[lane]) << (STRING - CODE)) >> start);
        start  = start + LENGTH'(code_length[lane]);
      end
      string_bits   <= joined;
      string_length <= start;
      string_sof    <= code_sof;
    end

  // packer: whole words leave only once a later bit exists, so the last word
  // of a frame is known when its sof closes it
  logic [ACCUM-1:0] accumulator;
  logic [FILL-1:0]  filled;
  logic             frame_open;
  logic             last_pending;
  logic [8:0]       out_level;
  logic [2:0]       out_queued;
  logic [2:0]       last_count;
  logic             closing;
  logic             emit_full;
  logic             emit_last;
  logic             emit_is_last;
  logic             emit;
  logic             split;
  logic [FILL-1:0]  filled_after;
  logic [FILL-1:0]  place;
  logic [ACCUM-1:0] accumulator_after;

  assign closing      = string_valid && string_sof && frame_open;
  assign emit_full    = !last_pending && filled > FILL'(32);
  assign emit_last    = !last_pending && closing && !emit_full;
  assign emit_is_last = last_pending || emit_last;
  // the output buffer holds at most 256 words beyond its head queue, so the
  // top bit of that count is its full flag, one gate shorter on the packer's
  // path than a compare
  assign emit         = (last_pending || emit_full || emit_last) && !out_level[8]
                        && (!emit_is_last || last_count < 3'(LASTS));

  // A frame that closes with 33 to 64 bits waiting sends a full word now. Its
  // remainder, padded to a word, stays at the top as the pending last word,
  // and the next frame's string is taken behind it in the same cycle, so that
  // the close costs the pipeline no cycle.
  logic within_two;

  assign within_two = (FILL + 1)'(filled) <= (FILL + 1)'(64);
  assign split      = closing && emit && !emit_last && filled > FILL'(32) && within_two;

  assign filled_after      = !emit ? filled : emit_last ? '0 : filled - FILL'(32);
  assign accumulator_after = !emit ? accumulator : emit_last ? '0 : accumulator << 32;
  assign place             = split ? FILL'(32) : filled_after;

  // The fit checks start at flops, and the emit decision only selects one. A
  // closing string is taken once the old frame's bits leave or fit a word,
  // and then it always fits.
  logic fits_now;
  logic fits_after_word;

  assign fits_now        = (FILL + 1)'(filled) + (FILL + 1)'(string_length) <= (FILL + 1)'(ACCUM);
  assign fits_after_word = (FILL + 1)'(filled) + (FILL + 1)'(string_length) <= (FILL + 1)'(ACCUM + 32);

  assign take = string_valid && (closing ? emit && within_two : emit ? fits_after_word : fits_now);

  always_ff @(posedge clk)
    if (!reset_n) begin
      accumulator  <= '0;
      filled       <= '0;
      frame_open   <= 1'b0;
      last_pending <= 1'b0;
    end else begin
      accumulator <= accumulator_after
                     | (take ? {string_bits, 32'd0} >> place : '0);
      filled      <= place + (take ? FILL'(string_length) : '0);
      if (take)
        frame_open <= 1'b1;
      else if (emit && emit_last)
        frame_open <= 1'b0;
      if (split)
        last_pending <= 1'b1;
      else if (emit)
        last_pending <= 1'b0;
    end

  // output buffer, with last words marked by sequence number
  logic [8:0]  out_sequence;
  logic        word_valid_next;
  logic        last_valid_next;
  logic [31:0] word;
  logic        word_pop;
  logic [8:0]  word_sequence;
  logic        last_valid;
  logic [8:0]  last_head;
  logic        word_last;
  logic        next_first;

  coder_pairs #(.QUEUE(6)) output_buffer (
    .clk            (clk),
    .rst_n          (reset_n),
    .push           (emit),
    .push_data      (accumulator[ACCUM-1 -: 32]),
    .stored         (out_level),
    .occupancy      (out_queued),
    .out_valid_next (word_valid_next),
    .out_data       (word),
    .pop            (word_pop)
  );

  coder_tags #(.WIDTH(9), .DEPTH(LASTS)) output_lasts (
    .clk        (clk),
    .rst_n      (reset_n),
    .push       (emit && emit_is_last),
    .push_data  (out_sequence),
    .pop        (word_pop && word_last),
    .valid      (last_valid),
    .valid_next (last_valid_next),
    .head       (last_head),
    .count      (last_count)
  );

  assign word_last = last_valid && last_head == word_sequence;

  always_ff @(posedge clk)
    if (!reset_n) begin
      out_sequence  <= '0;
      word_sequence <= '0;
    end else begin
      if (emit)
        out_sequence <= out_sequence + 9'd1;
      if (word_pop)
        word_sequence <= word_sequence + 9'd1;
    end

  // A frame's words wait in the output buffer until its last word is
  // written, so a chain that pauses between frames leaves no part of its open
  // frame in the dmux. An open frame of which the buffer holds 256 words
  // leaves at once, since the dmux keeps only a frame's first 256 words.
  // pop_ready, a flop, is the next state of (head queue not empty) &&
  // (last_valid || release_open), so that m_ready meets one gate on its way
  // to the head queue.
  logic release_open;
  logic release_open_next;
  logic pop_ready;

  always_comb
    if (!last_valid && 10'(out_level) + 10'(out_queued) >= 10'd256)
      release_open_next = 1'b1;
    else if (word_pop && word_last)
      release_open_next = 1'b0;
    else
      release_open_next = release_open;

  always_ff @(posedge clk)
    if (!reset_n) begin
      release_open <= 1'b0;
      pop_ready    <= 1'b0;
    end else begin
      release_open <= release_open_next;
      pop_ready    <= word_valid_next && (last_valid_next || release_open_next);
    end

  // output register: m_ready only selects between holding and loading it
  assign word_pop = pop_ready && (!m_valid || m_ready);

  always_ff @(posedge clk) begin
    m_valid <= rst_n && reset_n && (word_pop || (m_valid && !m_ready));
    if (word_pop)
      m_data <= word;
    if (!reset_n) begin
      m_first    <= 1'b0;
      m_last     <= 1'b0;
      next_first <= 1'b1;
    end else if (word_pop) begin
      m_first    <= next_first;
      m_last     <= word_last;
      next_first <= word_last;
    end
  end

endmodule
