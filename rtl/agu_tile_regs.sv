// Tile registers: configuration decode, arm, status, error flags and descriptor access.
module agu_tile_regs #(
  parameter int NUM_CONTEXTS = 4,
  parameter int NUM_ENTRIES  = 12
) (
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           scan_en,

  // CONFIGURATION PORT
  input  logic                           cfg_req_valid,
  input  logic                           cfg_req_write,
  input  logic [9:0]                     cfg_req_addr,
  input  logic [31:0]                    cfg_req_wdata,
  output logic                           cfg_rsp_valid,
  output logic [31:0]                    cfg_rsp_rdata,
  output logic                           cfg_rsp_err,

  // ARM
  output logic                           arm_valid,
  output logic [7:0]                     arm_tag,
  output logic                           arm_slot_written,
  input  logic                           arm_done,
  input  logic                           arm_refused,
  output logic [6:0]                     query_slot,
  input  logic                           query_in_use,

  // DESCRIPTOR TABLE
  output logic                           desc_valid,
  output logic                           desc_write,
  output logic [6:0]                     desc_slot,
  output logic [1:0]                     desc_word,
  output logic [31:0]                    desc_wdata,
  input  logic                           desc_done,
  input  logic [31:0]                    desc_rdata,
  input  logic [127:0]                   slot_valid,

  // WINDOW AND TILE STATE
  input  logic [NUM_ENTRIES-1:0]         entry_valid,
  input  logic [NUM_ENTRIES-1:0][7:0]    entry_tag,
  input  logic [3:0]                     waiting,
  input  logic [NUM_CONTEXTS-1:0]        context_bound,
  input  logic [6:0]                     staged_rows,
  input  logic                           tile_idle,

  // WINDOW FLAGS
  input  logic                           desc_bad_flag,
  input  logic [7:0]                     desc_bad_tag,
  input  logic                           overflow_flag,
  input  logic [7:0]                     overflow_tag,
  input  logic                           full_flag,
  input  logic [7:0]                     full_tag,
  input  logic                           windows_flag,
  input  logic [7:0]                     windows_tag,
  input  logic                           late_match_flag,
  input  logic [7:0]                     late_match_tag,
  input  logic                           late_walk_flag,
  input  logic [7:0]                     late_walk_tag,
  input  logic                           conflict_flag,
  input  logic [7:0]                     conflict_tag,

  // STATUS
  output logic                           stat_done,
  output logic                           stat_err
);

  localparam logic [9:0] ADDR_ARM       = 10'h200;
  localparam logic [9:0] ADDR_MAP_FIRST = 10'h204;
  localparam logic [9:0] ADDR_MAP_LAST  = 10'h20B;
  localparam logic [9:0] ADDR_STATUS    = 10'h210;
  localparam logic [9:0] ADDR_ERROR     = 10'h211;
  localparam logic [9:0] ADDR_ERROR_TAG = 10'h212;
  localparam int         SCAN_BITS      = $clog2(NUM_ENTRIES);
  localparam int         SCAN_ENTRIES   = 1 << SCAN_BITS;

  typedef enum logic [1:0] {
    IDLE,
    DESC_WAIT,
    ARM_WAIT,
    MAP_SCAN
  } state_t;

  state_t                 state_q;
  logic                   pending_q;
  logic                   write_q;
  logic [9:0]             addr_q;
  logic [31:0]            wdata_q;
  logic                   slot_written_q;
  logic [SCAN_BITS-1:0]   scan_q;

  logic                   rsp_valid_q;
  logic [31:0]            rsp_rdata_q;
  logic                   rsp_err_q;

  logic [7:0]             error_q;
  logic                   tag_valid_q;
  logic [7:0]             tag_q;
  logic                   done_q;
  logic                   err_q;

  logic                   is_desc;
  logic                   is_arm;
  logic                   is_map;
  logic                   is_status;
  logic                   is_error;
  logic                   is_error_tag;
  logic                   mapped;
  logic                   start;
  logic                   unmapped_refuse;
  logic                   slot_refuse;
  logic                   respond;
  logic [31:0]            read_value;
  logic [3:0]             bound_count;
  logic [2:0]             map_word;
  logic [SCAN_ENTRIES-1:0]      scan_valid;
  logic [SCAN_ENTRIES-1:0][7:0] scan_tag;
  logic                   scan_hit;
  logic                   scan_last;

  // REQUEST
  // At most one request is outstanding, so the request registers hold still
  // until the response.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= cfg_req_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_req_valid) begin
      write_q <= cfg_req_write;
      addr_q  <= cfg_req_addr;
      wdata_q <= cfg_req_wdata;
    end
  end

  // DECODE
  assign is_desc      = ~addr_q[9];
  assign is_arm       = addr_q == ADDR_ARM;
  assign is_map       = (addr_q >= ADDR_MAP_FIRST) & (addr_q <= ADDR_MAP_LAST);
  assign is_status    = addr_q == ADDR_STATUS;
  assign is_error     = addr_q == ADDR_ERROR;
  assign is_error_tag = addr_q == ADDR_ERROR_TAG;
  assign mapped       = is_desc | is_arm | is_map | is_status | is_error | is_error_tag;

  assign query_slot      = addr_q[8:2];
  assign start           = pending_q & (state_q == IDLE);
  assign unmapped_refuse = start & ~mapped;
  assign slot_refuse     = start & is_desc & write_q & query_in_use;

  // STATUS
  always_comb begin
    bound_count = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      bound_count = bound_count + {3'd0, context_bound[c]};
    end
  end

  always_comb begin
    read_value = '0;
    if (is_arm) read_value[3:0] = waiting;
    if (is_status) read_value = {9'd0, staged_rows, 4'd0, bound_count, 7'd0, done_q};
    if (is_error) read_value[7:0] = error_q;
    if (is_error_tag) read_value[8:0] = {tag_valid_q, tag_q & {8{tag_valid_q}}};
  end

  // WINDOW MAP WORD
  // The word is gathered one entry a cycle, which keeps a 256-bit map out of
  // the tile. The scan counter runs on outside a scan, so the entries are
  // padded with empty ones up to its full range.
  assign map_word   = 3'(addr_q - ADDR_MAP_FIRST);
  assign scan_valid = SCAN_ENTRIES'(entry_valid);
  assign scan_tag   = (SCAN_ENTRIES * 8)'(entry_tag);
  assign scan_hit   = scan_valid[scan_q] & (scan_tag[scan_q][7:5] == map_word);
  assign scan_last  = scan_q == SCAN_BITS'(NUM_ENTRIES - 1);

  // SEQUENCE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state_q    <= IDLE;
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start & mapped & ~slot_refuse) begin
            if (is_desc) begin
              state_q    <= DESC_WAIT;
              desc_valid <= 1'b1;
            end else if (is_arm & write_q) begin
              state_q <= ARM_WAIT;
            end else if (is_map & ~write_q) begin
              state_q <= MAP_SCAN;
            end
          end
        end
        DESC_WAIT: begin
          if (desc_done) state_q <= IDLE;
        end
        ARM_WAIT: begin
          if (arm_done) state_q <= IDLE;
        end
        default: begin
          if (scan_last) state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      slot_written_q <= slot_valid[wdata_q[6:0]];
      scan_q         <= '0;
    end else begin
      scan_q <= scan_q + SCAN_BITS'(1);
    end
  end

  assign arm_valid        = state_q == ARM_WAIT;
  assign arm_tag          = wdata_q[7:0];
  assign arm_slot_written = slot_written_q;

  assign desc_write = write_q;
  assign desc_slot  = addr_q[8:2];
  assign desc_word  = addr_q[1:0];
  assign desc_wdata = wdata_q;

  // RESPONSE
  assign respond = (start & (~mapped | slot_refuse | ~(is_desc | (is_arm & write_q) | (is_map & ~write_q)))) |
                   ((state_q == DESC_WAIT) & desc_done) |
                   ((state_q == ARM_WAIT) & arm_done) |
                   ((state_q == MAP_SCAN) & scan_last);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= respond;
    end
  end

  // The response data and error change only while a request is pending or
  // in progress.
  logic response_enable;
  logic response_clk;

  assign response_enable = pending_q | (state_q != IDLE) | ~core_rst_n;

  agu_clock_gate u_response_gate (
    .clk       (core_clk),
    .enable    (response_enable),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!core_rst_n) begin
      rsp_err_q   <= 1'b0;
      rsp_rdata_q <= '0;
    end else if (start) begin
      rsp_err_q   <= unmapped_refuse | slot_refuse;
      rsp_rdata_q <= (mapped & ~write_q) ? read_value : 32'd0;
    end else if (state_q == DESC_WAIT) begin
      rsp_rdata_q <= write_q ? 32'd0 : desc_rdata;
    end else if (state_q == ARM_WAIT) begin
      rsp_err_q <= arm_refused;
    end else if (state_q == MAP_SCAN) begin
      if (scan_hit) rsp_rdata_q[scan_tag[scan_q][4:0]] <= 1'b1;
    end
  end

  assign cfg_rsp_valid = rsp_valid_q;
  assign cfg_rsp_rdata = rsp_rdata_q;
  assign cfg_rsp_err   = rsp_err_q;

  // ERROR FLAGS
  logic [7:0] error_clear;
  logic [7:0] error_set;
  logic [7:0] error_kept;
  logic [7:0] window_tag;
  logic       tag_load;

  assign error_clear = (start & is_error & write_q) ? wdata_q[7:0] : 8'd0;

  assign error_set = {conflict_flag,
                      late_match_flag | late_walk_flag,
                      windows_flag,
                      full_flag,
                      overflow_flag,
                      desc_bad_flag,
                      unmapped_refuse | slot_refuse,
                      (state_q == ARM_WAIT) & arm_done & arm_refused};

  assign error_kept = error_q & ~error_clear;

  // Of flags raised in one cycle, the lowest bit names the window.
  always_comb begin
    window_tag = conflict_tag;
    if (late_walk_flag) window_tag = late_walk_tag;
    if (late_match_flag) window_tag = late_match_tag;
    if (windows_flag) window_tag = windows_tag;
    if (full_flag) window_tag = full_tag;
    if (overflow_flag) window_tag = overflow_tag;
    if (desc_bad_flag) window_tag = desc_bad_tag;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      error_q     <= '0;
      tag_valid_q <= 1'b0;
      done_q      <= 1'b0;
      err_q       <= 1'b0;
    end else begin
      error_q <= error_kept | error_set;
      if ((error_kept == 8'd0) | ~tag_valid_q) begin
        tag_valid_q <= |error_set[7:2];
      end
      done_q <= tile_idle;
      err_q  <= |(error_kept | error_set);
    end
  end

  // The tag is taken by the first window flag after ERROR was all clear.
  logic tag_enable;
  logic tag_clk;

  assign tag_load   = ((error_kept == 8'd0) | ~tag_valid_q) & (|error_set[7:2]);
  assign tag_enable = tag_load | ~core_rst_n;

  agu_clock_gate u_tag_gate (
    .clk       (core_clk),
    .enable    (tag_enable),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (tag_load) begin
      tag_q <= window_tag;
    end
  end

  assign stat_done = done_q;
  assign stat_err  = err_q;

  // CHECKS
  // The registers start random, so the checks wait for a first cycle in
  // reset. Only assertion code writes the flag, and synthesis builds nothing
  // for it. Each gate must be open in reset and whenever its registers
  // change.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    assert (core_rst_n !== 1'b0) else reset_seen <= 1'b1;
    if (reset_seen) begin
      assert (response_enable || (core_rst_n && !start && (state_q == IDLE)));
      assert (tag_enable || (core_rst_n && !tag_load));
    end
  end

endmodule
