`timescale 1ns/1ps

module reset_x_group_tb;

  localparam int RESET_CYCLES = 12;               // the specification's shortest power-on reset
  localparam int RESET_SETTLE = 8;                // core outputs at their reset values from this cycle
  localparam int CLOCK_HELD   = 11;               // cfg_clk_out held low from this cycle
  localparam int RUN_CYCLES   = 24;
  localparam int CORE_EXIT    = 6;                // in core_clk cycles after release
  localparam int CFG_START    = 3;                // first rising edge of cfg_clk_out after release
  localparam int CFG_EXIT     = 9;                // the fourth, where the cfg domain leaves reset
  localparam int CONTROLS     = 28;

  // CLOCK
  logic core_clk   = 1'b0;
  logic core_rst_n;
  logic cfg_rst_n;

  always #0.5 core_clk = ~core_clk;

  // IDLE INPUTS
  logic [7:0]   xin_valid    = '0;
  logic [63:0]  xin_tag      = '0;
  logic [511:0] xin_data     = '0;
  logic         scan_en      = 1'b0;
  logic         scan_mode    = 1'b0;
  logic [51:0]  scan_in      = '0;
  logic         axi_awvalid  = 1'b0;
  logic [15:0]  axi_awaddr   = '0;
  logic         axi_wvalid   = 1'b0;
  logic [31:0]  axi_wdata    = '0;
  logic [3:0]   axi_wstrb    = '0;
  logic         axi_bready   = 1'b1;
  logic         axi_arvalid  = 1'b0;
  logic [15:0]  axi_araddr   = '0;
  logic         axi_rready   = 1'b1;
  logic [7:0]   rd_req_valid = '0;
  logic [9:0]   rd_req_addr  = '0;
  logic [7:0]   rd_rsp_ready = '1;

  // OUTPUTS
  logic         sync_req;
  logic [51:0]  scan_out;
  logic         cfg_clk_out;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         irq;
  logic [7:0]   rd_req_ready;
  logic [7:0]   rd_rsp_valid;
  logic [127:0] rd_rsp_data [8];

  agu_group dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .xin_valid     (xin_valid),
    .xin_tag       (xin_tag),
    .xin_data      (xin_data),
    .sync_req      (sync_req),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cfg_clk_out   (cfg_clk_out),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .irq           (irq),
    .rd0_req_valid (rd_req_valid[0]),
    .rd0_req_ready (rd_req_ready[0]),
    .rd0_req_addr  (rd_req_addr),
    .rd0_rsp_valid (rd_rsp_valid[0]),
    .rd0_rsp_ready (rd_rsp_ready[0]),
    .rd0_rsp_data  (rd_rsp_data[0]),
    .rd1_req_valid (rd_req_valid[1]),
    .rd1_req_ready (rd_req_ready[1]),
    .rd1_req_addr  (rd_req_addr),
    .rd1_rsp_valid (rd_rsp_valid[1]),
    .rd1_rsp_ready (rd_rsp_ready[1]),
    .rd1_rsp_data  (rd_rsp_data[1]),
    .rd2_req_valid (rd_req_valid[2]),
    .rd2_req_ready (rd_req_ready[2]),
    .rd2_req_addr  (rd_req_addr),
    .rd2_rsp_valid (rd_rsp_valid[2]),
    .rd2_rsp_ready (rd_rsp_ready[2]),
    .rd2_rsp_data  (rd_rsp_data[2]),
    .rd3_req_valid (rd_req_valid[3]),
    .rd3_req_ready (rd_req_ready[3]),
    .rd3_req_addr  (rd_req_addr),
    .rd3_rsp_valid (rd_rsp_valid[3]),
    .rd3_rsp_ready (rd_rsp_ready[3]),
    .rd3_rsp_data  (rd_rsp_data[3]),
    .rd4_req_valid (rd_req_valid[4]),
    .rd4_req_ready (rd_req_ready[4]),
    .rd4_req_addr  (rd_req_addr),
    .rd4_rsp_valid (rd_rsp_valid[4]),
    .rd4_rsp_ready (rd_rsp_ready[4]),
    .rd4_rsp_data  (rd_rsp_data[4]),
    .rd5_req_valid (rd_req_valid[5]),
    .rd5_req_ready (rd_req_ready[5]),
    .rd5_req_addr  (rd_req_addr),
    .rd5_rsp_valid (rd_rsp_valid[5]),
    .rd5_rsp_ready (rd_rsp_ready[5]),
    .rd5_rsp_data  (rd_rsp_data[5]),
    .rd6_req_valid (rd_req_valid[6]),
    .rd6_req_ready (rd_req_ready[6]),
    .rd6_req_addr  (rd_req_addr),
    .rd6_rsp_valid (rd_rsp_valid[6]),
    .rd6_rsp_ready (rd_rsp_ready[6]),
    .rd6_rsp_data  (rd_rsp_data[6]),
    .rd7_req_valid (rd_req_valid[7]),
    .rd7_req_ready (rd_req_ready[7]),
    .rd7_req_addr  (rd_req_addr),
    .rd7_rsp_valid (rd_rsp_valid[7]),
    .rd7_rsp_ready (rd_rsp_ready[7]),
    .rd7_rsp_data  (rd_rsp_data[7])
  );

  // CONTROL OUTPUTS
  // Values are 0, 1, or "-" where the specification states none, which must still be known. Each
  // domain's outputs may be unknown until its reset has acted. Core outputs hold their reset
  // values from RESET_SETTLE and their idle values from the exit bound. The cfg domain gets its
  // first clock edge at the restart of cfg_clk_out, so its outputs are checked from there, at
  // their reset values until it leaves reset. The data outputs (axi_rdata, rdK_rsp_data,
  // scan_out) are left out, since only the valid beside them gives them meaning.
  typedef enum {CORE, CFG, CLOCK} domain_t;

  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];
  domain_t             domain       [CONTROLS];
  string               in_reset     [CONTROLS];
  string               after_reset  [CONTROLS];

  assign control = {rd_rsp_valid, rd_req_ready, axi_rresp, axi_rvalid, axi_arready, axi_bresp, axi_bvalid,
                    axi_wready, axi_awready, irq, cfg_clk_out, sync_req};

  task automatic describe(input int index, input string name, input domain_t source, input string reset_value,
                          input string idle_value);
    control_name[index] = name;
    domain[index]       = source;
    in_reset[index]     = reset_value;
    after_reset[index]  = idle_value;
  endtask

  initial begin
    describe(0, "sync_req", CORE, "0", "0");
    describe(1, "cfg_clk_out", CLOCK, "0", "-");
    describe(2, "irq", CFG, "0", "0");
    describe(3, "axi_awready", CFG, "0", "-");
    describe(4, "axi_wready", CFG, "0", "-");
    describe(5, "axi_bvalid", CFG, "0", "0");
    describe(6, "axi_bresp[0]", CFG, "-", "-");
    describe(7, "axi_bresp[1]", CFG, "-", "-");
    describe(8, "axi_arready", CFG, "0", "-");
    describe(9, "axi_rvalid", CFG, "0", "0");
    describe(10, "axi_rresp[0]", CFG, "-", "-");
    describe(11, "axi_rresp[1]", CFG, "-", "-");
    for (int k = 0; k < 8; k++) begin
      describe(12 + k, $sformatf("rd%0d_req_ready", k), CORE, "0", "1");
      describe(20 + k, $sformatf("rd%0d_rsp_valid", k), CORE, "0", "0");
    end
  end

  // Expected value at a cycle, or "?" where the output may still be unknown. cfg_clk_out is low
  // from CLOCK_HELD to the restart and then toggles on every core_clk edge.
  function automatic string expected_value(input int index, input int cycle);
    int after;

    after = cycle - RESET_CYCLES;
    case (domain[index])
      CORE: begin
        if (cycle < RESET_SETTLE) return "?";
        if (after <= 0) return in_reset[index];
        return (after >= CORE_EXIT) ? after_reset[index] : "-";
      end
      CFG: begin
        if (after < CFG_START) return "?";
        return (after >= CFG_EXIT) ? after_reset[index] : in_reset[index];
      end
      default: begin
        if (cycle < CLOCK_HELD) return "?";
        if (after < CFG_START) return in_reset[index];
        return ((after - CFG_START) % 2 == 0) ? "1" : "0";
      end
    endcase
  endfunction

  // CHECKS
  logic [CONTROLS-1:0] unknown_mask = '0;
  int                  failures     = 0;

  task automatic check_controls(input int cycle);
    string phase;
    string expected;

    phase = (cycle <= RESET_CYCLES) ? "in reset" : "after reset";
    for (int i = 0; i < CONTROLS; i++) begin
      expected = expected_value(i, cycle);
      if (expected == "?") continue;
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
  // Both resets are asserted together for edges 1 to RESET_CYCLES. By default
  // they are low from the start, as at power-on. With +lead_in=N they are first
  // high for N edges, as for a reset of a group already running from an unknown
  // state. Inputs change a quarter period after a rising edge of core_clk and
  // outputs are sampled a quarter period before the next one, so cycle k is the
  // state after edge k.
  initial begin
    int lead_in;
    int known;

    lead_in = 0;
    void'($value$plusargs("lead_in=%d", lead_in));
    core_rst_n = (lead_in > 0);
    cfg_rst_n  = (lead_in > 0);

    // Each control output comes from a register, so each must be unknown before
    // the first edge. A known one means the registers did not start from X.
    #0.25;
    for (int i = 0; i < CONTROLS; i++) begin
      if (!$isunknown(control[i])) begin
        $error("reset x: %s is %b before the first edge", control_name[i], control[i]);
        failures++;
      end
    end

    for (int cycle = 1 - lead_in; cycle <= RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(posedge core_clk);
      #0.25;
      core_rst_n = !(cycle >= 0 && cycle < RESET_CYCLES);
      cfg_rst_n  = !(cycle >= 0 && cycle < RESET_CYCLES);
      #0.5;
      check_controls(cycle);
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
