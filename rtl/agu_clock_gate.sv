// Clock gate: the kit's integrated clock gate, opened by scan_en in shift.
module agu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The cell is instantiated so that synthesis keeps it as written and the
  // flow sees a latch-based gate with a test pin.
  ICGx1_ASAP7_75t_R u_cell (
    .ENA  (enable),
    .SE   (scan_en),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
