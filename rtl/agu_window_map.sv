// Window map: armed windows by entry, the arm checks and hold-off, and arm order.
module agu_window_map #(
  parameter int NUM_CONTEXTS = 4,
  parameter int NUM_ENTRIES  = 12,
  parameter int CONTEXT_BITS = 2
) (
  input  logic                                   core_clk,
  input  logic                                   core_rst_n,
  input  logic                                   scan_en,

  // ARM
  input  logic                                   arm_valid,         // held until arm_done
  input  logic [7:0]                             arm_tag,
  input  logic                                   arm_slot_written,
  output logic                                   arm_done,
  output logic                                   arm_refused,

  // DESCRIPTOR SLOT CHECK
  input  logic [6:0]                             query_slot,
  output logic                                   query_in_use,

  // BIND
  output logic                                   oldest_valid,
  output logic [NUM_ENTRIES-1:0]                 oldest,
  output logic [7:0]                             oldest_tag,
  input  logic                                   bind_fire,
  input  logic [CONTEXT_BITS-1:0]                bind_context,

  // RETIRE AND CLOSE
  input  logic [NUM_ENTRIES-1:0]                 retire_entry,
  input  logic [NUM_ENTRIES-1:0]                 overflow_close,
  input  logic [NUM_ENTRIES-1:0]                 stage_close,
  input  logic [NUM_ENTRIES-1:0]                 desc_close,

  // WINDOW STATE
  output logic [NUM_ENTRIES-1:0]                 entry_valid,
  output logic [NUM_ENTRIES-1:0]                 entry_bound,
  output logic [NUM_ENTRIES-1:0][CONTEXT_BITS-1:0] entry_context,
  output logic [NUM_ENTRIES-1:0][7:0]            entry_tag,
  output logic [NUM_ENTRIES-1:0]                 entry_closing,     // closed, freed at the next edge
  output logic [NUM_ENTRIES-1:0]                 entry_freeing,     // freed at this edge
  output logic [3:0]                             waiting
);

  localparam int AGE_BITS = NUM_ENTRIES * (NUM_ENTRIES - 1) / 2;

  function automatic int age_index(input int older, input int younger);
    return older * NUM_ENTRIES - older * (older + 1) / 2 + younger - older - 1;
  endfunction

  logic [NUM_ENTRIES-1:0]                   valid_q;
  logic [NUM_ENTRIES-1:0]                   bound_q;
  logic [NUM_ENTRIES-1:0][CONTEXT_BITS-1:0] context_q;
  logic [NUM_ENTRIES-1:0][7:0]              tag_q;
  logic [NUM_ENTRIES-1:0]                   closing_q;
  logic [NUM_ENTRIES-1:0][1:0]              cool_q;
  logic [AGE_BITS-1:0]                      age_q;         // bit (i, j), i < j: i was armed first

  logic [NUM_ENTRIES-1:0]                   freeing;
  logic [NUM_ENTRIES-1:0]                   cooling;
  logic [NUM_ENTRIES-1:0]                   same_slot;
  logic [NUM_ENTRIES-1:0]                   same_tag;
  logic [NUM_ENTRIES-1:0]                   query_hit;
  logic                                     hold;
  logic                                     refuse;
  logic                                     accept;
  logic                                     decide;
  logic                                     decided_q;
  logic                                     refused_q;
  logic [NUM_ENTRIES-1:0]                   allocate_q;
  logic [NUM_ENTRIES-1:0]                   free_entry;
  logic [NUM_ENTRIES-1:0]                   allocate;
  logic [NUM_ENTRIES-1:0]                   eligible;
  logic [NUM_ENTRIES-1:0][NUM_ENTRIES-1:0]  older;         // [i][j]: j was armed before i
  logic [NUM_ENTRIES-1:0]                   first_next;
  logic [NUM_ENTRIES-1:0]                   second_next;
  logic [7:0]                               first_tag_next;
  logic [7:0]                               second_tag_next;
  logic [NUM_ENTRIES-1:0]                   first_q;
  logic [NUM_ENTRIES-1:0]                   second_q;
  logic [7:0]                               first_tag_q;
  logic [7:0]                               second_tag_q;
  logic                                     first_any_q;
  logic                                     second_any_q;
  logic                                     after_bind_q;
  logic [3:0]                               waiting_next;

  assign freeing = retire_entry | overflow_close | closing_q;

  for (genvar e = 0; e < NUM_ENTRIES; e++) begin : g_cool
    assign cooling[e] = cool_q[e] != 2'd0;
  end

  // ARM CHECKS
  // An arm of a tag that is being freed now, or was freed in the last three
  // cycles, waits rather than being refused, so that a beat of the old window
  // still in flight is never taken for the new one.
  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      same_slot[e] = tag_q[e][6:0] == arm_tag[6:0];
      same_tag[e]  = same_slot[e] & (tag_q[e][7] == arm_tag[7]);
      query_hit[e] = valid_q[e] & (tag_q[e][6:0] == query_slot);
    end
  end

  assign hold   = |(same_tag & ((valid_q & freeing) | cooling));
  assign refuse = |(valid_q & same_slot) | ~arm_slot_written | (waiting >= 4'd8);

  assign free_entry = ~valid_q & ~cooling;

  always_comb begin
    allocate = '0;
    for (int e = NUM_ENTRIES - 1; e >= 0; e--) begin
      if (free_entry[e]) allocate = NUM_ENTRIES'(1) << e;
    end
  end

  // The decision is registered and applied at the next edge, together with
  // the response, which keeps the walk's finish off the entry updates.
  assign decide       = arm_valid & ~decided_q & ~hold & (refuse | (|free_entry));
  assign arm_done     = decided_q;
  assign arm_refused  = refused_q;
  assign accept       = decided_q & ~refused_q;
  assign query_in_use = |query_hit;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      decided_q <= 1'b0;
    end else begin
      decided_q <= decide;
    end
  end

  // The decision is a long path from the tags, so its gate opens for every
  // cycle of a waiting arm instead.
  logic decision_enable;
  logic decision_clk;

  assign decision_enable = arm_valid | ~core_rst_n;

  agu_clock_gate u_decision_gate (
    .clk       (core_clk),
    .enable    (decision_enable),
    .scan_en   (scan_en),
    .gated_clk (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (decide) begin
      refused_q  <= refuse;
      allocate_q <= allocate;
    end
  end

  // ARM ORDER
  always_comb begin
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      for (int j = 0; j < NUM_ENTRIES; j++) begin
        if (j < i) begin
          older[i][j] = age_q[age_index(j, i)];
        end else if (j > i) begin
          older[i][j] = ~age_q[age_index(i, j)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // Retiring entries are bound, so only closes matter here.
  assign eligible = valid_q & ~bound_q & ~overflow_close & ~closing_q;

  // The oldest and second oldest waiting entries are found a cycle ahead.
  // After a bind the second one is next, so binds can follow every cycle
  // while the bind request comes almost straight from registers.
  always_comb begin
    first_next       = '0;
    second_next      = '0;
    first_tag_next   = '0;
    second_tag_next  = '0;
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      logic [NUM_ENTRIES-1:0] ahead;
      logic [NUM_ENTRIES-1:0] below;
      ahead = eligible & older[i];
      for (int j = 0; j < NUM_ENTRIES; j++) begin
        below[j] = |(ahead & ((NUM_ENTRIES'(1) << j) - NUM_ENTRIES'(1)));
      end
      first_next[i]  = eligible[i] & ~(|ahead);
      second_next[i] = eligible[i] & (|ahead) & ~(|(ahead & below));
      if (first_next[i]) first_tag_next = first_tag_next | tag_q[i];
      if (second_next[i]) second_tag_next = second_tag_next | tag_q[i];
    end
  end

  // A chosen entry that closes in the cycle of its bind is freed instead of
  // bound. It was already left out of that cycle's search, so the first
  // entry found is next.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      first_q      <= '0;
      second_q     <= '0;
      first_any_q  <= 1'b0;
      second_any_q <= 1'b0;
      after_bind_q <= 1'b0;
    end else begin
      first_q      <= first_next;
      second_q     <= second_next;
      first_any_q  <= |first_next;
      second_any_q <= |second_next;
      after_bind_q <= bind_fire & ~(|(oldest & freeing));
    end
  end

  always_ff @(posedge core_clk) begin
    first_tag_q  <= first_tag_next;
    second_tag_q <= second_tag_next;
  end

  assign oldest       = after_bind_q ? second_q : first_q;
  assign oldest_tag   = after_bind_q ? second_tag_q : first_tag_q;
  assign oldest_valid = after_bind_q ? second_any_q : first_any_q;

  // ENTRY STATE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_q   <= '0;
      bound_q   <= '0;
      closing_q <= '0;
      cool_q    <= '0;
    end else begin
      closing_q <= (stage_close | desc_close) & valid_q & ~freeing;
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (freeing[e]) begin
          valid_q[e] <= 1'b0;
          bound_q[e] <= 1'b0;
          cool_q[e]  <= 2'd3;
        end else begin
          if (accept & allocate_q[e]) begin
            valid_q[e] <= 1'b1;
            bound_q[e] <= 1'b0;
          end else if (bind_fire & oldest[e]) begin
            bound_q[e] <= 1'b1;
          end
          if (cooling[e]) cool_q[e] <= cool_q[e] - 2'd1;
        end
      end
    end
  end

  // TAGS, ARM ORDER AND CONTEXTS
  // Tags and arm order change only at an accepted arm, contexts only at a
  // bind.
  logic tags_enable;
  logic tags_clk;
  logic context_enable;
  logic context_clk;

  assign tags_enable    = accept | ~core_rst_n;
  assign context_enable = bind_fire | ~core_rst_n;

  agu_clock_gate u_tags_gate (
    .clk       (core_clk),
    .enable    (tags_enable),
    .scan_en   (scan_en),
    .gated_clk (tags_clk)
  );

  agu_clock_gate u_context_gate (
    .clk       (core_clk),
    .enable    (context_enable),
    .scan_en   (scan_en),
    .gated_clk (context_clk)
  );

  // Tags stay after a window ends, for the hold-off and for late beats' flags.
  always_ff @(posedge tags_clk) begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      if (accept & allocate_q[e]) tag_q[e] <= arm_tag;
    end
  end

  always_ff @(posedge context_clk) begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      if (bind_fire & oldest[e]) context_q[e] <= bind_context;
    end
  end

  // A new entry is younger than every other. A bit is read only while both
  // of its entries are valid, and both allocations wrote it, so it needs no
  // reset.
  always_ff @(posedge tags_clk) begin
    if (accept) begin
      for (int i = 0; i < NUM_ENTRIES; i++) begin
        for (int j = i + 1; j < NUM_ENTRIES; j++) begin
          if (allocate_q[j]) age_q[age_index(i, j)] <= 1'b1;
          if (allocate_q[i]) age_q[age_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  // OUTPUTS
  // The count of waiting windows is registered, so it lags the entries by a
  // cycle. Arms come several cycles apart, and a bind in the cycle before an
  // arm is a race whose outcome is free either way.
  always_comb begin
    waiting_next = '0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      waiting_next = waiting_next + {3'b000, valid_q[e] & ~bound_q[e]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= waiting_next;
    end
  end

  assign entry_valid   = valid_q;
  assign entry_bound   = bound_q;
  assign entry_context = context_q;
  assign entry_tag     = tag_q;
  assign entry_closing = closing_q;
  assign entry_freeing = freeing;

  // CHECKS
  // The registers start random, so the checks wait for a first cycle in
  // reset. Only assertion code writes the flag, and synthesis builds nothing
  // for it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    assert (core_rst_n !== 1'b0) else reset_seen <= 1'b1;
    if (core_rst_n & reset_seen) begin
      assert (!(bind_fire && !oldest_valid));
      assert (!(bind_fire && |(oldest & bound_q)));
      assert ($countones(bound_q) <= NUM_CONTEXTS);
    end
    if (reset_seen) begin
      assert (decision_enable || (core_rst_n && !decide));
      assert (tags_enable || (core_rst_n && !accept));
      assert (context_enable || (core_rst_n && !bind_fire));
    end
  end

endmodule
