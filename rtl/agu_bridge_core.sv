// Configuration bridge, core half: tile requests, EXCH_CLOSE and GROUP_STATUS.
module agu_bridge_core (
  input  logic         core_clk,
  input  logic         core_rst_n,        // synchronized core reset
  input  logic         scan_en,
  input  logic         cfg_phase,         // cfg_clk is high, so the next core edge is a falling one

  // CFG HALF
  input  logic         req,               // level, held until ack or until the link drops
  input  logic         req_group,
  input  logic         req_write,
  input  logic [2:0]   req_tile,
  input  logic [9:0]   req_addr,
  input  logic [31:0]  req_wdata,
  output logic         core_ready,
  output logic         core_linked,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         ack_err,
  output logic [7:0]   status_err,
  output logic         status_end,

  // STATIONS
  output logic [7:0]   tile_req_valid,    // one bit for each tile
  output logic         tile_req_write,
  output logic [9:0]   tile_req_addr,
  output logic [31:0]  tile_req_wdata,
  input  logic         west_rsp_valid,    // stations 0 and 1
  input  logic [31:0]  west_rsp_rdata,
  input  logic         west_rsp_err,
  input  logic         east_rsp_valid,    // stations 3 and 2
  input  logic [31:0]  east_rsp_rdata,
  input  logic         east_rsp_err,
  input  logic [7:0]   stat_done,
  input  logic [7:0]   stat_err,

  // GROUP STATE
  input  logic         sync_req,
  output logic         closed
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    DONE
  } state_t;

  localparam logic [9:0] ARM_ADDR = 10'h200;

  logic        rst_q;
  state_t      state_q;
  state_t      state_next;
  logic        linked_q;
  logic        linked_next;
  logic        closed_q;
  logic        closed_next;
  logic [7:0]  valid_next;
  logic [31:0] rdata_q;
  logic [31:0] rdata_next;
  logic        err_q;
  logic        err_next;
  logic [7:0]  done_q;
  logic [7:0]  tile_err_q;
  logic [7:0]  tile_err_next;
  logic        sync_q;
  logic [31:0] group_status;
  logic        take;
  logic        arm;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        rsp_err;

  // RESET STAGE
  always_ff @(posedge core_clk) begin
    rst_q <= core_rst_n;
  end

  // STATUS SETTLE
  // The tiles leave a core reset one edge after rst_q, and their stat_done
  // reaches done_q two edges later. The core half takes no request until then,
  // so that a GROUP_STATUS read just after a reset sees the tiles idle.
  logic [2:0] settle_q;

  always_ff @(posedge core_clk) begin
    settle_q <= {settle_q[1:0], rst_q};
  end

  // STATUS
  assign tile_err_next = rst_q ? stat_err : '0;

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      done_q <= '0;
      sync_q <= 1'b0;
    end else begin
      done_q <= stat_done;
      sync_q <= sync_req;
    end
  end

  always_ff @(posedge core_clk) begin
    tile_err_q <= tile_err_next;
  end

  assign group_status = {14'b0, closed_q, sync_q, tile_err_q, done_q};
  assign closed = closed_q;

  // LINK
  // A core reset drops the link while req is high, and the link returns only
  // once req has been seen low. The cfg half answers a request that the reset
  // caught with SLVERR, and the core half never serves it after the reset.
  assign linked_next = !req || (linked_q && rst_q);

  always_ff @(posedge core_clk) begin
    linked_q <= linked_next;
  end

  // RESPONSE
  // Both chains carry zero outside a response, and one request is outstanding.
  assign rsp_valid = west_rsp_valid || east_rsp_valid;
  assign rsp_rdata = west_rsp_rdata | east_rsp_rdata;
  assign rsp_err = west_rsp_err || east_rsp_err;

  // SEQUENCE
  assign take = (state_q == IDLE) && req && linked_q;
  assign arm = req_write && (req_addr == ARM_ADDR);

  always_comb begin
    state_next = state_q;
    closed_next = closed_q;
    valid_next = '0;
    rdata_next = rdata_q;
    err_next = err_q;
    if (!rst_q) begin
      state_next = IDLE;
      closed_next = 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (take && req_group) begin
            state_next = DONE;
            rdata_next = req_write ? '0 : group_status;
            err_next = 1'b0;
            if (req_write && req_wdata[0])
              closed_next = 1'b1;
          end else if (take) begin
            state_next = BUSY;
            valid_next[req_tile] = 1'b1;
            if (arm)
              closed_next = 1'b0;
          end
        end
        BUSY: begin
          if (rsp_valid) begin
            state_next = DONE;
            rdata_next = rsp_rdata;
            err_next = rsp_err;
          end
        end
        default: begin
          // Only a cfg reset lowers req before the answer. Its request, orphaned,
          // still completes in the tile, and the answer is dropped here.
          if (!req)
            state_next = IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    state_q <= state_next;
    closed_q <= closed_next;
    tile_req_valid <= valid_next;
  end

  // The answer changes only at a taken access or a tile's response.
  logic answer_enable;
  logic answer_clk;

  assign answer_enable = take || (state_q == BUSY) || !rst_q;

  agu_clock_gate u_answer_gate (
    .clk       (core_clk),
    .enable    (answer_enable),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    rdata_q <= rdata_next;
    err_q <= err_next;
  end

  // REQUEST TO THE STATIONS
  logic request_enable;
  logic request_clk;

  assign request_enable = (take && !req_group) || !rst_q;

  agu_clock_gate u_request_gate (
    .clk       (core_clk),
    .enable    (request_enable),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (take && !req_group) begin
      tile_req_write <= req_write;
      tile_req_addr <= req_addr;
      tile_req_wdata <= req_wdata;
    end
  end

  // TOWARD THE CFG HALF
  // These registers load only at core edges that are falling edges of cfg_clk,
  // so they never change at a cfg_clk rising edge. Simulation, where cfg_clk
  // rises a delta after the core registers update, then agrees with the silicon.
  // They load the state that the core registers take at the same edge.
  always_ff @(posedge core_clk) begin
    if (cfg_phase) begin
      core_ready <= core_rst_n && settle_q[2] && linked_next && (state_next == IDLE);
      core_linked <= linked_next;
      ack <= (state_next == DONE);
      ack_rdata <= rdata_next;
      ack_err <= err_next;
      status_err <= tile_err_next;
      status_end <= rst_q && sync_req;
    end
  end

  // CHECKS
  // The registers start random, so the checks wait for a first cycle in
  // reset. Only assertion code writes the flag, and synthesis builds nothing
  // for it. A closed gate may only drop edges at which its registers hold.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    assert (core_rst_n !== 1'b0) else reset_seen <= 1'b1;
    if (reset_seen) begin
      assert (answer_enable || ((rdata_next === rdata_q) && (err_next === err_q)));
      assert (request_enable || (rst_q && !(take && !req_group)));
    end
  end

endmodule
