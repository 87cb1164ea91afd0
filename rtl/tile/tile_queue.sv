// entries stay packed towards entry 0, which drives the outputs straight from flops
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

  logic [DEPTH-1:0] valid;
  logic [WIDTH-1:0] data [DEPTH];
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] slot;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      kept[i] = pop ? (i + 1 < DEPTH && valid[(i + 1) % DEPTH]) : valid[i];
      slot[i] = push && !kept[i] && (i == 0 || kept[(i + DEPTH - 1) % DEPTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (!run)
      valid <= '0;
    else
      valid <= kept | slot;

    for (int i = 0; i < DEPTH; i++)
      if (slot[i])
        data[i] <= push_data;
      else if (pop && i + 1 < DEPTH)
        data[i] <= data[(i + 1) % DEPTH];
  end

  assign head_valid = valid[0];
  assign head_data  = data[0];
  assign level      = LEVEL_BITS'($countones(valid));

endmodule
