module tile_miter (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        cfg_req_valid,
  input logic        cfg_req_write,
  input logic [9:0]  cfg_req_addr,
  input logic [31:0] cfg_req_wdata,
  input logic        rd_rsp_ready
);

  logic         cfg_rsp_valid [2];
  logic [31:0]  cfg_rsp_rdata [2];
  logic         cfg_rsp_err [2];
  logic         stat_done [2];
  logic         stat_err [2];
  logic [5:0]   scan_out [2];
  logic         rd_req_ready [2];
  logic         rd_rsp_valid [2];
  logic [127:0] rd_rsp_data [2];

  // The RTL's tile and the copy, with the same configuration accesses. No
  // stream arrives and nothing is read from the banks, which leaves the
  // descriptor and arm path alone in the search.
  agu_tile u_tile (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .xin_valid     (8'h00),
    .xin_tag       (64'h0),
    .xin_data      (512'h0),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[0]),
    .cfg_rsp_rdata (cfg_rsp_rdata[0]),
    .cfg_rsp_err   (cfg_rsp_err[0]),
    .stat_done     (stat_done[0]),
    .stat_err      (stat_err[0]),
    .scan_en       (1'b0),
    .scan_in       (6'h0),
    .scan_out      (scan_out[0]),
    .rd_req_valid  (1'b0),
    .rd_req_ready  (rd_req_ready[0]),
    .rd_req_addr   (10'h0),
    .rd_rsp_valid  (rd_rsp_valid[0]),
    .rd_rsp_ready  (rd_rsp_ready),
    .rd_rsp_data   (rd_rsp_data[0])
  );

  agu_tile_copy u_copy (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .xin_valid     (8'h00),
    .xin_tag       (64'h0),
    .xin_data      (512'h0),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[1]),
    .cfg_rsp_rdata (cfg_rsp_rdata[1]),
    .cfg_rsp_err   (cfg_rsp_err[1]),
    .stat_done     (stat_done[1]),
    .stat_err      (stat_err[1]),
    .scan_en       (1'b0),
    .scan_in       (6'h0),
    .scan_out      (scan_out[1]),
    .rd_req_valid  (1'b0),
    .rd_req_ready  (rd_req_ready[1]),
    .rd_req_addr   (10'h0),
    .rd_rsp_valid  (rd_rsp_valid[1]),
    .rd_rsp_ready  (rd_rsp_ready),
    .rd_rsp_data   (rd_rsp_data[1])
  );

  // ENVIRONMENT
  // The reset is asserted in the first three cycles, and a request is made
  // only with none outstanding, which the register block requires.
  logic [1:0] age = 2'd0;
  logic       outstanding = 1'b0;

  always_ff @(posedge core_clk) begin
    if (age != 2'd3) age <= age + 2'd1;
    if (!core_rst_n || cfg_rsp_valid[0]) outstanding <= 1'b0;
    else if (cfg_req_valid) outstanding <= 1'b1;
  end

  always @* begin
    if (age != 2'd3) assume (!core_rst_n);
    assume (!cfg_req_valid || (core_rst_n && !outstanding));
  end

  // CHECK
  always @* begin
    if (age == 2'd3) begin
      assert (cfg_rsp_valid[0] == cfg_rsp_valid[1]);
      assert (cfg_rsp_rdata[0] == cfg_rsp_rdata[1]);
      assert (cfg_rsp_err[0] == cfg_rsp_err[1]);
      assert (stat_done[0] == stat_done[1]);
      assert (stat_err[0] == stat_err[1]);
      assert (scan_out[0] == scan_out[1]);
      assert (rd_req_ready[0] == rd_req_ready[1]);
      assert (rd_rsp_valid[0] == rd_rsp_valid[1]);
      assert (rd_rsp_data[0] == rd_rsp_data[1]);
    end
  end

endmodule
