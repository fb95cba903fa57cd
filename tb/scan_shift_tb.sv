`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;            // ns, the shift clock of 100 MHz

  // DUT
  logic              core_clk  = 1'b0;
  logic              scan_en   = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // CLOCK
  always #(PERIOD / 2.0) core_clk = ~core_clk;

  // PATTERN
  // Each chain has its own xorshift generator, so the pattern is the same in
  // every simulator.
  logic [CHAINS-1:0] sent [SHIFT_CYCLES];
  logic [31:0]       state [CHAINS];
  int                checked [CHAINS];
  int                wrong [CHAINS];
  int                first_wrong [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes and scan_out is sampled a quarter period before each rising
  // edge. A bit driven before edge n leaves its chain before edge n + LATENCY,
  // inverted when the chain has an odd number of inversions.
  initial begin
    logic expected;
    int   failing;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    #(PERIOD / 4.0);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LATENCY[chain]) begin
          expected = sent[cycle - LATENCY[chain]][chain] ^ INVERSIONS[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = cycle;
            end
            wrong[chain]++;
          end
        end
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][16];
      end
      sent[cycle] = scan_in;
      #(PERIOD);
    end

    // REPORT
    failing = 0;
    $display("chain  length  inversions  polarity  checked  wrong  first wrong  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %10d  %s  %7d  %5d  %11d  %s", chain, LENGTH[chain], INVERSIONS[chain],
               INVERSIONS[chain][0] ? "inverted" : "true    ", checked[chain], wrong[chain],
               first_wrong[chain], wrong[chain] == 0 && checked[chain] > 0 ? "pass" : "FAIL");
      if (wrong[chain] != 0 || checked[chain] == 0) begin
        failing++;
      end
    end
    $display("scan shift: %0d chains, %0d flops, %0d failing", CHAINS, FLOPS, failing);
    if (failing != 0) begin
      $fatal(1, "scan shift: %0d of %0d chains failing", failing, CHAINS);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * (SHIFT_CYCLES + 10));
    $fatal(1, "scan shift: watchdog expired");
  end

endmodule
