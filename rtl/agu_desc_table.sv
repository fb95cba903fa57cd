// Descriptor table of 128 slots of four 32-bit words, read by bind and by configuration.
module agu_desc_table (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // BIND READ
  input  logic         bind_req,
  input  logic [6:0]   bind_slot,
  output logic         bind_rsp_valid,
  output logic [127:0] bind_rsp_data,

  // CONFIGURATION ACCESS
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [6:0]   cfg_slot,
  input  logic [1:0]   cfg_word,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata,

  output logic [127:0] slot_valid
);

  logic               pending_q;
  logic               pending_write_q;
  logic [6:0]         pending_slot_q;
  logic [1:0]         pending_word_q;
  logic [31:0]        pending_wdata_q;

  logic               cfg_start;
  logic               cfg_read;
  logic               write_start;
  logic               commit;
  logic               hold_write;
  logic [2:0][31:0]   hold_q;
  logic [127:0]       slot_valid_q;

  logic [6:0]         desc_addr;
  logic               lo_needed;
  logic               hi_needed;
  logic               lo_ce;
  logic               hi_ce;
  logic [63:0]        lo_rdata;
  logic [63:0]        hi_rdata;

  logic               bind_q;
  logic               started_q;
  logic               read_q;
  logic [1:0]         read_word_q;
  logic               bind_known;
  logic               pending_known;
  logic               slot_known_q;
  logic [31:0]        read_word;
  logic               done_q;
  logic [31:0]        cfg_rdata_q;

  // PENDING CONFIGURATION ACCESS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_q <= 1'b0;
    end else if (cfg_valid) begin
      pending_q <= 1'b1;
    end else if (cfg_start) begin
      pending_q <= 1'b0;
    end
  end

  logic pending_enable;
  logic pending_clk;

  assign pending_enable = cfg_valid | ~core_rst_n;

  agu_clock_gate u_pending_gate (
    .clk       (core_clk),
    .enable    (pending_enable),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (cfg_valid) begin
      pending_write_q <= cfg_write;
      pending_slot_q  <= cfg_slot;
      pending_word_q  <= cfg_word;
      pending_wdata_q <= cfg_wdata;
    end
  end

  assign cfg_start   = pending_q & ~bind_req;
  assign cfg_read    = cfg_start & ~pending_write_q;
  assign write_start = cfg_start & pending_write_q;
  assign commit      = write_start & (pending_word_q == 2'd3);
  assign hold_write  = write_start & (pending_word_q != 2'd3);

  // HOLDING REGISTER AND VALID BITS
  // Both change only at a descriptor write. The holding register is cleared
  // by reset so that a word 3 written alone commits known words.
  logic write_enable;
  logic write_clk;

  assign write_enable = write_start | ~core_rst_n;

  agu_clock_gate u_write_gate (
    .clk       (core_clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!core_rst_n) begin
      hold_q <= '0;
    end else if (hold_write) begin
      hold_q[pending_word_q] <= pending_wdata_q;
    end
  end

  always_ff @(posedge write_clk) begin
    if (!core_rst_n) begin
      slot_valid_q <= '0;
    end else if (commit) begin
      slot_valid_q[pending_slot_q] <= 1'b1;
    end
  end

  assign slot_valid = slot_valid_q;

  // DESCRIPTOR MEMORIES
  assign desc_addr = bind_req ? bind_slot : pending_slot_q;
  assign lo_needed = pending_write_q ? (pending_word_q == 2'd3) : ~pending_word_q[1];
  assign hi_needed = pending_write_q ? (pending_word_q == 2'd3) : pending_word_q[1];
  assign lo_ce     = bind_req | (pending_q & lo_needed);
  assign hi_ce     = bind_req | (pending_q & hi_needed);

  agu_sram_128x64 u_desc_lo (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (lo_ce),
    .we      (commit),
    .addr    (desc_addr),
    .wdata   ({hold_q[1], hold_q[0]}),
    .rdata   (lo_rdata)
  );

  agu_sram_128x64 u_desc_hi (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (hi_ce),
    .we      (commit),
    .addr    (desc_addr),
    .wdata   ({pending_wdata_q, hold_q[2]}),
    .rdata   (hi_rdata)
  );

  // READ TRACKING
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bind_q    <= 1'b0;
      started_q <= 1'b0;
      read_q    <= 1'b0;
    end else begin
      bind_q    <= bind_req;
      started_q <= cfg_start;
      read_q    <= cfg_read;
    end
  end

  // Each port looks up its own valid bit, so bind_req only picks between them.
  assign bind_known    = slot_valid_q[bind_slot];
  assign pending_known = slot_valid_q[pending_slot_q];

  always_ff @(posedge core_clk) begin
    if (bind_req | cfg_read) begin
      slot_known_q <= bind_req ? bind_known : pending_known;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_read) begin
      read_word_q <= pending_word_q;
    end
  end

  // BIND RESPONSE
  // Read data goes out unregistered, one cycle after the request. A slot not
  // written since reset reads as zero.
  assign bind_rsp_valid = bind_q;
  assign bind_rsp_data  = {hi_rdata, lo_rdata} & {128{slot_known_q}};

  // CONFIGURATION RESPONSE
  always_comb begin
    case (read_word_q)
      2'd0:    read_word = lo_rdata[31:0];
      2'd1:    read_word = lo_rdata[63:32];
      2'd2:    read_word = hi_rdata[31:0];
      default: read_word = hi_rdata[63:32];
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= started_q;
    end
  end

  logic rdata_enable;
  logic rdata_clk;

  assign rdata_enable = started_q | ~core_rst_n;

  agu_clock_gate u_rdata_gate (
    .clk       (core_clk),
    .enable    (rdata_enable),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (started_q) begin
      cfg_rdata_q <= read_word & {32{read_q & slot_known_q}};
    end
  end

  assign cfg_done  = done_q;
  assign cfg_rdata = cfg_rdata_q;

  // CHECKS
  // The registers start random, so the checks wait for a first cycle in
  // reset. Only assertion code writes the flag, and synthesis builds nothing
  // for it. Each gate must be open in reset and at every load.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    assert (core_rst_n !== 1'b0) else reset_seen <= 1'b1;
    if (reset_seen) begin
      assert (pending_enable || (core_rst_n && !cfg_valid));
      assert (write_enable || (core_rst_n && !commit && !hold_write));
      assert (rdata_enable || (core_rst_n && !started_q));
    end
  end

endmodule
