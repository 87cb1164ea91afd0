// The head register drives the outputs straight from flops, and only it and
// the read side of the body see pop, which keeps the load on a ready port small.
module tile_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  localparam int LEVEL_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  run,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic [LEVEL_BITS-1:0] level
);

  localparam int BODY = DEPTH - 1;
  localparam int POINTER_BITS = BODY > 1 ? $clog2(BODY) : 1;

  logic [WIDTH-1:0]        body [BODY];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [LEVEL_BITS-1:0]   body_level;

  wire body_empty = body_level == '0;
  wire refill     = !head_valid || pop;
  wire from_body  = refill && !body_empty;
  wire to_body    = push && !(refill && body_empty);

  function automatic logic [POINTER_BITS-1:0] step(logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(BODY - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!run) begin
      head_valid    <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      body_level    <= '0;
    end else begin
      if (refill)
        head_valid <= !body_empty || push;
      if (to_body)
        write_pointer <= step(write_pointer);
      if (from_body)
        read_pointer <= step(read_pointer);
      body_level <= body_level + LEVEL_BITS'(to_body) - LEVEL_BITS'(from_body);
    end

    if (refill)
      head_data <= body_empty ? push_data : body[read_pointer];
    if (to_body)
      body[write_pointer] <= push_data;
  end

  assign level = LEVEL_BITS'(head_valid) + body_level;

endmodule
