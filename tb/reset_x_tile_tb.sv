`timescale 1ns/1ps

module reset_x_tile_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RESET_SETTLE = 2;                // the reset is synchronous: one edge, one spare
  localparam int RUN_CYCLES   = 20;
  localparam int CORE_EXIT    = 6;                // the group's exit bound after release
  localparam int CONTROLS     = 6;

  // CLOCK
  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  // IDLE INPUTS
  logic [7:0]   xin_valid     = '0;
  logic [63:0]  xin_tag       = '0;
  logic [511:0] xin_data      = '0;
  logic         cfg_req_valid = 1'b0;
  logic         cfg_req_write = 1'b0;
  logic [9:0]   cfg_req_addr  = '0;
  logic [31:0]  cfg_req_wdata = '0;
  logic         scan_en       = 1'b0;
  logic [5:0]   scan_in       = '0;
  logic         rd_req_valid  = 1'b0;
  logic [9:0]   rd_req_addr   = '0;
  logic         rd_rsp_ready  = 1'b1;

  // OUTPUTS
  logic         cfg_rsp_valid;
  logic [31:0]  cfg_rsp_rdata;
  logic         cfg_rsp_err;
  logic         stat_done;
  logic         stat_err;
  logic [5:0]   scan_out;
  logic         rd_req_ready;
  logic         rd_rsp_valid;
  logic [127:0] rd_rsp_data;

  agu_tile dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .xin_valid     (xin_valid),
    .xin_tag       (xin_tag),
    .xin_data      (xin_data),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .cfg_rsp_err   (cfg_rsp_err),
    .stat_done     (stat_done),
    .stat_err      (stat_err),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_addr   (rd_req_addr),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_ready  (rd_rsp_ready),
    .rd_rsp_data   (rd_rsp_data)
  );

  // CONTROL OUTPUTS
  // Values are 0, 1, or "-" where the specification states none. The value
  // after reset is checked from the exit bound on. The data outputs
  // (cfg_rsp_rdata, rd_rsp_data, scan_out) are left out, since only the valid
  // beside them gives them meaning.
  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];
  string               in_reset     [CONTROLS];
  string               after_reset  [CONTROLS];

  assign control = {rd_rsp_valid, rd_req_ready, stat_err, stat_done, cfg_rsp_err, cfg_rsp_valid};

  task automatic describe(input int index, input string name, input string reset_value, input string idle_value);
    control_name[index] = name;
    in_reset[index]     = reset_value;
    after_reset[index]  = idle_value;
  endtask

  initial begin
    describe(0, "cfg_rsp_valid", "0", "0");
    describe(1, "cfg_rsp_err", "-", "-");
    describe(2, "stat_done", "-", "1");
    describe(3, "stat_err", "0", "0");
    describe(4, "rd_req_ready", "0", "1");
    describe(5, "rd_rsp_valid", "0", "0");
  end

  // CHECKS
  logic [CONTROLS-1:0] unknown_mask = '0;
  int                  failures     = 0;

  task automatic check_controls(input logic in_reset_phase, input int cycle);
    string phase;
    string expected;

    phase = in_reset_phase ? "in reset" : "after reset";
    for (int i = 0; i < CONTROLS; i++) begin
      expected = in_reset_phase ? in_reset[i] : (cycle >= CORE_EXIT) ? after_reset[i] : "-";
      if ($isunknown(control[i])) begin
        if (!unknown_mask[i])
          $error("reset x: %s is %b %s, cycle %0d", control_name[i], control[i], phase, cycle);
        unknown_mask[i] = 1'b1;
        failures++;
      end else if (expected != "-" && expected != $sformatf("%0d", control[i])) begin
        $error("reset x: %s is %b %s, cycle %0d, expected %s", control_name[i], control[i], phase, cycle,
               expected);
        failures++;
      end
    end
  endtask

  // SEQUENCE
  // The reset is low for edges 1 to RESET_CYCLES. Inputs change a quarter
  // period after a rising edge and outputs are sampled a quarter period before
  // the next one, so cycle k is the state after edge k.
  initial begin
    int known;

    // Every output comes from a register, so each must be unknown before the
    // first edge. A known one means the registers did not start from X.
    #0.25;
    for (int i = 0; i < CONTROLS; i++) begin
      if (!$isunknown(control[i])) begin
        $error("reset x: %s is %b before the first edge", control_name[i], control[i]);
        failures++;
      end
    end

    for (int cycle = 1; cycle <= RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(posedge core_clk);
      #0.25;
      core_rst_n = (cycle >= RESET_CYCLES);
      #0.5;
      if (cycle > RESET_SETTLE && cycle <= RESET_CYCLES)
        check_controls(1'b1, cycle);
      else if (cycle > RESET_CYCLES)
        check_controls(1'b0, cycle - RESET_CYCLES);
    end

    known = CONTROLS - $countones(unknown_mask);
    $display("reset x: %0d control outputs known after reset, %0d unknown%s", known, $countones(unknown_mask),
             (failures > 0) ? $sformatf(", %0d failed checks", failures) : "");
    $finish;
  end

  // WATCHDOG
  initial begin
    #200;
    $fatal(1, "reset x: watchdog expired");
  end

endmodule
