// AXI4-Lite slave on cfg_clk with IRQ_ENABLE and irq.
module agu_axi_slave (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,

  // AXI4-LITE
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // INTERRUPT
  input  logic [7:0]  stat_err,           // core_clk registers
  input  logic        exch_end,           // core_clk register
  output logic        irq,

  // BRIDGE
  output logic        fwd_valid,
  output logic        fwd_group,
  output logic        fwd_write,
  output logic [2:0]  fwd_tile,
  output logic [9:0]  fwd_addr,
  output logic [31:0] fwd_wdata,
  input  logic        fwd_ready,
  input  logic        fwd_done,
  input  logic [31:0] fwd_rdata,
  input  logic        fwd_err
);

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    WAIT,
    RESPOND
  } state_t;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  state_t      state_q;
  logic        write_q;
  logic [15:2] addr_q;
  logic [31:0] wdata_q;
  logic        strobe_full_q;
  logic [8:0]  irq_enable_q;
  logic        group;
  logic        at_status;
  logic        at_close;
  logic        at_irq_enable;
  logic        mapped;
  logic        refuse;
  logic        local_access;
  logic        answer;
  logic        capture;
  logic        read_answer;
  logic        mask_write;
  logic [31:0] answer_rdata;
  logic [1:0]  answer_resp;
  logic        offset_unused;

  // DECODE
  // Address bits 1:0 are ignored.
  assign offset_unused = ^{axi_awaddr[1:0], axi_araddr[1:0]};
  assign group = addr_q[15];
  assign at_status = group && (addr_q[14:2] == 13'd0);
  assign at_close = group && (addr_q[14:2] == 13'd1);
  assign at_irq_enable = group && (addr_q[14:2] == 13'd2);
  assign mapped = !group || (at_status && !write_q) || (at_close && write_q) || at_irq_enable;
  assign refuse = !mapped || (write_q && !strobe_full_q);
  assign local_access = refuse || at_irq_enable;

  // FORWARD
  // The readies rise one cfg_clk cycle after fwd_ready was seen, so a core reset
  // can begin in between. Such an access waits in ACCEPT until the core half is
  // out of reset and idle, and is then forwarded as in any other cycle.
  assign fwd_valid = (state_q == ACCEPT) && !local_access && fwd_ready;
  assign fwd_group = group;
  assign fwd_write = write_q;
  assign fwd_tile = addr_q[14:12];
  assign fwd_addr = addr_q[11:2];
  assign fwd_wdata = wdata_q;

  // ANSWER
  always_comb begin
    answer = 1'b0;
    answer_rdata = '0;
    answer_resp = OKAY;
    if (state_q == ACCEPT && refuse) begin
      answer = 1'b1;
      answer_resp = SLVERR;
    end else if (state_q == ACCEPT && at_irq_enable) begin
      answer = 1'b1;
      answer_rdata = write_q ? '0 : {23'b0, irq_enable_q};
    end else if (state_q == WAIT && fwd_done) begin
      answer = 1'b1;
      answer_rdata = fwd_rdata;
      answer_resp = fwd_err ? SLVERR : OKAY;
    end
  end

  // HANDSHAKE
  // A ready rises only after both AW and W, or AR, have been seen valid, so every
  // ready comes from a register and a write is taken whole. A write wins over a read.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state_q <= IDLE;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (fwd_ready && axi_awvalid && axi_wvalid) begin
            state_q <= ACCEPT;
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
          end else if (fwd_ready && axi_arvalid) begin
            state_q <= ACCEPT;
            axi_arready <= 1'b1;
          end
        end
        ACCEPT: begin
          axi_awready <= 1'b0;
          axi_wready <= 1'b0;
          axi_arready <= 1'b0;
          if (local_access)
            state_q <= RESPOND;
          else if (fwd_ready)
            state_q <= WAIT;
        end
        WAIT: begin
          if (answer)
            state_q <= RESPOND;
        end
        default: begin
          if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready))
            state_q <= IDLE;
        end
      endcase
    end
  end

  // CAPTURE
  // The AXI pins leave half of the cfg_clk cycle, so the capture gate can
  // follow them directly.
  logic capture_enable;
  logic capture_clk;

  assign capture = (state_q == IDLE) && ((axi_awvalid && axi_wvalid) || axi_arvalid);
  assign capture_enable = capture || !cfg_rst_n;

  agu_clock_gate u_capture_gate (
    .clk       (cfg_clk),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (state_q == IDLE && axi_awvalid && axi_wvalid) begin
      write_q <= 1'b1;
      addr_q <= axi_awaddr[15:2];
      wdata_q <= axi_wdata;
      strobe_full_q <= (axi_wstrb == 4'b1111);
    end else if (state_q == IDLE && axi_arvalid) begin
      write_q <= 1'b0;
      addr_q <= axi_araddr[15:2];
    end
  end

  // RESPONSE
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      axi_rvalid <= 1'b0;
    end else if (answer && write_q) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= answer_resp;
    end else if (answer) begin
      axi_rvalid <= 1'b1;
    end else begin
      if (axi_bready)
        axi_bvalid <= 1'b0;
      if (axi_rready)
        axi_rvalid <= 1'b0;
    end
  end

  // READ DATA
  logic read_enable;
  logic read_clk;

  assign read_answer = answer && !write_q;
  assign read_enable = read_answer || !cfg_rst_n;

  agu_clock_gate u_read_gate (
    .clk       (cfg_clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!cfg_rst_n) begin
      axi_rresp <= OKAY;
      axi_rdata <= '0;
    end else if (read_answer) begin
      axi_rresp <= answer_resp;
      axi_rdata <= answer_rdata;
    end
  end

  // IRQ_ENABLE
  // The gate must open in a cfg reset alone, in which no write can come, or
  // bit 8 would survive it.
  logic mask_enable;
  logic mask_clk;

  assign mask_write = (state_q == ACCEPT) && at_irq_enable && write_q && !refuse;
  assign mask_enable = mask_write || !cfg_rst_n;

  agu_clock_gate u_mask_gate (
    .clk       (cfg_clk),
    .enable    (mask_enable),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!cfg_rst_n)
      irq_enable_q <= '0;
    else if (mask_write)
      irq_enable_q <= wdata_q[8:0];
  end

  // INTERRUPT
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      irq <= 1'b0;
    else
      irq <= |(irq_enable_q & {exch_end, stat_err});
  end

  // CHECKS
  // The registers start random, so the checks wait for a first cycle in
  // reset. Only assertion code writes the flag, and synthesis builds nothing
  // for it. Each gate must be open in reset and at every load.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge cfg_clk) begin
    assert (cfg_rst_n !== 1'b0) else reset_seen <= 1'b1;
    if (reset_seen) begin
      assert (capture_enable || (cfg_rst_n && !capture));
      assert (read_enable || (cfg_rst_n && !read_answer));
      assert (mask_enable || (cfg_rst_n && !mask_write));
    end
  end

endmodule
