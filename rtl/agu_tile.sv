// Exchange-receive partition: one tile's address generator and landing banks.
module agu_tile #(
  parameter int NUM_CONTEXTS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,        // synchronous, from the group's reset pipeline

  // INGRESS
  input  logic [7:0]   xin_valid,
  input  logic [63:0]  xin_tag,
  input  logic [511:0] xin_data,

  // CONFIGURATION
  input  logic         cfg_req_valid,
  input  logic         cfg_req_write,
  input  logic [9:0]   cfg_req_addr,      // word address in the tile's 4 KB
  input  logic [31:0]  cfg_req_wdata,
  output logic         cfg_rsp_valid,
  output logic [31:0]  cfg_rsp_rdata,
  output logic         cfg_rsp_err,

  // STATUS
  output logic         stat_done,
  output logic         stat_err,

  // SCAN
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,

  // READ PORT
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [9:0]   rd_req_addr,
  output logic         rd_rsp_valid,
  input  logic         rd_rsp_ready,
  output logic [127:0] rd_rsp_data
);

  localparam int NUM_ENTRIES  = NUM_CONTEXTS + 8;                   // eight waiting, one per context
  localparam int CONTEXT_BITS = (NUM_CONTEXTS > 1) ? $clog2(NUM_CONTEXTS) : 1;

  // INGRESS REGISTER
  logic [7:0]                               in_valid;
  logic [7:0][7:0]                          in_tag;
  logic [7:0][63:0]                         in_data;

  agu_tile_ingress u_ingress (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .xin_valid  (xin_valid),
    .xin_tag    (xin_tag),
    .xin_data   (xin_data),
    .in_valid   (in_valid),
    .in_tag     (in_tag),
    .in_data    (in_data)
  );

  // STREAM SELECT
  logic [NUM_ENTRIES-1:0]                   entry_valid;
  logic [NUM_ENTRIES-1:0]                   entry_bound;
  logic [NUM_ENTRIES-1:0][CONTEXT_BITS-1:0] entry_context;
  logic [NUM_ENTRIES-1:0][7:0]              entry_tag;
  logic [NUM_ENTRIES-1:0]                   entry_closing;
  logic [NUM_ENTRIES-1:0]                   entry_freeing;
  logic [NUM_ENTRIES-1:0]                   entry_draining;

  logic [3:0]                               lane_valid;
  logic [3:0][NUM_ENTRIES-1:0]              lane_entry;
  logic [3:0][63:0]                         lane_data;
  logic [NUM_ENTRIES-1:0]                   overflow_close;
  logic                                     overflow_flag;
  logic [7:0]                               overflow_tag;

  agu_stream_select #(
    .NUM_ENTRIES (NUM_ENTRIES)
  ) u_select (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .in_valid       (in_valid),
    .in_tag         (in_tag),
    .in_data        (in_data),
    .entry_valid    (entry_valid),
    .entry_tag      (entry_tag),
    .lane_valid     (lane_valid),
    .lane_entry     (lane_entry),
    .lane_data      (lane_data),
    .overflow_close (overflow_close),
    .overflow_flag  (overflow_flag),
    .overflow_tag   (overflow_tag)
  );

  // WINDOW MAP AND BIND
  logic                                     arm_valid;
  logic [7:0]                               arm_tag;
  logic                                     arm_slot_written;
  logic                                     arm_done;
  logic                                     arm_refused;
  logic [6:0]                               query_slot;
  logic                                     query_in_use;
  logic                                     oldest_valid;
  logic [NUM_ENTRIES-1:0]                   oldest;
  logic [7:0]                               oldest_tag;
  logic                                     bind_fire;
  logic [CONTEXT_BITS-1:0]                  bind_context;
  logic [NUM_ENTRIES-1:0]                   retire_entry;
  logic [NUM_ENTRIES-1:0]                   stage_close;
  logic [NUM_ENTRIES-1:0]                   desc_close;
  logic [3:0]                               waiting;

  agu_window_map #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .NUM_ENTRIES  (NUM_ENTRIES),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_map (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .arm_valid        (arm_valid),
    .arm_tag          (arm_tag),
    .arm_slot_written (arm_slot_written),
    .arm_done         (arm_done),
    .arm_refused      (arm_refused),
    .query_slot       (query_slot),
    .query_in_use     (query_in_use),
    .oldest_valid     (oldest_valid),
    .oldest           (oldest),
    .oldest_tag       (oldest_tag),
    .bind_fire        (bind_fire),
    .bind_context     (bind_context),
    .retire_entry     (retire_entry),
    .overflow_close   (overflow_close),
    .stage_close      (stage_close),
    .desc_close       (desc_close),
    .entry_valid      (entry_valid),
    .entry_bound      (entry_bound),
    .entry_context    (entry_context),
    .entry_tag        (entry_tag),
    .entry_closing    (entry_closing),
    .entry_freeing    (entry_freeing),
    .waiting          (waiting)
  );

  logic                                     bind_req;
  logic [6:0]                               bind_slot;
  logic                                     bind_rsp_valid;
  logic [127:0]                             bind_rsp_data;
  logic [NUM_CONTEXTS-1:0]                  context_live;
  logic [NUM_CONTEXTS-1:0]                  context_done;
  logic [NUM_CONTEXTS-1:0]                  context_bound;
  logic [NUM_CONTEXTS-1:0][7:0]             context_tag;
  logic [NUM_CONTEXTS-1:0]                  walk_arriving;
  logic [NUM_CONTEXTS-1:0]                  walk_load;
  logic [NUM_CONTEXTS-1:0]                  walk_clear;
  logic [10:0]                              load_base;
  logic [1:0]                               load_size;
  logic [11:0]                              load_count0;
  logic [11:0]                              load_count1;
  logic [11:0]                              load_count2;
  logic [10:0]                              load_stride0;
  logic [10:0]                              load_stride1;
  logic [10:0]                              load_stride2;
  logic                                     desc_bad_flag;
  logic [7:0]                               desc_bad_tag;

  agu_sequencer #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .NUM_ENTRIES  (NUM_ENTRIES),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_sequencer (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .oldest_valid   (oldest_valid),
    .oldest         (oldest),
    .oldest_tag     (oldest_tag),
    .entry_freeing  (entry_freeing),
    .bind_fire      (bind_fire),
    .bind_context   (bind_context),
    .retire_entry   (retire_entry),
    .desc_close     (desc_close),
    .bind_req       (bind_req),
    .bind_slot      (bind_slot),
    .bind_rsp_valid (bind_rsp_valid),
    .bind_rsp_data  (bind_rsp_data),
    .context_done   (context_done),
    .context_bound  (context_bound),
    .context_tag    (context_tag),
    .walk_arriving  (walk_arriving),
    .walk_load      (walk_load),
    .walk_clear     (walk_clear),
    .load_base      (load_base),
    .load_size      (load_size),
    .load_count0    (load_count0),
    .load_count1    (load_count1),
    .load_count2    (load_count2),
    .load_stride0   (load_stride0),
    .load_stride1   (load_stride1),
    .load_stride2   (load_stride2),
    .desc_bad_flag  (desc_bad_flag),
    .desc_bad_tag   (desc_bad_tag)
  );

  // CONTEXT MATCH
  logic [3:0]                               stage_valid;
  logic [3:0][NUM_ENTRIES-1:0]              stage_entry;
  logic [3:0][63:0]                         stage_data;
  logic                                     replay_go;
  logic [3:0]                               replay_valid;
  logic [3:0][CONTEXT_BITS-1:0]             replay_context;
  logic [3:0][63:0]                         replay_data;
  logic [3:0]                               walk_valid;
  logic [3:0][CONTEXT_BITS-1:0]             walk_context;
  logic [3:0][1:0]                          walk_rank;
  logic [NUM_CONTEXTS-1:0][2:0]             context_take;
  logic                                     walk_replay;
  logic [3:0][63:0]                         walk_data;
  logic                                     late_match_flag;
  logic [7:0]                               late_match_tag;

  agu_context_match #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .NUM_ENTRIES  (NUM_ENTRIES),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_match (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane_valid     (lane_valid),
    .lane_entry     (lane_entry),
    .lane_data      (lane_data),
    .overflow_close (overflow_close),
    .entry_valid    (entry_valid),
    .entry_bound    (entry_bound),
    .entry_closing  (entry_closing),
    .entry_draining (entry_draining),
    .entry_context  (entry_context),
    .entry_tag      (entry_tag),
    .context_done   (context_done),
    .stage_valid    (stage_valid),
    .stage_entry    (stage_entry),
    .replay_go      (replay_go),
    .replay_valid   (replay_valid),
    .replay_context (replay_context),
    .walk_valid     (walk_valid),
    .walk_context   (walk_context),
    .walk_rank      (walk_rank),
    .context_take   (context_take),
    .walk_replay    (walk_replay),
    .walk_data      (walk_data),
    .late_flag      (late_match_flag),
    .late_tag       (late_match_tag)
  );

  // STAGING
  logic [6:0]                               staged_rows;
  logic                                     staging_busy;
  logic                                     full_flag;
  logic [7:0]                               full_tag;
  logic                                     windows_flag;
  logic [7:0]                               windows_tag;

  agu_staging #(
    .NUM_ENTRIES  (NUM_ENTRIES),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_staging (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .lane_valid     (lane_valid),
    .stage_valid    (stage_valid),
    .stage_entry    (stage_entry),
    .stage_data     (stage_data),
    .entry_valid    (entry_valid),
    .entry_bound    (entry_bound),
    .entry_context  (entry_context),
    .entry_tag      (entry_tag),
    .entry_draining (entry_draining),
    .stage_close    (stage_close),
    .replay_go      (replay_go),
    .replay_valid   (replay_valid),
    .replay_context (replay_context),
    .replay_data    (replay_data),
    .staged_rows    (staged_rows),
    .busy           (staging_busy),
    .full_flag      (full_flag),
    .full_tag       (full_tag),
    .windows_flag   (windows_flag),
    .windows_tag    (windows_tag)
  );

  // CONTEXTS
  logic [NUM_CONTEXTS-1:0][2:0]             context_beat;
  logic [NUM_CONTEXTS-1:0][1:0]             context_size;
  logic [NUM_CONTEXTS-1:0][10:0]            context_base;
  logic [NUM_CONTEXTS-1:0][3:0][10:0]       element_part0;
  logic [NUM_CONTEXTS-1:0][3:0][10:0]       element_part1;
  logic [NUM_CONTEXTS-1:0][3:0][10:0]       element_part2;
  logic [NUM_CONTEXTS-1:0][3:0]             element_past;

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context
    agu_context_walk u_walk (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .scan_en      (scan_en),
      .arriving     (walk_arriving[c]),
      .load         (walk_load[c]),
      .load_base    (load_base),
      .load_size    (load_size),
      .load_count0  (load_count0),
      .load_count1  (load_count1),
      .load_count2  (load_count2),
      .load_stride0 (load_stride0),
      .load_stride1 (load_stride1),
      .load_stride2 (load_stride2),
      .clear        (walk_clear[c]),
      .take         (context_take[c]),
      .live         (context_live[c]),
      .done         (context_done[c]),
      .beat         (context_beat[c]),
      .size         (context_size[c]),
      .base         (context_base[c]),
      .element_part0   (element_part0[c]),
      .element_part1   (element_part1[c]),
      .element_part2   (element_part2[c]),
      .element_past    (element_past[c])
    );
  end

  // ADDRESS
  logic [3:0][7:0]                          bank_select;
  logic [3:0][7:0]                          bank_row;
  logic [3:0][63:0]                         bank_data;
  logic                                     address_busy;
  logic                                     late_walk_flag;
  logic [7:0]                               late_walk_tag;
  logic                                     conflict_flag;
  logic [7:0]                               conflict_tag;

  agu_address #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_address (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .walk_valid    (walk_valid),
    .walk_context  (walk_context),
    .walk_rank     (walk_rank),
    .walk_replay   (walk_replay),
    .walk_data     (walk_data),
    .replay_data   (replay_data),
    .context_live  (context_live),
    .context_done  (context_done),
    .context_beat  (context_beat),
    .context_size  (context_size),
    .context_base  (context_base),
    .context_tag   (context_tag),
    .element_part0    (element_part0),
    .element_part1    (element_part1),
    .element_part2    (element_part2),
    .element_past     (element_past),
    .bank_select   (bank_select),
    .bank_row      (bank_row),
    .bank_data     (bank_data),
    .stage_data    (stage_data),
    .busy          (address_busy),
    .late_flag     (late_walk_flag),
    .late_tag      (late_walk_tag),
    .conflict_flag (conflict_flag),
    .conflict_tag  (conflict_tag)
  );

  // CROSSBAR AND LANDING MEMORY
  logic [7:0]                               wr_en;
  logic [7:0][7:0]                          wr_row;
  logic [7:0][63:0]                         wr_data;

  agu_crossbar u_crossbar (
    .bank_select (bank_select),
    .bank_row    (bank_row),
    .bank_data   (bank_data),
    .wr_en       (wr_en),
    .wr_row      (wr_row),
    .wr_data     (wr_data)
  );

  agu_landing u_landing (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .wr_en        (wr_en),
    .wr_row       (wr_row),
    .wr_data      (wr_data),
    .rd_req_valid (rd_req_valid),
    .rd_req_ready (rd_req_ready),
    .rd_req_addr  (rd_req_addr),
    .rd_rsp_valid (rd_rsp_valid),
    .rd_rsp_ready (rd_rsp_ready),
    .rd_rsp_data  (rd_rsp_data)
  );

  // DESCRIPTOR TABLE
  logic                                     desc_valid;
  logic                                     desc_write;
  logic [6:0]                               desc_slot;
  logic [1:0]                               desc_word;
  logic [31:0]                              desc_wdata;
  logic                                     desc_done;
  logic [31:0]                              desc_rdata;
  logic [127:0]                             slot_valid;

  agu_desc_table u_desc (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .bind_req       (bind_req),
    .bind_slot      (bind_slot),
    .bind_rsp_valid (bind_rsp_valid),
    .bind_rsp_data  (bind_rsp_data),
    .cfg_valid      (desc_valid),
    .cfg_write      (desc_write),
    .cfg_slot       (desc_slot),
    .cfg_word       (desc_word),
    .cfg_wdata      (desc_wdata),
    .cfg_done       (desc_done),
    .cfg_rdata      (desc_rdata),
    .slot_valid     (slot_valid)
  );

  // REGISTERS AND STATUS
  // Done waits for every armed window and every beat still in the pipeline.
  logic                                     tile_idle;

  assign tile_idle = ~(|entry_valid) & ~staging_busy & ~(|lane_valid) & ~(|walk_valid) &
                     ~(|stage_valid) & ~walk_replay & ~address_busy;

  agu_tile_regs #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .NUM_ENTRIES  (NUM_ENTRIES)
  ) u_regs (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_rdata    (cfg_rsp_rdata),
    .cfg_rsp_err      (cfg_rsp_err),
    .arm_valid        (arm_valid),
    .arm_tag          (arm_tag),
    .arm_slot_written (arm_slot_written),
    .arm_done         (arm_done),
    .arm_refused      (arm_refused),
    .query_slot       (query_slot),
    .query_in_use     (query_in_use),
    .desc_valid       (desc_valid),
    .desc_write       (desc_write),
    .desc_slot        (desc_slot),
    .desc_word        (desc_word),
    .desc_wdata       (desc_wdata),
    .desc_done        (desc_done),
    .desc_rdata       (desc_rdata),
    .slot_valid       (slot_valid),
    .entry_valid      (entry_valid),
    .entry_tag        (entry_tag),
    .waiting          (waiting),
    .context_bound    (context_bound),
    .staged_rows      (staged_rows),
    .tile_idle        (tile_idle),
    .desc_bad_flag    (desc_bad_flag),
    .desc_bad_tag     (desc_bad_tag),
    .overflow_flag    (overflow_flag),
    .overflow_tag     (overflow_tag),
    .full_flag        (full_flag),
    .full_tag         (full_tag),
    .windows_flag     (windows_flag),
    .windows_tag      (windows_tag),
    .late_match_flag  (late_match_flag),
    .late_match_tag   (late_match_tag),
    .late_walk_flag   (late_walk_flag),
    .late_walk_tag    (late_walk_tag),
    .conflict_flag    (conflict_flag),
    .conflict_tag     (conflict_tag),
    .stat_done        (stat_done),
    .stat_err         (stat_err)
  );

  // SCAN
  // Chains are stitched after synthesis. scan_en also opens every clock gate.
  logic unused_scan;

  assign scan_out    = 6'b0;
  assign unused_scan = ^scan_in;

endmodule
