// Exchange-receive group: ingress spine, configuration and eight tiles.
module agu_group (
  input  logic         core_clk,
  input  logic         core_rst_n,        // asynchronous, active low
  input  logic         cfg_rst_n,         // asynchronous, active low

  // INGRESS AND SYNC
  input  logic [7:0]   xin_valid,
  input  logic [63:0]  xin_tag,
  input  logic [511:0] xin_data,
  output logic         sync_req,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,         // static in test; cfg_clk follows core_clk
  input  logic [51:0]  scan_in,
  output logic [51:0]  scan_out,

  // AXI4-LITE
  output logic         cfg_clk_out,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         irq,

  // TILE READ PORTS
  input  logic         rd0_req_valid,
  output logic         rd0_req_ready,
  input  logic [9:0]   rd0_req_addr,
  output logic         rd0_rsp_valid,
  input  logic         rd0_rsp_ready,
  output logic [127:0] rd0_rsp_data,

  input  logic         rd1_req_valid,
  output logic         rd1_req_ready,
  input  logic [9:0]   rd1_req_addr,
  output logic         rd1_rsp_valid,
  input  logic         rd1_rsp_ready,
  output logic [127:0] rd1_rsp_data,

  input  logic         rd2_req_valid,
  output logic         rd2_req_ready,
  input  logic [9:0]   rd2_req_addr,
  output logic         rd2_rsp_valid,
  input  logic         rd2_rsp_ready,
  output logic [127:0] rd2_rsp_data,

  input  logic         rd3_req_valid,
  output logic         rd3_req_ready,
  input  logic [9:0]   rd3_req_addr,
  output logic         rd3_rsp_valid,
  input  logic         rd3_rsp_ready,
  output logic [127:0] rd3_rsp_data,

  input  logic         rd4_req_valid,
  output logic         rd4_req_ready,
  input  logic [9:0]   rd4_req_addr,
  output logic         rd4_rsp_valid,
  input  logic         rd4_rsp_ready,
  output logic [127:0] rd4_rsp_data,

  input  logic         rd5_req_valid,
  output logic         rd5_req_ready,
  input  logic [9:0]   rd5_req_addr,
  output logic         rd5_rsp_valid,
  input  logic         rd5_rsp_ready,
  output logic [127:0] rd5_rsp_data,

  input  logic         rd6_req_valid,
  output logic         rd6_req_ready,
  input  logic [9:0]   rd6_req_addr,
  output logic         rd6_rsp_valid,
  input  logic         rd6_rsp_ready,
  output logic [127:0] rd6_rsp_data,

  input  logic         rd7_req_valid,
  output logic         rd7_req_ready,
  input  logic [9:0]   rd7_req_addr,
  output logic         rd7_rsp_valid,
  input  logic         rd7_rsp_ready,
  output logic [127:0] rd7_rsp_data
);

  // SIGNALS
  logic              cfg_clk;
  logic              core_sync_rst_n;
  logic              cfg_sync_rst_n;
  logic              core_seen_rst_n;     // core_rst_n sampled through a core_clk synchronizer
  logic              cfg_seen_rst_n;      // cfg_rst_n sampled through a core_clk synchronizer
  logic              cfg_release;         // low for the stretch after a joint reset
  logic              cfg_domain_rst_n;
  logic              cfg_phase;
  logic              scan_unused;

  logic [7:0]        port_valid;
  logic [63:0]       port_tag;
  logic [511:0]      port_data;

  logic [3:0]        column_rst_n;
  logic [3:0][7:0]   column_valid;
  logic [3:0][63:0]  column_tag;
  logic [3:0][511:0] column_data;
  logic [3:0]        column_req_write;
  logic [3:0][9:0]   column_req_addr;
  logic [3:0][31:0]  column_req_wdata;
  logic [3:0][1:0]   column_done;
  logic [3:0][1:0]   column_err;
  logic [3:0]        chain_valid;         // response chain out of station k
  logic [3:0][31:0]  chain_rdata;
  logic [3:0]        chain_err;

  logic [7:0]        tile_req_valid;
  logic [7:0]        tile_rsp_valid;
  logic [7:0][31:0]  tile_rsp_rdata;
  logic [7:0]        tile_rsp_err;
  logic [7:0]        tile_done;
  logic [7:0]        tile_error;
  logic [7:0]        stat_done;
  logic [7:0]        stat_err;
  logic [7:0]        status_err;
  logic              status_end;
  logic              closed;

  logic [7:0]        bridge_req_valid;
  logic              bridge_req_write;
  logic [9:0]        bridge_req_addr;
  logic [31:0]       bridge_req_wdata;

  logic              fwd_valid;
  logic              fwd_group;
  logic              fwd_write;
  logic [2:0]        fwd_tile;
  logic [9:0]        fwd_addr;
  logic [31:0]       fwd_wdata;
  logic              fwd_ready;
  logic              fwd_done;
  logic [31:0]       fwd_rdata;
  logic              fwd_err;

  logic              link_req;
  logic              link_group;
  logic              link_write;
  logic [2:0]        link_tile;
  logic [9:0]        link_addr;
  logic [31:0]       link_wdata;
  logic              core_ready;
  logic              core_linked;
  logic              link_ack;
  logic [31:0]       link_rdata;
  logic              link_err;

  // RESET SYNCHRONIZERS
  agu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_sync_rst_n)
  );

  agu_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_sync_rst_n)
  );

  // Only the divider's hold and its release stretch use these copies. They sample
  // the pins as data, so that no reset reaches the divider between two edges.
  agu_reset_sample u_core_reset_div_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_seen_rst_n)
  );

  agu_reset_sample u_cfg_reset_core_sync (
    .clk       (core_clk),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_seen_rst_n)
  );

  // CLOCKS
  agu_clock_div u_clock_div (
    .core_clk    (core_clk),
    .scan_mode   (scan_mode),
    .core_rst_n  (core_seen_rst_n),
    .cfg_rst_n   (cfg_seen_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_phase   (cfg_phase),
    .cfg_release (cfg_release)
  );

  assign cfg_clk_out = cfg_clk;

  // CFG DOMAIN RESET
  // The stretch comes from core_clk registers that never change at a rising edge of
  // cfg_clk, so it joins the synchronizer's output as a synchronous path.
  assign cfg_domain_rst_n = cfg_sync_rst_n && cfg_release;

  // INGRESS, E1
  agu_ingress_port u_ingress (
    .core_clk   (core_clk),
    .core_rst_n (core_sync_rst_n),
    .xin_valid  (xin_valid),
    .xin_tag    (xin_tag),
    .xin_data   (xin_data),
    .port_valid (port_valid),
    .port_tag   (port_tag),
    .port_data  (port_data)
  );

  // STATIONS, E2
  // Responses run from the two ends of the spine toward the bridge at its centre,
  // stations 0 to 1 in the west and 3 to 2 in the east.
  agu_column_station u_station0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_sync_rst_n),
    .tile_rst_n      (column_rst_n[0]),
    .in_valid        (port_valid),
    .in_tag          (port_tag),
    .in_data         (port_data),
    .xin_valid       (column_valid[0]),
    .xin_tag         (column_tag[0]),
    .xin_data        (column_data[0]),
    .req_north       (bridge_req_valid[0]),
    .req_south       (bridge_req_valid[4]),
    .req_write       (bridge_req_write),
    .req_addr        (bridge_req_addr),
    .req_wdata       (bridge_req_wdata),
    .north_req_valid (tile_req_valid[0]),
    .south_req_valid (tile_req_valid[4]),
    .tile_req_write  (column_req_write[0]),
    .tile_req_addr   (column_req_addr[0]),
    .tile_req_wdata  (column_req_wdata[0]),
    .north_rsp_valid (tile_rsp_valid[0]),
    .north_rsp_rdata (tile_rsp_rdata[0]),
    .north_rsp_err   (tile_rsp_err[0]),
    .south_rsp_valid (tile_rsp_valid[4]),
    .south_rsp_rdata (tile_rsp_rdata[4]),
    .south_rsp_err   (tile_rsp_err[4]),
    .chain_valid     (1'b0),
    .chain_rdata     (32'b0),
    .chain_err       (1'b0),
    .rsp_valid       (chain_valid[0]),
    .rsp_rdata       (chain_rdata[0]),
    .rsp_err         (chain_err[0]),
    .north_done      (tile_done[0]),
    .north_error     (tile_error[0]),
    .south_done      (tile_done[4]),
    .south_error     (tile_error[4]),
    .stat_done       (column_done[0]),
    .stat_err        (column_err[0])
  );

  agu_column_station u_station1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_sync_rst_n),
    .tile_rst_n      (column_rst_n[1]),
    .in_valid        (port_valid),
    .in_tag          (port_tag),
    .in_data         (port_data),
    .xin_valid       (column_valid[1]),
    .xin_tag         (column_tag[1]),
    .xin_data        (column_data[1]),
    .req_north       (bridge_req_valid[1]),
    .req_south       (bridge_req_valid[5]),
    .req_write       (bridge_req_write),
    .req_addr        (bridge_req_addr),
    .req_wdata       (bridge_req_wdata),
    .north_req_valid (tile_req_valid[1]),
    .south_req_valid (tile_req_valid[5]),
    .tile_req_write  (column_req_write[1]),
    .tile_req_addr   (column_req_addr[1]),
    .tile_req_wdata  (column_req_wdata[1]),
    .north_rsp_valid (tile_rsp_valid[1]),
    .north_rsp_rdata (tile_rsp_rdata[1]),
    .north_rsp_err   (tile_rsp_err[1]),
    .south_rsp_valid (tile_rsp_valid[5]),
    .south_rsp_rdata (tile_rsp_rdata[5]),
    .south_rsp_err   (tile_rsp_err[5]),
    .chain_valid     (chain_valid[0]),
    .chain_rdata     (chain_rdata[0]),
    .chain_err       (chain_err[0]),
    .rsp_valid       (chain_valid[1]),
    .rsp_rdata       (chain_rdata[1]),
    .rsp_err         (chain_err[1]),
    .north_done      (tile_done[1]),
    .north_error     (tile_error[1]),
    .south_done      (tile_done[5]),
    .south_error     (tile_error[5]),
    .stat_done       (column_done[1]),
    .stat_err        (column_err[1])
  );

  agu_column_station u_station2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_sync_rst_n),
    .tile_rst_n      (column_rst_n[2]),
    .in_valid        (port_valid),
    .in_tag          (port_tag),
    .in_data         (port_data),
    .xin_valid       (column_valid[2]),
    .xin_tag         (column_tag[2]),
    .xin_data        (column_data[2]),
    .req_north       (bridge_req_valid[2]),
    .req_south       (bridge_req_valid[6]),
    .req_write       (bridge_req_write),
    .req_addr        (bridge_req_addr),
    .req_wdata       (bridge_req_wdata),
    .north_req_valid (tile_req_valid[2]),
    .south_req_valid (tile_req_valid[6]),
    .tile_req_write  (column_req_write[2]),
    .tile_req_addr   (column_req_addr[2]),
    .tile_req_wdata  (column_req_wdata[2]),
    .north_rsp_valid (tile_rsp_valid[2]),
    .north_rsp_rdata (tile_rsp_rdata[2]),
    .north_rsp_err   (tile_rsp_err[2]),
    .south_rsp_valid (tile_rsp_valid[6]),
    .south_rsp_rdata (tile_rsp_rdata[6]),
    .south_rsp_err   (tile_rsp_err[6]),
    .chain_valid     (chain_valid[3]),
    .chain_rdata     (chain_rdata[3]),
    .chain_err       (chain_err[3]),
    .rsp_valid       (chain_valid[2]),
    .rsp_rdata       (chain_rdata[2]),
    .rsp_err         (chain_err[2]),
    .north_done      (tile_done[2]),
    .north_error     (tile_error[2]),
    .south_done      (tile_done[6]),
    .south_error     (tile_error[6]),
    .stat_done       (column_done[2]),
    .stat_err        (column_err[2])
  );

  agu_column_station u_station3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_sync_rst_n),
    .tile_rst_n      (column_rst_n[3]),
    .in_valid        (port_valid),
    .in_tag          (port_tag),
    .in_data         (port_data),
    .xin_valid       (column_valid[3]),
    .xin_tag         (column_tag[3]),
    .xin_data        (column_data[3]),
    .req_north       (bridge_req_valid[3]),
    .req_south       (bridge_req_valid[7]),
    .req_write       (bridge_req_write),
    .req_addr        (bridge_req_addr),
    .req_wdata       (bridge_req_wdata),
    .north_req_valid (tile_req_valid[3]),
    .south_req_valid (tile_req_valid[7]),
    .tile_req_write  (column_req_write[3]),
    .tile_req_addr   (column_req_addr[3]),
    .tile_req_wdata  (column_req_wdata[3]),
    .north_rsp_valid (tile_rsp_valid[3]),
    .north_rsp_rdata (tile_rsp_rdata[3]),
    .north_rsp_err   (tile_rsp_err[3]),
    .south_rsp_valid (tile_rsp_valid[7]),
    .south_rsp_rdata (tile_rsp_rdata[7]),
    .south_rsp_err   (tile_rsp_err[7]),
    .chain_valid     (1'b0),
    .chain_rdata     (32'b0),
    .chain_err       (1'b0),
    .rsp_valid       (chain_valid[3]),
    .rsp_rdata       (chain_rdata[3]),
    .rsp_err         (chain_err[3]),
    .north_done      (tile_done[3]),
    .north_error     (tile_error[3]),
    .south_done      (tile_done[7]),
    .south_error     (tile_error[7]),
    .stat_done       (column_done[3]),
    .stat_err        (column_err[3])
  );

  assign stat_done = {column_done[3][1], column_done[2][1], column_done[1][1], column_done[0][1],
                      column_done[3][0], column_done[2][0], column_done[1][0], column_done[0][0]};
  assign stat_err = {column_err[3][1], column_err[2][1], column_err[1][1], column_err[0][1],
                     column_err[3][0], column_err[2][0], column_err[1][0], column_err[0][0]};

  // SYNC
  agu_sync_merge u_sync (
    .core_clk   (core_clk),
    .core_rst_n (core_sync_rst_n),
    .stat_done  (stat_done),
    .closed     (closed),
    .sync_req   (sync_req)
  );

  // CONFIGURATION
  agu_axi_slave u_axi (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_domain_rst_n),
    .scan_en     (scan_en),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .stat_err    (status_err),
    .exch_end    (status_end),
    .irq         (irq),
    .fwd_valid   (fwd_valid),
    .fwd_group   (fwd_group),
    .fwd_write   (fwd_write),
    .fwd_tile    (fwd_tile),
    .fwd_addr    (fwd_addr),
    .fwd_wdata   (fwd_wdata),
    .fwd_ready   (fwd_ready),
    .fwd_done    (fwd_done),
    .fwd_rdata   (fwd_rdata),
    .fwd_err     (fwd_err)
  );

  agu_bridge_cfg u_bridge_cfg (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_domain_rst_n),
    .scan_en     (scan_en),
    .fwd_valid   (fwd_valid),
    .fwd_group   (fwd_group),
    .fwd_write   (fwd_write),
    .fwd_tile    (fwd_tile),
    .fwd_addr    (fwd_addr),
    .fwd_wdata   (fwd_wdata),
    .fwd_ready   (fwd_ready),
    .fwd_done    (fwd_done),
    .fwd_rdata   (fwd_rdata),
    .fwd_err     (fwd_err),
    .req         (link_req),
    .req_group   (link_group),
    .req_write   (link_write),
    .req_tile    (link_tile),
    .req_addr    (link_addr),
    .req_wdata   (link_wdata),
    .core_ready  (core_ready),
    .core_linked (core_linked),
    .ack         (link_ack),
    .ack_rdata   (link_rdata),
    .ack_err     (link_err)
  );

  agu_bridge_core u_bridge_core (
    .core_clk       (core_clk),
    .core_rst_n     (core_sync_rst_n),
    .scan_en        (scan_en),
    .cfg_phase      (cfg_phase),
    .req            (link_req),
    .req_group      (link_group),
    .req_write      (link_write),
    .req_tile       (link_tile),
    .req_addr       (link_addr),
    .req_wdata      (link_wdata),
    .core_ready     (core_ready),
    .core_linked    (core_linked),
    .ack            (link_ack),
    .ack_rdata      (link_rdata),
    .ack_err        (link_err),
    .status_err     (status_err),
    .status_end     (status_end),
    .tile_req_valid (bridge_req_valid),
    .tile_req_write (bridge_req_write),
    .tile_req_addr  (bridge_req_addr),
    .tile_req_wdata (bridge_req_wdata),
    .west_rsp_valid (chain_valid[1]),
    .west_rsp_rdata (chain_rdata[1]),
    .west_rsp_err   (chain_err[1]),
    .east_rsp_valid (chain_valid[2]),
    .east_rsp_rdata (chain_rdata[2]),
    .east_rsp_err   (chain_err[2]),
    .stat_done      (stat_done),
    .stat_err       (stat_err),
    .sync_req       (sync_req),
    .closed         (closed)
  );

  // TILES
  // Tile K sits in column K mod 4, north for K below 4 and south above.
  agu_tile u_tile0 (
    .core_clk      (core_clk),
    .core_rst_n    (column_rst_n[0]),
    .xin_valid     (column_valid[0]),
    .xin_tag       (column_tag[0]),
    .xin_data      (column_data[0]),
    .cfg_req_valid (tile_req_valid[0]),
    .cfg_req_write (column_req_write[0]),
    .cfg_req_addr  (column_req_addr[0]),
    .cfg_req_wdata (column_req_wdata[0]),
    .cfg_rsp_valid (tile_rsp_valid[0]),
    .cfg_rsp_rdata (tile_rsp_rdata[0]),
    .cfg_rsp_err   (tile_rsp_err[0]),
    .stat_done     (tile_done[0]),
    .stat_err      (tile_error[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:4]),
    .scan_out      (scan_out[9:4]),
    .rd_req_valid  (rd0_req_valid),
    .rd_req_ready  (rd0_req_ready),
    .rd_req_addr   (rd0_req_addr),
    .rd_rsp_valid  (rd0_rsp_valid),
    .rd_rsp_ready  (rd0_rsp_ready),
    .rd_rsp_data   (rd0_rsp_data)
  );

  agu_tile u_tile1 (
    .core_clk      (core_clk),
    .core_rst_n    (column_rst_n[1]),
    .xin_valid     (column_valid[1]),
    .xin_tag       (column_tag[1]),
    .xin_data      (column_data[1]),
    .cfg_req_valid (tile_req_valid[1]),
    .cfg_req_write (column_req_write[1]),
    .cfg_req_addr  (column_req_addr[1]),
    .cfg_req_wdata (column_req_wdata[1]),
    .cfg_rsp_valid (tile_rsp_valid[1]),
    .cfg_rsp_rdata (tile_rsp_rdata[1]),
    .cfg_rsp_err   (tile_rsp_err[1]),
    .stat_done     (tile_done[1]),
    .stat_err      (tile_error[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:10]),
    .scan_out      (scan_out[15:10]),
    .rd_req_valid  (rd1_req_valid),
    .rd_req_ready  (rd1_req_ready),
    .rd_req_addr   (rd1_req_addr),
    .rd_rsp_valid  (rd1_rsp_valid),
    .rd_rsp_ready  (rd1_rsp_ready),
    .rd_rsp_data   (rd1_rsp_data)
  );

  agu_tile u_tile2 (
    .core_clk      (core_clk),
    .core_rst_n    (column_rst_n[2]),
    .xin_valid     (column_valid[2]),
    .xin_tag       (column_tag[2]),
    .xin_data      (column_data[2]),
    .cfg_req_valid (tile_req_valid[2]),
    .cfg_req_write (column_req_write[2]),
    .cfg_req_addr  (column_req_addr[2]),
    .cfg_req_wdata (column_req_wdata[2]),
    .cfg_rsp_valid (tile_rsp_valid[2]),
    .cfg_rsp_rdata (tile_rsp_rdata[2]),
    .cfg_rsp_err   (tile_rsp_err[2]),
    .stat_done     (tile_done[2]),
    .stat_err      (tile_error[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[21:16]),
    .scan_out      (scan_out[21:16]),
    .rd_req_valid  (rd2_req_valid),
    .rd_req_ready  (rd2_req_ready),
    .rd_req_addr   (rd2_req_addr),
    .rd_rsp_valid  (rd2_rsp_valid),
    .rd_rsp_ready  (rd2_rsp_ready),
    .rd_rsp_data   (rd2_rsp_data)
  );

  agu_tile u_tile3 (
    .core_clk      (core_clk),
    .core_rst_n    (column_rst_n[3]),
    .xin_valid     (column_valid[3]),
    .xin_tag       (column_tag[3]),
    .xin_data      (column_data[3]),
    .cfg_req_valid (tile_req_valid[3]),
    .cfg_req_write (column_req_write[3]),
    .cfg_req_addr  (column_req_addr[3]),
    .cfg_req_wdata (column_req_wdata[3]),
    .cfg_rsp_valid (tile_rsp_valid[3]),
    .cfg_rsp_rdata (tile_rsp_rdata[3]),
    .cfg_rsp_err   (tile_rsp_err[3]),
    .stat_done     (tile_done[3]),
    .stat_err      (tile_error[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:22]),
    .scan_out      (scan_out[27:22]),
    .rd_req_valid  (rd3_req_valid),
    .rd_req_ready  (rd3_req_ready),
    .rd_req_addr   (rd3_req_addr),
    .rd_rsp_valid  (rd3_rsp_valid),
    .rd_rsp_ready  (rd3_rsp_ready),
    .rd_rsp_data   (rd3_rsp_data)
  );

  agu_tile u_tile4 (
    .core_clk      (core_clk),
    .core_rst_n    (column_rst_n[0]),
    .xin_valid     (column_valid[0]),
    .xin_tag       (column_tag[0]),
    .xin_data      (column_data[0]),
    .cfg_req_valid (tile_req_valid[4]),
    .cfg_req_write (column_req_write[0]),
    .cfg_req_addr  (column_req_addr[0]),
    .cfg_req_wdata (column_req_wdata[0]),
    .cfg_rsp_valid (tile_rsp_valid[4]),
    .cfg_rsp_rdata (tile_rsp_rdata[4]),
    .cfg_rsp_err   (tile_rsp_err[4]),
    .stat_done     (tile_done[4]),
    .stat_err      (tile_error[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[33:28]),
    .scan_out      (scan_out[33:28]),
    .rd_req_valid  (rd4_req_valid),
    .rd_req_ready  (rd4_req_ready),
    .rd_req_addr   (rd4_req_addr),
    .rd_rsp_valid  (rd4_rsp_valid),
    .rd_rsp_ready  (rd4_rsp_ready),
    .rd_rsp_data   (rd4_rsp_data)
  );

  agu_tile u_tile5 (
    .core_clk      (core_clk),
    .core_rst_n    (column_rst_n[1]),
    .xin_valid     (column_valid[1]),
    .xin_tag       (column_tag[1]),
    .xin_data      (column_data[1]),
    .cfg_req_valid (tile_req_valid[5]),
    .cfg_req_write (column_req_write[1]),
    .cfg_req_addr  (column_req_addr[1]),
    .cfg_req_wdata (column_req_wdata[1]),
    .cfg_rsp_valid (tile_rsp_valid[5]),
    .cfg_rsp_rdata (tile_rsp_rdata[5]),
    .cfg_rsp_err   (tile_rsp_err[5]),
    .stat_done     (tile_done[5]),
    .stat_err      (tile_error[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:34]),
    .scan_out      (scan_out[39:34]),
    .rd_req_valid  (rd5_req_valid),
    .rd_req_ready  (rd5_req_ready),
    .rd_req_addr   (rd5_req_addr),
    .rd_rsp_valid  (rd5_rsp_valid),
    .rd_rsp_ready  (rd5_rsp_ready),
    .rd_rsp_data   (rd5_rsp_data)
  );

  agu_tile u_tile6 (
    .core_clk      (core_clk),
    .core_rst_n    (column_rst_n[2]),
    .xin_valid     (column_valid[2]),
    .xin_tag       (column_tag[2]),
    .xin_data      (column_data[2]),
    .cfg_req_valid (tile_req_valid[6]),
    .cfg_req_write (column_req_write[2]),
    .cfg_req_addr  (column_req_addr[2]),
    .cfg_req_wdata (column_req_wdata[2]),
    .cfg_rsp_valid (tile_rsp_valid[6]),
    .cfg_rsp_rdata (tile_rsp_rdata[6]),
    .cfg_rsp_err   (tile_rsp_err[6]),
    .stat_done     (tile_done[6]),
    .stat_err      (tile_error[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[45:40]),
    .scan_out      (scan_out[45:40]),
    .rd_req_valid  (rd6_req_valid),
    .rd_req_ready  (rd6_req_ready),
    .rd_req_addr   (rd6_req_addr),
    .rd_rsp_valid  (rd6_rsp_valid),
    .rd_rsp_ready  (rd6_rsp_ready),
    .rd_rsp_data   (rd6_rsp_data)
  );

  agu_tile u_tile7 (
    .core_clk      (core_clk),
    .core_rst_n    (column_rst_n[3]),
    .xin_valid     (column_valid[3]),
    .xin_tag       (column_tag[3]),
    .xin_data      (column_data[3]),
    .cfg_req_valid (tile_req_valid[7]),
    .cfg_req_write (column_req_write[3]),
    .cfg_req_addr  (column_req_addr[3]),
    .cfg_req_wdata (column_req_wdata[3]),
    .cfg_rsp_valid (tile_rsp_valid[7]),
    .cfg_rsp_rdata (tile_rsp_rdata[7]),
    .cfg_rsp_err   (tile_rsp_err[7]),
    .stat_done     (tile_done[7]),
    .stat_err      (tile_error[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[51:46]),
    .scan_out      (scan_out[51:46]),
    .rd_req_valid  (rd7_req_valid),
    .rd_req_ready  (rd7_req_ready),
    .rd_req_addr   (rd7_req_addr),
    .rd_rsp_valid  (rd7_rsp_valid),
    .rd_rsp_ready  (rd7_rsp_ready),
    .rd_rsp_data   (rd7_rsp_data)
  );

  // CHECKS
  // The core half changes nothing toward the cfg half at a rising edge of cfg_clk.
  // The check waits for core_rst_n, since the registers are unknown before it.
  always @(posedge core_clk) begin
    if (core_rst_n && !$past(cfg_phase))
      assert ({core_ready, core_linked, link_ack, link_rdata, link_err, status_err, status_end} ===
              $past({core_ready, core_linked, link_ack, link_rdata, link_err, status_err, status_end}));
  end

  // Nor does the release stretch.
  always @(posedge core_clk) begin
    if (cfg_phase && !$past(cfg_phase))
      assert (cfg_release === $past(cfg_release));
  end

  // GROUP SCAN CHAINS
  // The group's four chains are stitched after synthesis.
  assign scan_out[3:0] = 4'b0;
  assign scan_unused = ^scan_in[3:0];

endmodule
