// read-first: a read in a write cycle returns the old row; rd_out holds while ce_in is low
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:127];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

  // an unknown control input in an enabled cycle corrupts the macro; the
  // assertion has no action block, which Yosys's Verilog front end cannot read
  always @(posedge clk)
    assert (!(ce_in === 1'bx || (ce_in && (^we_in === 1'bx || ^addr_in === 1'bx))));

endmodule
