// Reset synchronizer that asserts at once and releases after two clock edges.
module agu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,      // asynchronous, active low
  output logic rst_out_n      // asserted asynchronously, released synchronously to clk
);

  logic first_q;
  logic second_q;

  // The output must fall as the pin falls, so that a reset of two cycles reaches the
  // ports before the pin rises again. The release still passes both stages.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  assign rst_out_n = second_q;

endmodule
