module table_check (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        done_q,
  input logic        read_q,
  input logic        slot_known_q,
  input logic [31:0] read_word,
  input logic [31:0] cfg_rdata_q
);

  // The value cfg_rdata_q would hold if it were loaded in every cycle, not only after a started
  // access. It must agree with the register whenever cfg_done is high.
  logic [31:0] every_cycle_q;
  logic        started = 1'b0;

  always_ff @(posedge core_clk) begin
    every_cycle_q <= read_word & {32{read_q & slot_known_q}};
    started       <= 1'b1;
  end

  // START
  always @(posedge core_clk) begin
    if (!started) assume (!core_rst_n);
  end

  // CHECK
  always @* begin
`ifdef EVERY_CYCLE
    if (started) assert (every_cycle_q == cfg_rdata_q);
`else
    if (started && done_q) assert (every_cycle_q == cfg_rdata_q);
`endif
  end

endmodule

bind agu_desc_table table_check u_table_check (
  .core_clk     (core_clk),
  .core_rst_n   (core_rst_n),
  .done_q       (done_q),
  .read_q       (read_q),
  .slot_known_q (slot_known_q),
  .read_word    (read_word),
  .cfg_rdata_q  (cfg_rdata_q)
);
