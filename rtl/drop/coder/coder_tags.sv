// The netlist drop's tag queue: the same queue as the first version's, whose
// head is kept in a register. Both next heads, the entry at the read index
// and the one after it (or the word pushed to that place), are chosen from
// registers, and pop only selects between them, so that a head compare
// starts at a flop and not behind the 16-way read multiplexer.
module coder_tags #(
  parameter int WIDTH = 9,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   valid,
  output logic                   valid_next,
  output logic [WIDTH-1:0]       head,
  output logic [$clog2(DEPTH):0] count
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [AW-1:0]    write_index;
  logic [AW-1:0]    read_index;
  logic [AW-1:0]    after_index;
  logic [WIDTH-1:0] head_stay;
  logic [WIDTH-1:0] head_after;

  assign after_index = read_index + 1'b1;
  assign head_stay   = push && write_index == read_index ? push_data : entry[read_index];
  assign head_after  = push && write_index == after_index ? push_data : entry[after_index];

  always_ff @(posedge clk)
    if (push)
      entry[write_index] <= push_data;

  always_ff @(posedge clk)
    if (pop && valid)
      head <= head_after;
    else
      head <= head_stay;

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push)
        write_index <= write_index + 1'b1;
      if (pop && valid)
        read_index <= read_index + 1'b1;
      count <= count + (AW + 1)'(push) - (AW + 1)'(pop && valid);
    end

  assign valid      = count != 0;
  assign valid_next = push || count > (AW + 1)'(pop && valid);

endmodule
