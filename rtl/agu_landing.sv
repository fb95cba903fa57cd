// Landing memory of eight 64-bit banks with the crossbar write port and the 128-bit read port.
module agu_landing (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  // CROSSBAR WRITE PORT
  input  logic [7:0]       wr_en,
  input  logic [7:0][7:0]  wr_row,
  input  logic [7:0][63:0] wr_data,

  // READ PORT
  input  logic             rd_req_valid,
  output logic             rd_req_ready,
  input  logic [9:0]       rd_req_addr,
  output logic             rd_rsp_valid,
  input  logic             rd_rsp_ready,
  output logic [127:0]     rd_rsp_data
);

  localparam int MAX_OUTSTANDING = 3;   // hold entry and two skid entries

  logic             req_valid;
  logic             req_ready;
  logic [9:0]       req_addr;
  logic [1:0]       req_pair;
  logic [7:0]       req_row;

  logic [1:0]       outstanding_q;
  logic             rsp_room;
  logic [3:0]       pair_try;
  logic [3:0]       pair_busy;
  logic             issue;
  logic             issue_q;
  logic [1:0]       issue_pair_q;

  logic [7:0]       bank_ce;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][63:0] bank_rdata;

  logic [127:0]     arrive_data;
  logic             hold_valid_q;
  logic             hold_load;
  logic [127:0]     hold_q;
  logic             rsp_in_valid;
  logic             rsp_in_ready;
  logic [127:0]     rsp_in_data;
  logic             rsp_pop;

  // REQUEST SKID
  agu_skid #(
    .WIDTH (10)
  ) u_req_skid (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_valid  (rd_req_valid),
    .in_ready  (rd_req_ready),
    .in_data   (rd_req_addr),
    .out_valid (req_valid),
    .out_ready (req_ready),
    .out_data  (req_addr)
  );

  assign req_pair = req_addr[1:0];
  assign req_row  = req_addr[9:2];

  // READ ISSUE
  // A read counts as outstanding from its issue until its response leaves,
  // and none is tried at the limit. The count is a register, which keeps the
  // late rd_rsp_ready away from the bank pins.
  assign rsp_room = outstanding_q != 2'(MAX_OUTSTANDING);

  always_comb begin
    pair_try = '0;
    pair_try[req_pair] = req_valid & rsp_room;
  end

  assign pair_busy[0] = wr_en[0] | wr_en[1];
  assign pair_busy[1] = wr_en[2] | wr_en[3];
  assign pair_busy[2] = wr_en[4] | wr_en[5];
  assign pair_busy[3] = wr_en[6] | wr_en[7];

  assign issue     = |(pair_try & ~pair_busy);
  assign req_ready = issue;

  // BANK PINS
  assign bank_ce[0] = wr_en[0] | (pair_try[0] & ~wr_en[1]);
  assign bank_ce[1] = wr_en[1] | (pair_try[0] & ~wr_en[0]);
  assign bank_ce[2] = wr_en[2] | (pair_try[1] & ~wr_en[3]);
  assign bank_ce[3] = wr_en[3] | (pair_try[1] & ~wr_en[2]);
  assign bank_ce[4] = wr_en[4] | (pair_try[2] & ~wr_en[5]);
  assign bank_ce[5] = wr_en[5] | (pair_try[2] & ~wr_en[4]);
  assign bank_ce[6] = wr_en[6] | (pair_try[3] & ~wr_en[7]);
  assign bank_ce[7] = wr_en[7] | (pair_try[3] & ~wr_en[6]);

  // The crossbar row and data arrive late, so they pass at most a 2:1 mux.
  assign bank_addr[0] = wr_en[0] ? wr_row[0] : req_row;
  assign bank_addr[1] = wr_en[1] ? wr_row[1] : req_row;
  assign bank_addr[2] = wr_en[2] ? wr_row[2] : req_row;
  assign bank_addr[3] = wr_en[3] ? wr_row[3] : req_row;
  assign bank_addr[4] = wr_en[4] ? wr_row[4] : req_row;
  assign bank_addr[5] = wr_en[5] ? wr_row[5] : req_row;
  assign bank_addr[6] = wr_en[6] ? wr_row[6] : req_row;
  assign bank_addr[7] = wr_en[7] ? wr_row[7] : req_row;

  // BANKS
  agu_sram_256x64 u_bank0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (wr_en[0]),
    .addr    (bank_addr[0]),
    .wdata   (wr_data[0]),
    .rdata   (bank_rdata[0])
  );

  agu_sram_256x64 u_bank1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (wr_en[1]),
    .addr    (bank_addr[1]),
    .wdata   (wr_data[1]),
    .rdata   (bank_rdata[1])
  );

  agu_sram_256x64 u_bank2 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (wr_en[2]),
    .addr    (bank_addr[2]),
    .wdata   (wr_data[2]),
    .rdata   (bank_rdata[2])
  );

  agu_sram_256x64 u_bank3 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (wr_en[3]),
    .addr    (bank_addr[3]),
    .wdata   (wr_data[3]),
    .rdata   (bank_rdata[3])
  );

  agu_sram_256x64 u_bank4 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (bank_ce[4]),
    .we      (wr_en[4]),
    .addr    (bank_addr[4]),
    .wdata   (wr_data[4]),
    .rdata   (bank_rdata[4])
  );

  agu_sram_256x64 u_bank5 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (bank_ce[5]),
    .we      (wr_en[5]),
    .addr    (bank_addr[5]),
    .wdata   (wr_data[5]),
    .rdata   (bank_rdata[5])
  );

  agu_sram_256x64 u_bank6 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (bank_ce[6]),
    .we      (wr_en[6]),
    .addr    (bank_addr[6]),
    .wdata   (wr_data[6]),
    .rdata   (bank_rdata[6])
  );

  agu_sram_256x64 u_bank7 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (bank_ce[7]),
    .we      (wr_en[7]),
    .addr    (bank_addr[7]),
    .wdata   (wr_data[7]),
    .rdata   (bank_rdata[7])
  );

  // READ IN FLIGHT
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_q <= 1'b0;
    end else begin
      issue_q <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      issue_pair_q <= req_pair;
    end
  end

  always_comb begin
    case (issue_pair_q)
      2'd0:    arrive_data = {bank_rdata[1], bank_rdata[0]};
      2'd1:    arrive_data = {bank_rdata[3], bank_rdata[2]};
      2'd2:    arrive_data = {bank_rdata[5], bank_rdata[4]};
      default: arrive_data = {bank_rdata[7], bank_rdata[6]};
    endcase
  end

  // RESPONSE HOLD
  // A bank cannot hold its output while it is written, so a response that
  // meets a full skid buffer waits here. At most three reads are outstanding,
  // so the hold entry and the skid buffer never overflow.
  assign rsp_in_valid = hold_valid_q | issue_q;
  assign rsp_in_data  = hold_valid_q ? hold_q : arrive_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= hold_valid_q ? (issue_q | ~rsp_in_ready) : (issue_q & ~rsp_in_ready);
    end
  end

  logic hold_enable;
  logic hold_clk;

  assign hold_load   = issue_q & (hold_valid_q | ~rsp_in_ready);
  assign hold_enable = hold_load | ~core_rst_n;

  agu_clock_gate u_hold_gate (
    .clk       (core_clk),
    .enable    (hold_enable),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (hold_load) begin
      hold_q <= arrive_data;
    end
  end

  // RESPONSE SKID
  agu_skid #(
    .WIDTH (128)
  ) u_rsp_skid (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_valid  (rsp_in_valid),
    .in_ready  (rsp_in_ready),
    .in_data   (rsp_in_data),
    .out_valid (rd_rsp_valid),
    .out_ready (rd_rsp_ready),
    .out_data  (rd_rsp_data)
  );

  // The registers start random, so the checks wait for a first cycle in
  // reset. Only assertion code writes the flag, and synthesis builds nothing
  // for it. The guard is sampled with the check, because a disable would see
  // the reset as it is after the edge.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    assert (core_rst_n !== 1'b0) else reset_seen <= 1'b1;
    if (reset_seen) begin
      assert (hold_enable || (core_rst_n && !hold_load));
    end
  end

  hold_overflow: assert property (@(posedge core_clk) (core_rst_n === 1'b1) && reset_seen |->
    !(issue_q & hold_valid_q & ~rsp_in_ready));

  // OUTSTANDING READS
  assign rsp_pop = rd_rsp_valid & rd_rsp_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      outstanding_q <= 2'd0;
    end else if (issue & ~rsp_pop) begin
      outstanding_q <= outstanding_q + 2'd1;
    end else if (rsp_pop & ~issue) begin
      outstanding_q <= outstanding_q - 2'd1;
    end
  end

endmodule
