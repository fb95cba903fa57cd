`timescale 1ns/1ps

module idle_group_tb;

  localparam int RESET_CYCLES  = 16;              // the specification asks for 12 at least
  localparam int SETTLE_CYCLES = 20;
  localparam int WINDOW_CYCLES = 200;
  localparam int TILES         = 8;
  localparam int WINDOWS       = 2;               // in each configured tile

  localparam logic [15:0] GROUP_STATUS = 16'h8000;
  localparam logic [15:0] IRQ_ENABLE   = 16'h8008;
  localparam logic [11:0] ARM          = 12'h800;
  localparam logic [11:0] STATUS       = 12'h840;

  // CLOCK
  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;

  always #0.5 core_clk = ~core_clk;

  // INPUTS
  logic [7:0]   xin_valid    = '0;
  logic [63:0]  xin_tag      = '0;
  logic [511:0] xin_data     = '0;
  logic         scan_en      = 1'b0;
  logic         scan_mode    = 1'b0;
  logic [51:0]  scan_in      = '0;
  logic [7:0]   rd_req_valid = '0;
  logic [9:0]   rd_req_addr  = '0;
  logic [7:0]   rd_rsp_ready = '1;
  logic         axi_awvalid;
  logic [15:0]  axi_awaddr;
  logic         axi_wvalid;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bready;
  logic         axi_arvalid;
  logic [15:0]  axi_araddr;
  logic         axi_rready;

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

  agu_axi_master u_axi (
    .clk     (cfg_clk_out),
    .rst_n   (cfg_rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp)
  );

  // CHECKS
  int failures = 0;

  task automatic fail(input string message);
    $error("idle: %s at %.2f ns", message, $realtime);
    failures++;
  endtask

  // CONFIGURATION
  // Every access must be answered OKAY.
  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit         aborted;

    u_axi.write(address, data, 4'hf, response, aborted);
    if (aborted || response !== 2'b00)
      fail($sformatf("write of 0x%08h to 0x%04h answered %b%s", data, address, response, aborted ? ", aborted" : ""));
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         aborted;

    u_axi.read(address, data, response, aborted);
    if (aborted || response !== 2'b00)
      fail($sformatf("read of 0x%04h answered %b%s", address, response, aborted ? ", aborted" : ""));
  endtask

  function automatic logic [15:0] tile_address(int tile, logic [11:0] offset);
    return 16'(tile * 16'h1000) | 16'(offset);
  endfunction

  // Slot T[6:0] of tag T: a window of 16 beats of one 64-bit element each, at its own base.
  task automatic write_window(input int tile, input logic [7:0] tag);
    logic [11:0] slot;

    slot = 12'(tag[6:0]) * 16;
    write(tile_address(tile, slot), 32'h100 + 32'(tag[6:0]) * 16);
    write(tile_address(tile, slot + 4), {4'd3, 16'd1, 12'd16});
    write(tile_address(tile, slot + 8), {4'd0, 16'd0, 12'd1});
    write(tile_address(tile, slot + 12), {4'd0, 16'd0, 12'd1});
  endtask

  // WINDOW
  // Every output but cfg_clk_out must keep the value that it has at the start of the
  // window, unknown bits included.
  localparam int OUTPUTS = 13 + TILES;

  logic [127:0] output_value [OUTPUTS];
  logic [127:0] at_start     [OUTPUTS];
  int           moved        [OUTPUTS];
  string        output_name  [OUTPUTS] = '{"sync_req", "scan_out", "axi_awready", "axi_wready", "axi_bvalid",
                                           "axi_bresp", "axi_arready", "axi_rvalid", "axi_rdata", "axi_rresp", "irq",
                                           "rdK_req_ready", "rdK_rsp_valid", "rd0_rsp_data", "rd1_rsp_data",
                                           "rd2_rsp_data", "rd3_rsp_data", "rd4_rsp_data", "rd5_rsp_data",
                                           "rd6_rsp_data", "rd7_rsp_data"};

  assign output_value[0]  = 128'(sync_req);
  assign output_value[1]  = 128'(scan_out);
  assign output_value[2]  = 128'(axi_awready);
  assign output_value[3]  = 128'(axi_wready);
  assign output_value[4]  = 128'(axi_bvalid);
  assign output_value[5]  = 128'(axi_bresp);
  assign output_value[6]  = 128'(axi_arready);
  assign output_value[7]  = 128'(axi_rvalid);
  assign output_value[8]  = 128'(axi_rdata);
  assign output_value[9]  = 128'(axi_rresp);
  assign output_value[10] = 128'(irq);
  assign output_value[11] = 128'(rd_req_ready);
  assign output_value[12] = 128'(rd_rsp_valid);

  for (genvar tile = 0; tile < TILES; tile++) begin : g_read_data
    assign output_value[13 + tile] = rd_rsp_data[tile];
  end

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
    logic [31:0] data;
    logic [7:0]  expected_done;
    int          configured [3];
    logic [7:0]  tags [WINDOWS];
    logic        clock_last;
    int          clock_stalls;
    realtime     window_start;
    realtime     window_end;

    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $display("IDLE FAIL no +vcd=FILE given");
      $fatal(1, "idle: no VCD file named");
    end
    configured = '{0, 3, 6};

    // Reset
    // Both resets are low from power-on, and the cfg domain leaves its reset 8 cycles
    // after the release. The AXI master waits for awready itself.
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.25;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;

    // Descriptors and arms of two windows in each of three tiles, and the interrupt enables
    expected_done = '1;
    foreach (configured[i]) begin
      tags = '{8'(16 * configured[i] + 1), 8'(16 * configured[i] + 2)};
      foreach (tags[j])
        write_window(configured[i], tags[j]);
      foreach (tags[j])
        write(tile_address(configured[i], ARM), {24'h0, tags[j]});
      expected_done[configured[i]] = 1'b0;
    end
    write(IRQ_ENABLE, 32'h1ff);

    // Read back
    foreach (configured[i]) begin
      read(tile_address(configured[i], STATUS), data);
      if (data[0] !== 1'b0 || data[11:8] !== 4'(WINDOWS))
        fail($sformatf("tile %0d STATUS reads 0x%08h, expected %0d bound contexts and stat_done low", configured[i],
                       data, WINDOWS));
    end
    read(IRQ_ENABLE, data);
    if (data !== 32'h1ff)
      fail($sformatf("IRQ_ENABLE reads 0x%08h, expected 0x000001ff", data));
    read(GROUP_STATUS, data);
    if (data !== {24'h0, expected_done})
      fail($sformatf("GROUP_STATUS reads 0x%08h, expected 0x%08h", data, {24'h0, expected_done}));
    if (u_axi.errors != 0)
      fail($sformatf("the AXI master counted %0d errors", u_axi.errors));

    // Idle
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    #0.25;
    at_start = output_value;
    clock_last = cfg_clk_out;
    clock_stalls = 0;
    if ({sync_req, irq, axi_bvalid, axi_rvalid, rd_rsp_valid, rd_req_ready} !== {12'h0, 8'hff})
      fail($sformatf("at the window start sync_req %b irq %b axi_bvalid %b axi_rvalid %b rd_rsp_valid %b rd_req_ready %b",
                     sync_req, irq, axi_bvalid, axi_rvalid, rd_rsp_valid, rd_req_ready));
    window_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(1, dut);
    $dumpvars(1, dut.u_tile0);
    $dumpvars(1, dut.u_tile1);
    $dumpvars(1, dut.u_tile2);
    $dumpvars(1, dut.u_tile3);
    $dumpvars(1, dut.u_tile4);
    $dumpvars(1, dut.u_tile5);
    $dumpvars(1, dut.u_tile6);
    $dumpvars(1, dut.u_tile7);
    for (int cycle = 0; cycle < WINDOW_CYCLES; cycle++) begin
      @(posedge core_clk);
      #0.25;
      check_still(cycle);
      if ($isunknown(cfg_clk_out) || cfg_clk_out === clock_last) begin
        if (clock_stalls == 0)
          fail($sformatf("cfg_clk_out went from %b to %b in the window, cycle %0d", clock_last, cfg_clk_out, cycle));
        clock_stalls++;
      end
      clock_last = cfg_clk_out;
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
    #20000;
    $display("IDLE FAIL watchdog expired");
    $fatal(1, "idle: watchdog expired");
  end

endmodule
