// Two-stage synchronizer that samples a raw reset as data.
module agu_reset_sample (
  input  logic clk,
  input  logic rst_in_n,      // asynchronous, active low
  output logic rst_out_n      // synchronous to clk, active low
);

  logic first_q;
  logic second_q;

  // Both edges of the reset pass the two stages, so assertion also waits for the clock.
  always_ff @(posedge clk) begin
    first_q <= rst_in_n;
    second_q <= first_q;
  end

  assign rst_out_n = second_q;

endmodule
