module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // Read data is free in every cycle, which covers any contents.
  (* anyseq *) logic [63:0] data;

  assign rd_out = data;

endmodule
