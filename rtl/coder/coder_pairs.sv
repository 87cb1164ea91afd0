// First-word-fall-through queue of 32-bit words whose single-port memory
// holds two words a row. A row is written once two words wait in the stage
// and read into the head queue whole, so a stream of one word a cycle in and
// out needs one port cycle a word. A word that finds nothing queued behind the
// head queue bypasses the memory. pop may be high only while the head queue
// holds a word. The head queue is a ring, so that pop moves only an index.
module coder_pairs #(
  parameter int QUEUE = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         push,
  input  logic [31:0]                  push_data,
  output logic [8:0]                   stored,
  output logic [$clog2(QUEUE + 1)-1:0] occupancy,
  output logic                         out_valid_next,
  output logic [31:0]                  out_data,
  input  logic                         pop
);

  localparam int QW = $clog2(QUEUE + 1);
  localparam int QI = $clog2(QUEUE);

  logic [31:0] queue [QUEUE];
  logic [QW-1:0] queued;
  logic          reading;
  logic [7:0]    rows;
  logic [6:0]    write_address;
  logic [6:0]    read_address;
  logic          forming;
  logic [31:0]   forming_data;
  logic          paired;
  logic [63:0]   pair_data;
  logic [63:0]   read_row;

  // storage order behind the head queue: the row being read, the memory, the
  // pair and the forming word
  logic behind_empty;
  logic read_wanted;
  logic pair_move;
  logic forming_move;
  logic bypass;
  logic enter;
  logic write;
  logic read;

  assign occupancy    = queued + QW'({reading, 1'b0});
  assign behind_empty = rows == 0 && !reading;
  assign read_wanted  = rows != 0 && occupancy <= QW'(QUEUE - 2);
  assign pair_move    = paired && behind_empty && queued <= QW'(QUEUE - 2);
  assign forming_move = forming && !paired && behind_empty && queued < QW'(QUEUE);
  assign bypass       = push && !forming && !paired && behind_empty && queued < QW'(QUEUE);
  assign enter        = push && !bypass;

  // With a word forming beside the pair, the pair must leave now to make room
  // for the next push, so its write goes ahead of a read. Such writes come at
  // most every other cycle, which leaves the reads the cycles between.
  assign write = paired && !pair_move && (forming || !read_wanted);
  assign read  = read_wanted && !write;

  fakeram7_128x64 memory (
    .clk     (clk),
    .ce_in   (write || read),
    .we_in   (write),
    .addr_in (read ? read_address : write_address),
    .wd_in   (pair_data),
    .rd_out  (read_row)
  );

  // stage
  always_ff @(posedge clk)
    if (enter) begin
      if (forming && !forming_move)
        pair_data <= {push_data, forming_data};
      else
        forming_data <= push_data;
    end

  // head queue
  logic          arrive;
  logic          arrive_pair;
  logic [31:0]   arrival;
  logic [31:0]   arrival_second;
  logic          leave;

  assign arrive         = reading || pair_move || forming_move || bypass;
  assign arrive_pair    = reading || pair_move;
  assign arrival        = reading ? read_row[31:0] : pair_move ? pair_data[31:0]
                          : forming_move ? forming_data : push_data;
  assign arrival_second = reading ? read_row[63:32] : pair_data[63:32];
  assign leave          = pop;

  logic [QI-1:0] head;
  logic [QI-1:0] tail;
  logic [QI-1:0] tail_next;

  assign tail_next = tail == QI'(QUEUE - 1) ? '0 : tail + QI'(1);

  always_ff @(posedge clk) begin
    if (arrive)
      queue[tail] <= arrival;
    if (arrive_pair)
      queue[tail_next] <= arrival_second;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (arrive_pair)
        tail <= tail_next == QI'(QUEUE - 1) ? '0 : tail_next + QI'(1);
      else if (arrive)
        tail <= tail_next;
      if (leave)
        head <= head == QI'(QUEUE - 1) ? '0 : head + QI'(1);
    end

  assign out_data = queue[head];

  always_ff @(posedge clk)
    if (!rst_n) begin
      queued        <= '0;
      reading       <= 1'b0;
      rows          <= '0;
      write_address <= '0;
      read_address  <= '0;
      forming       <= 1'b0;
      paired        <= 1'b0;
      stored        <= '0;
    end else begin
      queued  <= queued + QW'(arrive) + QW'(arrive_pair) - QW'(leave);
      reading <= read;
      rows    <= rows + 8'(write) - 8'(read);
      if (write)
        write_address <= write_address + 7'd1;
      if (read)
        read_address <= read_address + 7'd1;
      if (enter && forming && !forming_move) begin
        forming <= 1'b0;
        paired  <= 1'b1;
      end else begin
        forming <= enter || (forming && !forming_move);
        paired  <= paired && !write && !pair_move;
      end
      stored <= stored + 9'(enter) - 9'({read || pair_move, 1'b0}) - 9'(forming_move);
    end

  assign out_valid_next = queued + QW'(arrive) + QW'(arrive_pair) != QW'(leave);

endmodule
