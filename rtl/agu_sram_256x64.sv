// Single-port SRAM of 256 words by 64 bits, one landing bank.
module agu_sram_256x64 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata
);

  logic sram_clk;

  // CLOCK GATE
  agu_clock_gate u_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (sram_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (sram_clk),
    .ce_in   (ce)
  );

  // CHECKS
  // The macro ignores an edge without ce, so a gate left open would not show
  // at the ports. Its clock may rise only at an access or in shift.
  clock_on_access: assert property (@(posedge sram_clk) (ce | scan_en) !== 1'b0);

endmodule
