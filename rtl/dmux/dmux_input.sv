module dmux_input #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic        s_valid,
  output logic        s_ready,
  input  logic [31:0] s_data,
  input  logic        s_first,
  input  logic        s_last,
  input  logic        s_flush,

  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        head_end,
  output logic        flushing,
  output logic        committed
);

  localparam int AW = $clog2(DEPTH);

  // boundary registers
  logic        valid_q;
  logic        ready_seen_q;
  logic [31:0] data_q;
  logic        first_q;
  logic        last_q;
  logic        flush_q;

  always_ff @(posedge clk) begin
    data_q  <= s_data;
    first_q <= s_first;
    last_q  <= s_last;
    if (!rst_n) begin
      valid_q      <= 1'b0;
      ready_seen_q <= 1'b0;
      flush_q      <= 1'b0;
    end else begin
      valid_q      <= s_valid;
      ready_seen_q <= s_ready;
      flush_q      <= s_flush;
    end
  end

  // a frame opens on a first word and ends on its last word or its 256th, and words
  // outside a frame are dropped, so the rest of a cut frame is lost
  logic [7:0] frame_count;
  logic       in_frame;
  logic       push, frame_end;

  assign push      = valid_q && ready_seen_q && !flush_q && (in_frame || first_q);
  assign frame_end = last_q || frame_count == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n || flush_q) begin
      frame_count <= '0;
      in_frame    <= 1'b0;
    end else if (push) begin
      frame_count <= frame_end ? '0 : frame_count + 1'b1;
      in_frame    <= !frame_end;
    end
  end

  // staging fifo
  logic [32:0] word [DEPTH];
  logic [AW:0] write_ptr, read_ptr, end_ptr;
  logic [AW:0] ends;

  logic [AW:0] level;
  logic [AW:0] ends_next;
  logic [AW:0] read_next;
  assign level     = write_ptr - read_ptr;
  assign read_next = read_ptr + (AW + 1)'(pop);
  assign ends_next = ends + (AW + 1)'(push && frame_end) - (AW + 1)'(pop && head_end);

  // ready for the edge after next, assuming no pop and a word at every edge until then
  logic [AW+1:0] demand;
  assign demand = (AW + 2)'(level) + (AW + 2)'(push) + (AW + 2)'(s_ready) + (AW + 2)'(1);

  always_ff @(posedge clk) begin
    if (push)
      word[write_ptr[AW-1:0]] <= {frame_end, data_q};
  end

  // s_ready also falls on the unregistered reset, so that it is low at the first edge of the internal one
  always_ff @(posedge clk)
    if (!rst_n || !port_rst_n)
      s_ready <= 1'b0;
    else
      s_ready <= !flush_q && demand <= (AW + 2)'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      end_ptr   <= '0;
      ends      <= '0;
    end else begin
      read_ptr <= read_next;
      ends     <= ends_next;

      // a flush keeps every word up to the last frame end, so complete frames survive it,
      // and never meets a pop, which keeps the pop off this path
      if (flush_q) begin
        write_ptr <= (ends == '0) ? read_ptr : end_ptr;
      end else if (push) begin
        write_ptr <= write_ptr + 1'b1;
        if (frame_end)
          end_ptr <= write_ptr + 1'b1;
      end
    end
  end

  assign head_valid = write_ptr != read_ptr;

  always_ff @(posedge clk)
    assert (!(rst_n && flush_q && pop)) else $error("dmux_input %m: pop during a flush");
  assign {head_end, head_data} = word[read_ptr[AW-1:0]];
  assign flushing  = flush_q;
  assign committed = ends != '0;

endmodule
