// Configuration bridge, cfg half: holds one request for the core half.
module agu_bridge_cfg (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,

  // AXI SLAVE
  input  logic        fwd_valid,
  input  logic        fwd_group,
  input  logic        fwd_write,
  input  logic [2:0]  fwd_tile,
  input  logic [9:0]  fwd_addr,
  input  logic [31:0] fwd_wdata,
  output logic        fwd_ready,          // the core half takes a request now
  output logic        fwd_done,
  output logic [31:0] fwd_rdata,
  output logic        fwd_err,

  // CORE HALF
  output logic        req,
  output logic        req_group,
  output logic        req_write,
  output logic [2:0]  req_tile,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        core_ready,
  input  logic        core_linked,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  // REQUEST
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      req <= 1'b0;
    else if (fwd_valid)
      req <= 1'b1;
    else if (fwd_done)
      req <= 1'b0;
  end

  logic request_enable;
  logic request_clk;

  assign request_enable = fwd_valid || !cfg_rst_n;

  agu_clock_gate u_request_gate (
    .clk       (cfg_clk),
    .enable    (request_enable),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (fwd_valid) begin
      req_group <= fwd_group;
      req_write <= fwd_write;
      req_tile <= fwd_tile;
      req_addr <= fwd_addr;
      req_wdata <= fwd_wdata;
    end
  end

  // ANSWER
  // A dropped link means that a core reset caught the request, which then ends with SLVERR.
  assign fwd_ready = core_ready && !req;
  assign fwd_done = req && (ack || !core_linked);
  assign fwd_rdata = core_linked ? ack_rdata : '0;
  assign fwd_err = !core_linked || ack_err;

  // CHECKS
  // The registers start random, so the check waits for a first cycle in
  // reset. Only assertion code writes the flag, and synthesis builds nothing
  // for it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge cfg_clk) begin
    assert (cfg_rst_n !== 1'b0) else reset_seen <= 1'b1;
    if (reset_seen) begin
      assert (request_enable || (cfg_rst_n && !fwd_valid));
    end
  end

endmodule
