// first-word-fall-through queue in one single-port memory with a short flop
// queue at its head. A word that finds the memory empty bypasses it. A write
// takes the port ahead of a read, so the pusher must leave read cycles free.
// pop may be high only while out_valid is.
module coder_buffer #(
  parameter int WIDTH = 32,
  parameter int QUEUE = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [8:0]       stored,
  output logic             read_wanted,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             pop
);

  localparam int QW = $clog2(QUEUE + 1);

  logic [WIDTH-1:0] queue [QUEUE];
  logic [QW-1:0]    queued;
  logic [7:0]       write_address;
  logic [7:0]       read_address;
  logic             reading;
  // narrow words leave the upper memory bits unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // port arbitration, and the head queue's arrivals and departures
  logic       arrive;
  logic       leave;
  logic       bypass;
  logic       write;
  logic       read;

  assign read_wanted = stored != 0 && queued + QW'(reading) < QW'(QUEUE);
  assign bypass      = push && stored == 0 && !reading && queued < QW'(QUEUE);
  assign write       = push && !bypass;
  assign read        = read_wanted && !write;

  fakeram7_256x32 memory (
    .clk     (clk),
    .ce_in   (write || read),
    .we_in   (write),
    .addr_in (read ? read_address : write_address),
    .wd_in   (32'(push_data)),
    .rd_out  (read_word)
  );

  // head queue
  logic [WIDTH-1:0] arrival;
  logic [QW-1:0]    slot;

  assign arrive  = reading || bypass;
  assign arrival = reading ? read_word[WIDTH-1:0] : push_data;
  assign leave   = pop;
  assign slot    = queued - QW'(leave);

  always_ff @(posedge clk)
    for (int i = 0; i < QUEUE; i++)
      if (arrive && slot == QW'(i))
        queue[i] <= arrival;
      else if (leave && i < QUEUE - 1)
        queue[i] <= queue[(i + 1) % QUEUE];

  always_ff @(posedge clk)
    if (!rst_n) begin
      queued        <= '0;
      stored        <= '0;
      write_address <= '0;
      read_address  <= '0;
      reading       <= 1'b0;
    end else begin
      reading <= read;
      queued  <= queued + QW'(arrive) - QW'(leave);
      stored  <= stored + 9'(write) - 9'(read);
      if (write)
        write_address <= write_address + 8'd1;
      if (read)
        read_address <= read_address + 8'd1;
    end

  assign out_valid = queued != 0;
  assign out_data  = queue[0];

endmodule
