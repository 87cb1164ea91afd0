// first-word-fall-through queue in one single-port memory with a short flop
// queue at its head. A word that finds the memory empty bypasses it.
// Without STAGED a write takes the port ahead of a read, so the pusher must
// leave read cycles free. With STAGED a pushed word that does not bypass
// waits in a stage register and is written from there, so the memory's
// address, enable and write data come from registers. The staged word takes
// the port ahead of a read, except in the cycle after a write, which goes to
// a wanted read: neither side then waits more than a cycle. The pusher holds
// off while push_hold is high. stored counts the staged word. pop may be
// high only while out_valid is. With RING the head queue is a ring with head
// and tail indices, so that pop moves only an index and never the queued
// words; out_data then passes a multiplexer.
module coder_buffer #(
  parameter int WIDTH  = 32,
  parameter bit STAGED = 1'b0,
  parameter bit RING   = 1'b0,
  parameter int QUEUE  = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [8:0]       stored,
  output logic             read_wanted,
  output logic             push_hold,
  output logic [$clog2(QUEUE + 1)-1:0] occupancy,
  output logic             out_valid,
  output logic             out_valid_next,
  output logic [WIDTH-1:0] out_data,
  input  logic             pop
);

  localparam int QW = $clog2(QUEUE + 1);

  logic [WIDTH-1:0] queue [QUEUE];
  logic [QW-1:0]    queued;
  logic [7:0]       write_address;
  logic [7:0]       read_address;
  logic             reading;
  logic             staged;
  logic [WIDTH-1:0] stage_data;
  // narrow words leave the upper memory bits unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // port arbitration, and the head queue's arrivals and departures
  logic       arrive;
  logic       leave;
  logic       bypass;
  logic       enter;
  logic       wrote;
  logic       read_turn;
  logic       write;
  logic       read;

  assign occupancy   = queued + QW'(reading);
  // With STAGED, read_wanted comes from a flop that holds its next state, so
  // that push_hold, which the packer's emit decision waits for, is one gate
  // from flops.
  logic read_wanted_now;
  logic read_wanted_next;
  logic read_wanted_q;

  assign read_wanted_now  = stored > 9'(staged) && occupancy < QW'(QUEUE);
  assign read_wanted_next = stored + 9'(enter) - 9'(read) > 9'(STAGED && (enter || (staged && !write)))
                            && queued + QW'(arrive) - QW'(leave) + QW'(read) < QW'(QUEUE);
  assign read_wanted      = STAGED ? read_wanted_q : read_wanted_now;
  assign bypass      = push && stored == 0 && !reading && queued < QW'(QUEUE);
  assign enter       = push && !bypass;
  assign read_turn   = STAGED && wrote && read_wanted;
  assign push_hold   = staged && read_turn;
  assign write       = STAGED ? staged && !read_turn : enter;
  assign read        = read_wanted && !write;

  logic [31:0] write_word;

  assign write_word = 32'(STAGED ? stage_data : push_data);

  fakeram7_256x32 memory (
    .clk     (clk),
    .ce_in   (write || read),
    .we_in   (write),
    .addr_in (read ? read_address : write_address),
    .wd_in   (write_word),
    .rd_out  (read_word)
  );

  always_ff @(posedge clk)
    if (STAGED && enter)
      stage_data <= push_data;

  // head queue
  logic [WIDTH-1:0] arrival;
  logic [QW-1:0]    slot;

  assign arrive  = reading || bypass;
  assign arrival = reading ? read_word[WIDTH-1:0] : push_data;
  assign leave   = pop;
  assign slot    = queued - QW'(leave);

  localparam int QI = $clog2(QUEUE);

  logic [QI-1:0] head;
  logic [QI-1:0] tail;

  function automatic logic [QI-1:0] next_index(logic [QI-1:0] index);
    return index == QI'(QUEUE - 1) ? '0 : index + QI'(1);
  endfunction

  if (RING) begin : g_ring
    always_ff @(posedge clk)
      if (arrive)
        queue[tail] <= arrival;

    always_ff @(posedge clk)
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
      end else begin
        if (arrive)
          tail <= next_index(tail);
        if (leave)
          head <= next_index(head);
      end

    assign out_data = queue[head];
  end else begin : g_shift
    always_ff @(posedge clk)
      for (int i = 0; i < QUEUE; i++)
        if (arrive && slot == QW'(i))
          queue[i] <= arrival;
        else if (leave && i < QUEUE - 1)
          queue[i] <= queue[(i + 1) % QUEUE];

    assign head     = '0;
    assign tail     = '0;
    assign out_data = queue[0];
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      queued        <= '0;
      stored        <= '0;
      write_address <= '0;
      read_address  <= '0;
      reading       <= 1'b0;
      staged        <= 1'b0;
      wrote         <= 1'b0;
      read_wanted_q <= 1'b0;
    end else begin
      reading <= read;
      queued  <= queued + QW'(arrive) - QW'(leave);
      stored  <= stored + 9'(enter) - 9'(read);
      staged  <= STAGED && (enter || (staged && !write));
      wrote   <= write;
      read_wanted_q <= read_wanted_next;
      if (write)
        write_address <= write_address + 8'd1;
      if (read)
        read_address <= read_address + 8'd1;
    end

  assign out_valid      = queued != 0;
  assign out_valid_next = queued + QW'(arrive) != QW'(leave);

endmodule
