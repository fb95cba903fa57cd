module staging_free_check (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [3:0]       lane_valid,
  input  logic [3:0]       stage_valid,
  input  logic [1:0]       window_valid_q,
  input  logic [1:0]       window_free,
  input  logic [1:0]       has_lanes,
  input  logic             write_q,
  input  logic [5:0]       write_row_q,
  input  logic [1:0][3:0]  write_lanes_q,
  input  logic             write_at_head_q,
  input  logic [5:0]       head_q,
  input  logic [5:0]       tail_q,
  input  logic [6:0]       span_q,
  input  logic             candidate_q,
  input  logic [63:0]      candidate_row_q,
  input  logic [63:0]      row_valid,
  input  logic [1:0][63:0] row_any,
  input  logic [6:0]       only1_next,
  input  logic [6:0]       shared_next
);

  function automatic logic [6:0] count_rows(input logic [63:0] rows);
    logic [31:0][1:0] pairs;
    logic [15:0][2:0] fours;
    logic [7:0][3:0]  eights;
    logic [3:0][4:0]  sixteens;
    logic [1:0][5:0]  halves;
    for (int i = 0; i < 32; i++) pairs[i] = 2'(rows[2*i]) + 2'(rows[2*i+1]);
    for (int i = 0; i < 16; i++) fours[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
    for (int i = 0; i < 8; i++) eights[i] = 4'(fours[2*i]) + 4'(fours[2*i+1]);
    for (int i = 0; i < 4; i++) sixteens[i] = 5'(eights[2*i]) + 5'(eights[2*i+1]);
    for (int i = 0; i < 2; i++) halves[i] = 6'(sixteens[2*i]) + 6'(sixteens[2*i+1]);
    return 7'(halves[0]) + 7'(halves[1]);
  endfunction

  logic        first = 1'b1;
  logic [3:0]  lane_valid_q;
  logic [63:0] outside;
  logic        slot1_rows_match;
  logic        shared_rows_match;

  always_ff @(posedge core_clk) begin
    first        <= 1'b0;
    lane_valid_q <= lane_valid;
  end

  // ENVIRONMENT
  always_comb begin
    if (first) assume (!core_rst_n);                                  // registers start unknown until a reset
`ifdef STAGE_ORDER
    if (!first) assume ((stage_valid & ~lane_valid_q) == 4'd0);       // context match registers stage_valid from lane_valid
`endif
  end

  // ROW TABLE
  // Rows in use lie from head to tail, and a pending write goes to a free row.
  // Each count task proves these facts along with its count, which needs them.
  always_comb begin
    for (int r = 0; r < 64; r++) begin
      outside[r] = 7'(6'(r - head_q)) >= span_q;
    end
  end

  // ROW COUNTS
  // The counts lag the table by a cycle, so the next counts are compared
  // with the rows now held. Each count is proven in a task of its own, which
  // takes under two minutes. Proven together, the two ran past ten minutes.
  assign slot1_rows_match  = 7'(only1_next + shared_next) == count_rows(row_any[1]);
  assign shared_rows_match = shared_next == count_rows(row_any[0] & row_any[1]);

`ifdef PROVE_ROWS
  always_comb begin
    if (!first) begin
      assert (span_q <= 7'd64);
      assert (tail_q == head_q + span_q[5:0]);
      assert ((row_valid & outside) == 64'd0);
      assert (!write_q || (span_q != 7'd0 && write_row_q == tail_q - 6'd1 && !row_valid[write_row_q]));
      assert (write_at_head_q == (write_q && write_row_q == head_q));
      assert (!candidate_q || (candidate_row_q & (candidate_row_q - 64'd1)) == 64'd0);
`ifdef PROVE_SLOT1_ROWS
      assert (slot1_rows_match);
`endif
`ifdef PROVE_SHARED_ROWS
      assert (shared_rows_match);
`endif
    end
  end
`else
  always_comb begin
    if (!first) assume (slot1_rows_match);                            // proven by the slot1_rows task
    if (!first) assume (shared_rows_match);                           // proven by the shared_rows task
  end

  // SLOT 1 FREE
  // Slot 1 is never freed in a cycle with a pending write, so the pending
  // write's lanes never decide whether it is freed.
  always_comb begin
    if (core_rst_n) assert (!(window_free[1] && write_q));
  end

  // REACHED STATES
  always_comb begin
    if (core_rst_n) cover (window_free[1]);
    if (core_rst_n) cover (window_valid_q[1] && !has_lanes[1] && write_q && write_lanes_q[1] == 4'd0);
  end
`endif

endmodule

bind agu_staging staging_free_check u_free_check (.*);
