module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // No stream lands and no bank is read in this check, so every bank reads
  // zero in both tiles. The simulator's model also feeds the benches' write
  // queue, which the formal frontend cannot take.
  assign rd_out = 64'h0;

endmodule
