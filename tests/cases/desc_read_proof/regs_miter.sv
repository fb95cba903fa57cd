module regs_miter (
  input  logic          core_clk,
  input  logic          core_rst_n,

  // station requests and the other tile and chain
  input  logic          req_north,
  input  logic          req_south,
  input  logic          req_write,
  input  logic [9:0]    req_addr,
  input  logic [31:0]   req_wdata,
  input  logic          south_rsp_valid,
  input  logic [31:0]   south_rsp_rdata,
  input  logic          south_rsp_err,
  input  logic          chain_valid,
  input  logic [31:0]   chain_rdata,
  input  logic          chain_err,
  input  logic          south_done,
  input  logic          south_error,

  // rest of the tile, shared by both copies
  input  logic          arm_done,
  input  logic          arm_refused,
  input  logic          query_in_use,
  input  logic          desc_done,
  input  logic [31:0]   desc_rdata,
  input  logic [31:0]   desc_other,
  input  logic [127:0]  slot_valid,
  input  logic [11:0]   entry_valid,
  input  logic [11:0][7:0] entry_tag,
  input  logic [3:0]    waiting,
  input  logic [3:0]    context_bound,
  input  logic [6:0]    staged_rows,
  input  logic          tile_idle,
  input  logic [6:0]    flag,
  input  logic [6:0][7:0] flag_tag
);

  logic        tile_rst_n [2];
  logic        tile_req_valid [2];
  logic        tile_req_write [2];
  logic [9:0]  tile_req_addr [2];
  logic [31:0] tile_req_wdata [2];
  logic        rsp_valid [2];
  logic [31:0] rsp_rdata [2];
  logic        rsp_err [2];
  logic        arm_valid [2];
  logic [7:0]  arm_tag [2];
  logic        arm_slot_written [2];
  logic [6:0]  query_slot [2];
  logic        desc_valid [2];
  logic        desc_write [2];
  logic [6:0]  desc_slot [2];
  logic [1:0]  desc_word [2];
  logic [31:0] desc_wdata [2];
  logic        stat_done [2];
  logic        stat_err [2];
  logic        chain_out_valid [2];
  logic [31:0] chain_out_rdata [2];
  logic        chain_out_err [2];
  logic [1:0]  column_done [2];
  logic [1:0]  column_err [2];
  logic [31:0] copy_rdata [2];

  // Two copies of the tile's register block, each answering through its own column station.
  // Copy B's descriptor read data equals copy A's in cycles with cfg_done high and is free in
  // every other cycle. Every output that the rest of the group uses must agree.
  assign copy_rdata[0] = desc_rdata;
  assign copy_rdata[1] = desc_done ? desc_rdata : desc_other;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    logic        south_req_valid;
    logic [7:0]  xin_valid;
    logic [63:0] xin_tag;
    logic [511:0] xin_data;

    agu_column_station u_station (
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .tile_rst_n      (tile_rst_n[c]),
      .in_valid        (8'h00),
      .in_tag          (64'h0),
      .in_data         (512'h0),
      .xin_valid       (xin_valid),
      .xin_tag         (xin_tag),
      .xin_data        (xin_data),
      .req_north       (req_north),
      .req_south       (req_south),
      .req_write       (req_write),
      .req_addr        (req_addr),
      .req_wdata       (req_wdata),
      .north_req_valid (tile_req_valid[c]),
      .south_req_valid (south_req_valid),
      .tile_req_write  (tile_req_write[c]),
      .tile_req_addr   (tile_req_addr[c]),
      .tile_req_wdata  (tile_req_wdata[c]),
      .north_rsp_valid (rsp_valid[c]),
      .north_rsp_rdata (rsp_rdata[c]),
      .north_rsp_err   (rsp_err[c]),
      .south_rsp_valid (south_rsp_valid),
      .south_rsp_rdata (south_rsp_rdata),
      .south_rsp_err   (south_rsp_err),
      .chain_valid     (chain_valid),
      .chain_rdata     (chain_rdata),
      .chain_err       (chain_err),
      .rsp_valid       (chain_out_valid[c]),
      .rsp_rdata       (chain_out_rdata[c]),
      .rsp_err         (chain_out_err[c]),
      .north_done      (stat_done[c]),
      .north_error     (stat_err[c]),
      .south_done      (south_done),
      .south_error     (south_error),
      .stat_done       (column_done[c]),
      .stat_err        (column_err[c])
    );

    // both copies take copy A's reset, which equals copy B's after the first cycle
    agu_tile_regs u_regs (
      .core_clk         (core_clk),
      .core_rst_n       (tile_rst_n[0]),
      .scan_en          (1'b0),
      .cfg_req_valid    (tile_req_valid[c]),
      .cfg_req_write    (tile_req_write[c]),
      .cfg_req_addr     (tile_req_addr[c]),
      .cfg_req_wdata    (tile_req_wdata[c]),
      .cfg_rsp_valid    (rsp_valid[c]),
      .cfg_rsp_rdata    (rsp_rdata[c]),
      .cfg_rsp_err      (rsp_err[c]),
      .arm_valid        (arm_valid[c]),
      .arm_tag          (arm_tag[c]),
      .arm_slot_written (arm_slot_written[c]),
      .arm_done         (arm_done),
      .arm_refused      (arm_refused),
      .query_slot       (query_slot[c]),
      .query_in_use     (query_in_use),
      .desc_valid       (desc_valid[c]),
      .desc_write       (desc_write[c]),
      .desc_slot        (desc_slot[c]),
      .desc_word        (desc_word[c]),
      .desc_wdata       (desc_wdata[c]),
      .desc_done        (desc_done),
      .desc_rdata       (copy_rdata[c]),
      .slot_valid       (slot_valid),
      .entry_valid      (entry_valid),
      .entry_tag        (entry_tag),
      .waiting          (waiting),
      .context_bound    (context_bound),
      .staged_rows      (staged_rows),
      .tile_idle        (tile_idle),
      .desc_bad_flag    (flag[0]),
      .desc_bad_tag     (flag_tag[0]),
      .overflow_flag    (flag[1]),
      .overflow_tag     (flag_tag[1]),
      .full_flag        (flag[2]),
      .full_tag         (flag_tag[2]),
      .windows_flag     (flag[3]),
      .windows_tag      (flag_tag[3]),
      .late_match_flag  (flag[4]),
      .late_match_tag   (flag_tag[4]),
      .late_walk_flag   (flag[5]),
      .late_walk_tag    (flag_tag[5]),
      .conflict_flag    (flag[6]),
      .conflict_tag     (flag_tag[6]),
      .stat_done        (stat_done[c]),
      .stat_err         (stat_err[c])
    );
  end

  // START
  // The reset is asserted in the first three cycles, and the checks start in the fifth. Registers
  // without a reset start apart in the two copies. The request registers agree once a request has
  // been taken.
  logic [2:0] age = 3'd0;
  logic       requested = 1'b0;

  always_ff @(posedge core_clk) begin
    if (age != 3'd7) age <= age + 3'd1;
    if (tile_req_valid[0] && age >= 3'd3) requested <= 1'b1;
  end

  always @* begin
    if (age < 3'd3) assume (!core_rst_n);
  end

  // CHECKS
  always @* begin
    if (age >= 3'd4) begin
      // what the bridge takes from the station
      assert (chain_out_valid[0] == chain_out_valid[1]);
      assert (chain_out_rdata[0] == chain_out_rdata[1]);
      assert (chain_out_err[0] == chain_out_err[1]);
      assert (column_done[0] == column_done[1]);
      assert (column_err[0] == column_err[1]);

      // what the station and the rest of the tile take from the register block
      assert (rsp_valid[0] == rsp_valid[1]);
      assert (rsp_err[0] == rsp_err[1]);
      assert (!rsp_valid[0] || rsp_rdata[0] == rsp_rdata[1]);
      assert (stat_done[0] == stat_done[1]);
      assert (stat_err[0] == stat_err[1]);
      assert (arm_valid[0] == arm_valid[1]);
      assert (desc_valid[0] == desc_valid[1]);
      if (requested) begin
        assert (arm_tag[0] == arm_tag[1]);
        assert (arm_slot_written[0] == arm_slot_written[1] || !arm_valid[0]);
        assert (query_slot[0] == query_slot[1]);
        assert (desc_write[0] == desc_write[1]);
        assert (desc_slot[0] == desc_slot[1]);
        assert (desc_word[0] == desc_word[1]);
        assert (desc_wdata[0] == desc_wdata[1]);
      end
`ifdef TILE_PORT
      // the tile's own read data port in every cycle, which is not what the group sees
      assert (rsp_rdata[0] == rsp_rdata[1]);
`endif
    end
  end

endmodule
