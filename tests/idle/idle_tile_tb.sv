`timescale 1ns/1ps

module idle_tile_tb;

  localparam int RESET_CYCLES   = 8;
  localparam int RESET_EXIT     = 6;              // the group's exit bound after release
  localparam int ACCESS_TIMEOUT = 40;             // cycles from a request to its response
  localparam int SETTLE_CYCLES  = 20;
  localparam int WINDOW_CYCLES  = 200;
  localparam int WINDOWS        = 2;

  localparam logic [9:0] ARM    = 10'h200;        // byte offset 0x800
  localparam logic [9:0] STATUS = 10'h210;        // byte offset 0x840

  // CLOCK
  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  // INPUTS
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

  // CHECKS
  int failures = 0;

  task automatic fail(input string message);
    $error("idle: %s at %.2f ns", message, $realtime);
    failures++;
  endtask

  // CONFIGURATION
  // A request is driven a quarter period after a rising edge for one cycle, and the
  // response is sampled a quarter period before each later edge. The request pins
  // go back to 0 at once, so that they are still in the window.
  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;

    @(posedge core_clk);
    #0.25;
    cfg_req_valid = 1'b1;
    cfg_req_write = write;
    cfg_req_addr  = address;
    cfg_req_wdata = data;
    @(posedge core_clk);
    #0.25;
    cfg_req_valid = 1'b0;
    cfg_req_write = 1'b0;
    cfg_req_addr  = '0;
    cfg_req_wdata = '0;
    #0.5;
    waited = 1;
    while (cfg_rsp_valid !== 1'b1) begin
      if (cfg_rsp_valid !== 1'b0) begin
        fail($sformatf("cfg_rsp_valid is %b while 0x%03h is outstanding", cfg_rsp_valid, address));
        break;
      end
      if (waited++ > ACCESS_TIMEOUT) begin
        fail($sformatf("no response to 0x%03h in %0d cycles", address, ACCESS_TIMEOUT));
        break;
      end
      @(posedge core_clk);
      #0.75;
    end
    read_data = cfg_rsp_rdata;
    if (cfg_rsp_valid === 1'b1 && cfg_rsp_err !== 1'b0)
      fail($sformatf("%s of 0x%03h answered with cfg_rsp_err %b", write ? "write" : "read", address, cfg_rsp_err));
  endtask

  // Slot T[6:0] of tag T: a window of 16 beats of one 64-bit element each, at its own base.
  task automatic write_window(input logic [7:0] tag);
    logic [31:0] unused;

    access(1'b1, {1'b0, tag[6:0], 2'd0}, 32'h100 + 32'(tag[6:0]) * 16, unused);
    access(1'b1, {1'b0, tag[6:0], 2'd1}, {4'd3, 16'd1, 12'd16}, unused);
    access(1'b1, {1'b0, tag[6:0], 2'd2}, {4'd0, 16'd0, 12'd1}, unused);
    access(1'b1, {1'b0, tag[6:0], 2'd3}, {4'd0, 16'd0, 12'd1}, unused);
  endtask

  // WINDOW
  // Every output must keep the value that it has at the start of the window, unknown
  // bits included.
  localparam int OUTPUTS = 9;

  logic [127:0] output_value [OUTPUTS];
  logic [127:0] at_start     [OUTPUTS];
  int           moved        [OUTPUTS];
  string        output_name  [OUTPUTS] = '{"cfg_rsp_valid", "cfg_rsp_rdata", "cfg_rsp_err", "stat_done", "stat_err",
                                           "scan_out", "rd_req_ready", "rd_rsp_valid", "rd_rsp_data"};

  assign output_value[0] = 128'(cfg_rsp_valid);
  assign output_value[1] = 128'(cfg_rsp_rdata);
  assign output_value[2] = 128'(cfg_rsp_err);
  assign output_value[3] = 128'(stat_done);
  assign output_value[4] = 128'(stat_err);
  assign output_value[5] = 128'(scan_out);
  assign output_value[6] = 128'(rd_req_ready);
  assign output_value[7] = 128'(rd_rsp_valid);
  assign output_value[8] = rd_rsp_data;

  task automatic check_still(input int cycle);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (output_value[i] !== at_start[i]) begin
        if (moved[i] == 0)
          fail($sformatf("%s moved from %0h to %0h in the window, cycle %0d", output_name[i], at_start[i],
                         output_value[i], cycle));
        moved[i]++;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    string       vcd_file;
    logic [31:0] status;
    logic [7:0]  tags [WINDOWS];
    realtime     window_start;
    realtime     window_end;

    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $display("IDLE FAIL no +vcd=FILE given");
      $fatal(1, "idle: no VCD file named");
    end
    tags = '{8'h21, 8'h42};

    // Reset
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.25;
    core_rst_n = 1'b1;
    repeat (RESET_EXIT) @(posedge core_clk);

    // Descriptors, arms and a status read, as software writes them before an exchange
    foreach (tags[i])
      write_window(tags[i]);
    foreach (tags[i])
      access(1'b1, ARM, {24'h0, tags[i]}, status);
    access(1'b0, STATUS, '0, status);
    if (status[0] !== 1'b0 || status[11:8] !== 4'(WINDOWS))
      fail($sformatf("STATUS reads 0x%08h after the arms, expected %0d bound contexts and stat_done low",
                     status, WINDOWS));

    // Idle
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    #0.25;
    at_start = output_value;
    if ({cfg_rsp_valid, stat_err, rd_rsp_valid, stat_done, rd_req_ready} !== 5'b00001)
      fail($sformatf("at the window start cfg_rsp_valid %b stat_err %b rd_rsp_valid %b stat_done %b rd_req_ready %b",
                     cfg_rsp_valid, stat_err, rd_rsp_valid, stat_done, rd_req_ready));
    window_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(1, dut);
    for (int cycle = 0; cycle < WINDOW_CYCLES; cycle++) begin
      @(posedge core_clk);
      #0.25;
      check_still(cycle);
    end
    window_end = $realtime;
    $dumpoff;

    if (failures == 0) begin
      $display("IDLE PASS window_ns=%.3f %.3f", window_start, window_end);
    end else begin
      $display("IDLE FAIL %0d failed checks", failures);
      $fatal(1, "idle: %0d failed checks", failures);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000;
    $display("IDLE FAIL watchdog expired");
    $fatal(1, "idle: watchdog expired");
  end

endmodule
