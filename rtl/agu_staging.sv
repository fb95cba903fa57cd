// Staging of beats whose window is armed but not yet walking, and their replay in arrival order.
module agu_staging #(
  parameter int NUM_ENTRIES  = 12,
  parameter int CONTEXT_BITS = 2
) (
  input  logic                                     core_clk,
  input  logic                                     core_rst_n,
  input  logic                                     scan_en,

  // CONTEXT MATCH
  input  logic [3:0]                               lane_valid,       // lanes at context match
  input  logic [3:0]                               stage_valid,      // lanes it sent to staging
  input  logic [3:0][NUM_ENTRIES-1:0]              stage_entry,
  input  logic [3:0][63:0]                         stage_data,       // the same lanes one cycle later

  // WINDOW STATE
  input  logic [NUM_ENTRIES-1:0]                   entry_valid,
  input  logic [NUM_ENTRIES-1:0]                   entry_bound,
  input  logic [NUM_ENTRIES-1:0][CONTEXT_BITS-1:0] entry_context,
  input  logic [NUM_ENTRIES-1:0][7:0]              entry_tag,
  output logic [NUM_ENTRIES-1:0]                   entry_draining,
  output logic [NUM_ENTRIES-1:0]                   stage_close,

  // REPLAY
  output logic                                     replay_go,
  output logic [3:0]                               replay_valid,
  output logic [3:0][CONTEXT_BITS-1:0]             replay_context,
  output logic [3:0][63:0]                         replay_data,      // one cycle after replay_go

  // STATUS AND FLAGS
  output logic [6:0]                               staged_rows,
  output logic                                     busy,
  output logic                                     full_flag,
  output logic [7:0]                               full_tag,
  output logic                                     windows_flag,
  output logic [7:0]                               windows_tag
);

  localparam int ROWS = 64;

  // Lowest set bit of eight, as an index and one-hot.
  function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) index = 3'(i);
    end
    return index;
  endfunction

  function automatic logic [7:0] first_one_hot(input logic [7:0] bits);
    return bits & ~(bits - 8'd1);
  endfunction

  // First set bit at or after start, wrapping once, as found, index and
  // one-hot. Rows are searched in groups of eight: the start group's upper
  // part, then the groups above it, then the groups from zero, which ends
  // with the start group's lower part.
  function automatic logic [ROWS+6:0] first_from(input logic [ROWS-1:0] rows, input logic [5:0] start);
    logic [7:0][7:0] group;
    logic [7:0]      group_any;
    logic [7:0]      start_part;
    logic [7:0]      above;
    logic [7:0]      pick;
    logic [7:0]      picked;
    logic [7:0][7:0] hot;
    group = rows;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |group[g];
    end
    start_part = group[start[5:3]] & (8'hFF << start[2:0]);
    above      = group_any & (8'hFE << start[5:3]);
    pick       = (|above) ? first_one_hot(above) : first_one_hot(group_any);
    picked     = '0;
    for (int g = 0; g < 8; g++) begin
      if (pick[g]) picked = picked | group[g];
    end
    if (|start_part) begin
      hot               = '0;
      hot[start[5:3]]   = first_one_hot(start_part);
      return {1'b1, start[5:3], first_of_eight(start_part), hot};
    end
    for (int g = 0; g < 8; g++) begin
      hot[g] = first_one_hot(picked) & {8{pick[g]}};
    end
    return {|group_any, (|above) ? first_of_eight(above) : first_of_eight(group_any), first_of_eight(picked), hot};
  endfunction

  // STAGED WINDOWS
  logic [1:0]                         window_valid_q;
  logic [1:0][NUM_ENTRIES-1:0]        window_entry_q;

  // SIDE TABLE
  // Each row keeps, per staged window, the lanes it holds. A lane belongs to
  // at most one of the two windows.
  logic [1:0][ROWS-1:0][3:0]          lanes_q;
  logic [5:0]                         head_q;        // oldest row still in use, or a free row not yet passed
  logic [5:0]                         tail_q;        // next row to write
  logic [6:0]                         span_q;        // rows from head to tail

  logic                               write_q;
  logic [5:0]                         write_row_q;
  logic [1:0][3:0]                    write_lanes_q;

  logic                               candidate_q;
  logic [5:0]                         candidate_index_q;
  logic [ROWS-1:0]                    candidate_row_q;   // one-hot

  logic [ROWS-1:0]                    row_valid;
  logic [1:0][ROWS-1:0]               row_any;           // the row holds lanes of window 0, 1
  logic [1:0]                         has_lanes;
  logic [6:0]                         only0_q;           // rows holding lanes of window 0 alone
  logic [6:0]                         only1_q;
  logic [6:0]                         shared_q;          // rows holding lanes of both
  logic [1:0]                         window_bound;
  logic                               replay_slot_q;     // the window whose rows replay
  logic                               replay_slot;
  logic                               replay_keep;       // the replaying window stays bound, or no other is
  logic [1:0]                         replay_window;     // bound, and its rows replay
  logic [1:0]                         replay_window_q;   // for the row search, a cycle late
  logic [1:0]                         replay_bound;
  logic [1:0]                         window_gone;
  logic [1:0][CONTEXT_BITS-1:0]       window_context;

  logic [3:0]                         stage_live;
  logic [3:0]                         in0;
  logic [3:0]                         in1;
  logic [3:0]                         fresh;
  logic [3:0][3:0]                    same;
  logic [3:0]                         first_lane;
  logic [3:0]                         second_lane;
  logic [3:0]                         rest;
  logic [NUM_ENTRIES-1:0]             first_fresh;
  logic [NUM_ENTRIES-1:0]             second_fresh;
  logic [3:0]                         in_first;
  logic [3:0]                         in_second;
  logic                               first_ok;
  logic                               second_ok;
  logic                               first_slot;
  logic [3:0]                         window_ok;
  logic [3:0]                         to0;
  logic [3:0]                         to1;
  logic [ROWS-1:0]                    head_row;
  logic                               write_at_head_q;   // the pending write is to the head row
  logic                               head_free;
  logic                               head_advance;
  logic                               row_ok;
  logic [6:0]                         span_kept;
  logic [3:0]                         staged;
  logic [3:0]                         windows_fail;
  logic [3:0]                         full_fail;
  logic [1:0]                         stage_now;
  logic [1:0]                         window_free;
  logic [1:0]                         allocate;
  logic [1:0][NUM_ENTRIES-1:0]        allocate_entry;
  logic [7:0]                         full_tag_next;
  logic [7:0]                         windows_tag_next;

  logic [3:0]                         row_lanes0;
  logic [3:0]                         row_lanes1;
  logic [ROWS-1:0]                    replayable;
  logic [ROWS-1:0]                    replay_row;
  logic [ROWS+6:0]                    candidate_next;
  logic                               candidate_new;     // the search result replaces the candidate
  logic                               window_change;

  logic [1:0]                         replay_had;        // a replayed row held lanes of window 0, 1
  logic [1:0]                         replay_left;       // and still holds them after the replay
  logic [1:0]                         write_has;
  logic [1:0]                         replay_had_q;
  logic [1:0]                         replay_left_q;
  logic [1:0]                         write_has_q;
  logic [1:0]                         gone_q;
  logic [6:0]                         only0_next;
  logic [6:0]                         only1_next;
  logic [6:0]                         shared_next;

  logic                               ram_ce;
  logic [5:0]                         ram_addr;
  logic [255:0]                       ram_rdata;

  // WINDOW STATE
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_any[0][r] = |lanes_q[0][r];
      row_any[1][r] = |lanes_q[1][r];
      row_valid[r]  = row_any[0][r] | row_any[1][r];
    end
    has_lanes[0] = (only0_q != 7'd0) | (shared_q != 7'd0);
    has_lanes[1] = (only1_q != 7'd0) | (shared_q != 7'd0);
    for (int s = 0; s < 2; s++) begin
      window_bound[s]   = window_valid_q[s] & (|(window_entry_q[s] & entry_valid & entry_bound));
      window_gone[s]    = window_valid_q[s] & ~(|(window_entry_q[s] & entry_valid));
      window_context[s] = '0;
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (window_entry_q[s][e]) window_context[s] = window_context[s] | entry_context[e];
      end
    end
    // A window whose beats wait for a staging decision drains as well, so a
    // window bound meanwhile still keeps its beats in arrival order.
    entry_draining = (window_entry_q[0] & {NUM_ENTRIES{window_valid_q[0]}}) |
                     (window_entry_q[1] & {NUM_ENTRIES{window_valid_q[1]}});
    for (int j = 0; j < 4; j++) begin
      entry_draining = entry_draining | (stage_entry[j] & {NUM_ENTRIES{stage_valid[j]}});
    end
  end

  // STAGING DECISION
  // Lanes of a window already staged keep its slot. Up to two new windows
  // take free slots in lane order, and any further window is closed.
  // A lane whose window ended after context match is dropped here, before it
  // can reach a slot that is being discarded.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      stage_live[j] = stage_valid[j] & (|(stage_entry[j] & entry_valid));
      in0[j]        = stage_live[j] & window_valid_q[0] & (|(stage_entry[j] & window_entry_q[0]));
      in1[j]        = stage_live[j] & window_valid_q[1] & (|(stage_entry[j] & window_entry_q[1]));
      fresh[j]      = stage_live[j] & ~in0[j] & ~in1[j];
    end

    // Lanes of one window are grouped through a pairwise match formed from
    // registers, which keeps vector muxes out of the choice of new windows.
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        same[i][j] = |(stage_entry[i] & stage_entry[j]);
      end
    end

    for (int j = 0; j < 4; j++) begin
      first_lane[j] = fresh[j];
      for (int i = 0; i < j; i++) begin
        first_lane[j] = first_lane[j] & ~fresh[i];
      end
    end
    for (int j = 0; j < 4; j++) begin
      in_first[j] = first_lane[j];
      for (int i = 0; i < j; i++) begin
        in_first[j] = in_first[j] | (first_lane[i] & same[i][j]);
      end
      in_first[j] = in_first[j] & fresh[j];
      rest[j]     = fresh[j] & ~in_first[j];
    end

    for (int j = 0; j < 4; j++) begin
      second_lane[j] = rest[j];
      for (int i = 0; i < j; i++) begin
        second_lane[j] = second_lane[j] & ~rest[i];
      end
    end
    for (int j = 0; j < 4; j++) begin
      in_second[j] = second_lane[j];
      for (int i = 0; i < j; i++) begin
        in_second[j] = in_second[j] | (second_lane[i] & same[i][j]);
      end
      in_second[j] = in_second[j] & rest[j];
    end

    first_fresh  = '0;
    second_fresh = '0;
    for (int j = 0; j < 4; j++) begin
      first_fresh  = first_fresh | (stage_entry[j] & {NUM_ENTRIES{first_lane[j]}});
      second_fresh = second_fresh | (stage_entry[j] & {NUM_ENTRIES{second_lane[j]}});
    end

    first_ok   = ~window_valid_q[0] | ~window_valid_q[1];
    second_ok  = ~window_valid_q[0] & ~window_valid_q[1];
    first_slot = window_valid_q[0];

    for (int j = 0; j < 4; j++) begin
      window_ok[j] = in0[j] | in1[j] | (in_first[j] & first_ok) | (in_second[j] & second_ok);
      to0[j]       = in0[j] | (in_first[j] & first_ok & ~first_slot);
      to1[j]       = in1[j] | (in_first[j] & first_ok & first_slot) | (in_second[j] & second_ok);
    end
  end

  // ROW ALLOCATION
  // Rows are written in circular order, so a window's rows replay oldest
  // first by searching forward from the head. A row freed behind the head is
  // reused once the head passes it.
  assign head_row     = ROWS'(1) << head_q;
  assign head_free    = ~(|(row_valid & head_row)) & ~write_at_head_q;
  assign head_advance = (span_q != 7'd0) & head_free;
  assign row_ok       = (span_q != 7'(ROWS)) | head_advance;
  assign span_kept    = span_q - {6'd0, head_advance};

  always_comb begin
    staged        = window_ok & {4{row_ok}};
    windows_fail  = stage_live & ~window_ok;
    full_fail     = window_ok & {4{~row_ok}};
    stage_close   = '0;
    for (int j = 0; j < 4; j++) begin
      if (windows_fail[j] | full_fail[j]) stage_close = stage_close | stage_entry[j];
    end
    stage_now[0]  = |(staged & to0);
    stage_now[1]  = |(staged & to1);

    allocate          = '0;
    allocate_entry    = '0;
    if ((|in_first) & first_ok & row_ok) begin
      allocate[first_slot]       = 1'b1;
      allocate_entry[first_slot] = first_fresh;
    end
    if ((|in_second) & second_ok & row_ok) begin
      allocate[1]       = 1'b1;
      allocate_entry[1] = second_fresh;
    end

    full_tag_next    = '0;
    windows_tag_next = '0;
    for (int j = 3; j >= 0; j--) begin
      if (full_fail[j]) begin
        full_tag_next = '0;
        for (int e = 0; e < NUM_ENTRIES; e++) begin
          if (stage_entry[j][e]) full_tag_next = full_tag_next | entry_tag[e];
        end
      end
      if (windows_fail[j]) begin
        windows_tag_next = '0;
        for (int e = 0; e < NUM_ENTRIES; e++) begin
          if (stage_entry[j][e]) windows_tag_next = windows_tag_next | entry_tag[e];
        end
      end
    end
  end

  // A slot is freed once its window has no lane in the table and none on
  // the way, or at once when its window has ended.
  for (genvar s = 0; s < 2; s++) begin : g_free
    assign window_free[s] = window_valid_q[s] & ~has_lanes[s] & ~write_has_q[s] & ~(write_q & (|write_lanes_q[s])) &
                            ~stage_now[s];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_valid_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (window_gone[s] | window_free[s]) begin
          window_valid_q[s] <= 1'b0;
        end else if (allocate[s]) begin
          window_valid_q[s] <= 1'b1;
        end
      end
    end
  end

  // A slot is taken only by a lane that context match sent here, which a
  // register gives early, while the allocation itself comes late.
  logic slots_enable;
  logic slots_clk;

  assign slots_enable = (|stage_valid) | ~core_rst_n;

  agu_clock_gate u_slots_gate (
    .clk       (core_clk),
    .enable    (slots_enable),
    .scan_en   (scan_en),
    .gated_clk (slots_clk)
  );

  always_ff @(posedge slots_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (allocate[s]) window_entry_q[s] <= allocate_entry[s];
    end
  end

  // ROW POINTERS AND PENDING WRITE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_q          <= '0;
      tail_q          <= '0;
      span_q          <= '0;
      write_q         <= 1'b0;
      write_at_head_q <= 1'b0;
    end else begin
      head_q          <= head_q + {5'd0, head_advance};
      tail_q          <= (|staged) ? tail_q + 6'd1 : tail_q;
      span_q          <= (|staged) ? span_kept + 7'd1 : span_kept;
      write_q         <= |staged;
      write_at_head_q <= (|staged) & (tail_q == head_q + {5'd0, head_advance});
    end
  end

  always_ff @(posedge core_clk) begin
    write_row_q      <= tail_q;
    write_lanes_q[0] <= staged & to0;
    write_lanes_q[1] <= staged & to1;
  end

  // REPLAY
  // Rows replay for one window at a time, so that lanes of two windows in
  // one row never reach the banks in the same cycle. A row shared by both
  // windows is replayed once for each. The window that took the replay keeps
  // it while it is bound, which replays the first bound window first.
  assign replay_keep      = window_bound[replay_slot_q] | ~window_bound[~replay_slot_q];
  assign replay_slot      = replay_keep ? replay_slot_q : ~replay_slot_q;
  assign replay_window[0] = window_bound[0] & ~replay_slot;
  assign replay_window[1] = window_bound[1] & replay_slot;

  // The candidate is the oldest row with lanes of the replaying window, found
  // a cycle ahead. The search always leaves the current candidate out: a
  // candidate that is replayed makes way for the result, one that waits is
  // kept, and a change of the replaying window clears it so that the search
  // starts over. A replay takes only the lanes of the window that the search
  // saw, and only while that window is still bound.
  assign replay_bound = window_bound & replay_window_q;

  always_comb begin
    row_lanes0 = '0;
    row_lanes1 = '0;
    for (int r = 0; r < ROWS; r++) begin
      row_lanes0 = row_lanes0 | (lanes_q[0][r] & {4{candidate_row_q[r]}});
      row_lanes1 = row_lanes1 | (lanes_q[1][r] & {4{candidate_row_q[r]}});
    end
    for (int j = 0; j < 4; j++) begin
      replay_valid[j]   = (row_lanes0[j] & replay_bound[0]) | (row_lanes1[j] & replay_bound[1]);
      replay_context[j] = row_lanes1[j] ? window_context[1] : window_context[0];
    end
  end

  // A candidate whose lanes have gone since it was found replays nothing,
  // which keeps the row's lanes out of this decision.
  assign replay_go  = candidate_q & ~(|lane_valid) & ~write_q;
  assign replay_row = candidate_row_q & {ROWS{replay_go}};

  assign window_change = |(replay_window ^ replay_window_q);
  assign candidate_new = replay_go | ~candidate_q;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      replayable[r] = (row_any[0][r] & replay_window_q[0]) | (row_any[1][r] & replay_window_q[1]);
    end
    candidate_next = first_from(replayable & ~candidate_row_q, head_q);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      candidate_q     <= 1'b0;
      replay_slot_q   <= 1'b0;
      replay_window_q <= '0;
    end else begin
      if (window_change) begin
        candidate_q <= 1'b0;
      end else if (candidate_new) begin
        candidate_q <= candidate_next[ROWS+6];
      end
      replay_slot_q   <= replay_slot;
      replay_window_q <= replay_window;
    end
  end

  // The one-hot row is zero whenever there is no candidate, so the search
  // leaves it out without qualifying it.
  always_ff @(posedge core_clk) begin
    if (window_change) begin
      candidate_row_q <= '0;
    end else if (candidate_new) begin
      candidate_row_q <= candidate_next[ROWS-1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (candidate_new) begin
      candidate_index_q <= candidate_next[ROWS+5:ROWS];
    end
  end

  // SIDE TABLE UPDATE
  // A row's lanes of one window are cleared together, so the clear (reset
  // included) is formed once per row and window. A row is written only
  // while free.
  logic [ROWS-1:0]       write_row;
  logic [1:0][3:0]       write_kept;
  logic [1:0][ROWS-1:0]  row_keep;

  assign write_row     = ROWS'(write_q & core_rst_n) << write_row_q;
  assign write_kept[0] = write_lanes_q[0] & {4{~window_gone[0]}};
  assign write_kept[1] = write_lanes_q[1] & {4{~window_gone[1]}};

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < ROWS; r++) begin
        row_keep[s][r] = core_rst_n & ~window_gone[s] & ~(replay_row[r] & replay_bound[s]) & ~write_row[r];
      end
    end
  end

  // The table holds still unless a row is written or replayed, or a staged
  // window is gone.
  logic table_enable;
  logic table_clk;

  assign table_enable = write_q | replay_go | (|window_gone) | ~core_rst_n;

  agu_clock_gate u_table_gate (
    .clk       (core_clk),
    .enable    (table_enable),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < ROWS; r++) begin
        lanes_q[s][r] <= (lanes_q[s][r] & {4{row_keep[s][r]}}) | (write_kept[s] & {4{write_row[r]}});
      end
    end
  end

  // ROW COUNTS
  // Rows are counted by the windows they hold, which follows a replay, a
  // write and a discard without counting the table. The events are counted
  // one cycle late, off the replay path; a slot is kept while a write of its
  // lanes is not yet counted.
  assign replay_had[0]  = replay_go & (|row_lanes0);
  assign replay_had[1]  = replay_go & (|row_lanes1);
  assign replay_left[0] = replay_had[0] & ~replay_bound[0];
  assign replay_left[1] = replay_had[1] & ~replay_bound[1];
  assign write_has[0]   = write_q & (|write_kept[0]);
  assign write_has[1]   = write_q & (|write_kept[1]);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      replay_had_q  <= '0;
      replay_left_q <= '0;
      write_has_q   <= '0;
      gone_q        <= '0;
    end else begin
      replay_had_q  <= replay_had;
      replay_left_q <= replay_left;
      write_has_q   <= write_has;
      gone_q        <= window_gone;
    end
  end

  always_comb begin
    only0_next  = only0_q - {6'd0, replay_had_q[0] & ~replay_had_q[1]} + {6'd0, replay_left_q[0] & ~replay_left_q[1]} +
                  {6'd0, write_has_q[0] & ~write_has_q[1]};
    only1_next  = only1_q - {6'd0, replay_had_q[1] & ~replay_had_q[0]} + {6'd0, replay_left_q[1] & ~replay_left_q[0]} +
                  {6'd0, write_has_q[1] & ~write_has_q[0]};
    shared_next = shared_q - {6'd0, replay_had_q[0] & replay_had_q[1]} + {6'd0, replay_left_q[0] & replay_left_q[1]} +
                  {6'd0, write_has_q[0] & write_has_q[1]};
    if (gone_q[0]) begin
      only1_next  = only1_next + shared_next;
      only0_next  = '0;
      shared_next = '0;
    end
    if (gone_q[1]) begin
      only0_next  = gone_q[0] ? 7'd0 : only0_next + shared_next;
      only1_next  = '0;
      shared_next = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      only0_q  <= '0;
      only1_q  <= '0;
      shared_q <= '0;
    end else begin
      only0_q  <= only0_next;
      only1_q  <= only1_next;
      shared_q <= shared_next;
    end
  end

  // STAGING MEMORY
  // A staging write wins the port, and replay waits for a cycle without one.
  assign ram_ce   = write_q | replay_go;
  assign ram_addr = write_q ? write_row_q : candidate_index_q;

  agu_sram_64x256 u_stage (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (write_q),
    .addr    (ram_addr),
    .wdata   (stage_data),
    .rdata   (ram_rdata)
  );

  assign replay_data = ram_rdata;

  // STATUS AND FLAGS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      staged_rows  <= '0;
      full_flag    <= 1'b0;
      windows_flag <= 1'b0;
    end else begin
      staged_rows  <= only0_q + only1_q + shared_q;
      full_flag    <= |full_fail;
      windows_flag <= |windows_fail;
    end
  end

  always_ff @(posedge core_clk) begin
    full_tag    <= full_tag_next;
    windows_tag <= windows_tag_next;
  end

  assign busy = (|window_valid_q) | write_q;

  // CHECKS
  // The registers start random, so the checks wait for a first cycle in
  // reset. Only assertion code writes the flag, and synthesis builds nothing
  // for it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    assert (core_rst_n !== 1'b0) else reset_seen <= 1'b1;
    if (core_rst_n & reset_seen) begin
      assert (!(write_q && row_valid[write_row_q]));
      assert (span_q <= 7'(ROWS));
      assert (32'(only0_next) + 32'(only1_next) + 32'(shared_next) == $countones(row_valid));
    end
    if (reset_seen) begin
      assert (slots_enable || (core_rst_n && (allocate == '0)));
      assert (table_enable || ((row_keep == '1) && (write_row == '0)));
    end
  end

endmodule
