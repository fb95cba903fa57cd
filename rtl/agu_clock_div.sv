// Divide-by-two cfg_clk with a test-mode bypass to core_clk.
module agu_clock_div (
  input  logic core_clk,
  input  logic scan_mode,     // static; high selects core_clk
  input  logic core_rst_n,    // core_rst_n through a core_clk synchronizer
  input  logic cfg_rst_n,     // cfg_rst_n through a core_clk synchronizer
  output logic cfg_clk,
  output logic cfg_phase,     // cfg_clk is high, so the next core edge is a falling one
  output logic cfg_release    // low holds the cfg domain in reset after a joint reset
);

  localparam int HOLD_DELAY = 8;   // core cycles of joint reset before the divider stops

  logic                  both_in_reset;
  logic [HOLD_DELAY-1:0] joint_q;
  logic                  divide_hold;
  logic                  divide_q;
  logic [1:0]            stretch_q;
  logic                  selected_clk;

  // JOINT RESET
  assign both_in_reset = !core_rst_n && !cfg_rst_n;

  // HOLD DELAY
  // cfg_clk runs on for HOLD_DELAY cycles of a joint reset, so that the cfg domain's own
  // synchronizer asserts its reset and the readies and irq fall before the clock stops.
  // The delay is a shift register rather than a count, because each stage of a shift
  // register fed a constant becomes known in four-state simulation.
  always_ff @(posedge core_clk) begin
    joint_q <= {joint_q[HOLD_DELAY-2:0], both_in_reset};
  end

  assign divide_hold = both_in_reset && &joint_q;

  // DIVIDER
  // The divider stops low until either reset is seen released. One that kept toggling
  // through a reset held from power-on would stay unknown in four-state simulation, and
  // so would every register on cfg_clk.
  always_ff @(posedge core_clk) begin
    if (divide_hold)
      divide_q <= 1'b0;
    else
      divide_q <= !divide_q;
  end

  assign cfg_phase = divide_q;

  // RELEASE STRETCH
  // The cfg domain's synchronizer gets no clock while the divider stops, and passes only
  // ones when both pins rise together. The count keeps the cfg domain in reset for the
  // first three cfg_clk edges after the divider starts again, and moves only at core_clk
  // edges where cfg_clk does not rise.
  always_ff @(posedge core_clk) begin
    if (divide_hold)
      stretch_q <= 2'd0;
    else if (divide_q && !cfg_release)
      stretch_q <= stretch_q + 2'd1;
  end

  assign cfg_release = stretch_q == 2'd3;

  // TEST MUX
  assign selected_clk = scan_mode ? core_clk : divide_q;

  // CLOCK ROOT
  // A kit cell, so that the generated clock has a fixed pin to start from.
  BUFx4_ASAP7_75t_R u_cfg_clk_buf (
    .A (selected_clk),
    .Y (cfg_clk)
  );

endmodule
