// Simulation model of the kit's ICGx1_ASAP7_75t_R clock gate, for the testbenches.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_q;

  // The latch holds through the high phase, so the gate passes or blocks a
  // whole pulse.
  always_latch begin
    if (!CLK) open_q = ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule
