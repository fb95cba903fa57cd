// Walk state of one receive context, advanced by up to four beats a cycle.
module agu_context_walk (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  // BIND
  input  logic              arriving,          // a descriptor for this context arrives, loaded or not
  input  logic              load,
  input  logic [10:0]       load_base,
  input  logic [1:0]        load_size,         // element size code minus 3
  input  logic [11:0]       load_count0,
  input  logic [11:0]       load_count1,
  input  logic [11:0]       load_count2,
  input  logic [10:0]       load_stride0,
  input  logic [10:0]       load_stride1,
  input  logic [10:0]       load_stride2,
  input  logic              clear,

  // WALK
  input  logic [2:0]        take,              // beats taken this cycle, 0 to 4
  output logic              live,
  output logic              done,
  output logic [2:0]        beat,
  output logic [1:0]        size,
  output logic [10:0]       base,
  output logic [3:0][10:0]  element_part0,        // partial offsets after 0 to 3 element steps
  output logic [3:0][10:0]  element_part1,
  output logic [3:0][10:0]  element_part2,
  output logic [3:0]        element_past          // that element lies beyond the window
);

  // One dimension advanced by 0 to 4 indices: whether it wraps, the one-hot
  // carry into the next dimension and the one-hot index after the wrap.
  typedef struct packed {
    logic        wrap;
    logic [4:0]  carry;
    logic [3:0]  index;
  } step_t;

  // Counts below four wrap more than once in a cycle. The index after the
  // wrap is never above 3, because at most four steps are taken.
  function automatic step_t dimension_step(input logic [2:0] advance, input logic [2:0] remain,
                                           input logic below_eight, input logic [2:0] count_code);
    step_t      step;
    logic [2:0] beyond;
    logic [2:0] carry;
    logic [1:0] index;
    beyond = advance - remain;
    if (count_code[2]) begin
      carry = 3'd1;
      index = beyond[1:0];
    end else if (count_code[1:0] == 2'd3) begin
      carry = (beyond == 3'd3) ? 3'd2 : 3'd1;
      index = (beyond == 3'd3) ? 2'd0 : beyond[1:0];
    end else if (count_code[1:0] == 2'd2) begin
      carry = {2'b00, beyond[1]} + 3'd1;
      index = {1'b0, beyond[0]};
    end else begin
      carry = beyond + 3'd1;
      index = 2'd0;
    end
    step.wrap  = below_eight & (remain <= advance);
    step.carry = 5'b00001 << carry;
    step.index = 4'b0001 << index;
    return step;
  endfunction

  logic              loaded_q;
  logic              done_q;
  logic [10:0]       base_q;
  logic [1:0]        size_q;
  logic [1:0][11:0]  count_q;                  // dimension 2 never reloads
  logic [1:0][2:0]   code_q;                   // count of 4 or more, else its value
  logic [2:0][10:0]  stride_q;                 // modulo 2048, as every address is
  logic [2:0][11:0]  remain_q;                 // indices left in the dimension, current one included
  logic [2:0]        small_q;                  // remain_q below 8
  logic [2:0][10:0]  part_q;                   // index times stride
  logic [2:0]        beat_q;

  logic [2:0][4:0][10:0] part_sum;             // part plus 0 to 4 strides
  logic [1:0][3:0][10:0] part_wrap;            // 0 to 3 strides
  logic [2:0][4:0][3:0]  remain_low;           // remain minus 0 to 4, bits 2:0 and the borrow
  logic [2:0][8:0]       remain_high_less;
  logic [1:0][3:0][2:0]  reload_low;           // count minus 0 to 3, bits 1:0 and the borrow
  logic [1:0][9:0]       count_high_less;
  logic [4:0]            step_past;
  step_t [4:0]           step0;
  step_t [4:0]           step1;

  logic [3:0]            beat_sum;
  logic [2:0]            beat_next;
  logic [4:0]            move;
  logic [3:0][4:0]       advance0;
  logic [3:0][4:0]       advance1;
  logic [3:0][4:0]       advance2;
  step_t [3:0]           first;
  step_t [3:0]           second;
  logic [3:0]            past;
  logic [3:0][10:0]      part0;
  logic [3:0][10:0]      part1;
  logic [3:0][10:0]      part2;
  logic [2:0][11:0]      remain_next;
  logic [2:0]            small_next;
  logic [2:0]            high_one;             // bits 11:3 equal 1
  logic [1:0]            count_small;          // count below 8
  logic [1:0]            count_less_small;     // count minus 1 to 3 below 8

  // CANDIDATES
  // Every sum is formed from registers at the start of the cycle, so the
  // carry chain below only steers muxes.
  for (genvar d = 0; d < 3; d++) begin : g_dim
    assign part_sum[d][0] = part_q[d];
    assign part_sum[d][1] = part_q[d] + stride_q[d];
    assign part_sum[d][2] = part_q[d] + {stride_q[d][9:0], 1'b0};
    assign part_sum[d][3] = part_q[d] + stride_q[d] + {stride_q[d][9:0], 1'b0};
    assign part_sum[d][4] = part_q[d] + {stride_q[d][8:0], 2'b00};

    // Subtracting 0 to 4 borrows at most once from bits 11:3.
    assign remain_high_less[d] = remain_q[d][11:3] - 9'd1;

    for (genvar x = 0; x < 5; x++) begin : g_less
      assign remain_low[d][x] = {1'b0, remain_q[d][2:0]} - 4'(x);
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_wrap
    assign part_wrap[d][0] = 11'd0;
    assign part_wrap[d][1] = stride_q[d];
    assign part_wrap[d][2] = {stride_q[d][9:0], 1'b0};
    assign part_wrap[d][3] = stride_q[d] + {stride_q[d][9:0], 1'b0};

    assign count_high_less[d] = count_q[d][11:2] - 10'd1;

    for (genvar i = 0; i < 4; i++) begin : g_reload
      assign reload_low[d][i] = {1'b0, count_q[d][1:0]} - 3'(i);
    end
  end

  for (genvar x = 0; x < 5; x++) begin : g_step
    assign step0[x]     = dimension_step(3'(x), remain_q[0][2:0], small_q[0], code_q[0]);
    assign step1[x]     = dimension_step(3'(x), remain_q[1][2:0], small_q[1], code_q[1]);
    assign step_past[x] = small_q[2] & (remain_q[2][2:0] <= 3'(x));
  end

  // BEAT POSITION
  assign beat_sum  = {1'b0, beat_q} + {1'b0, take};
  assign move      = 5'b00001 << (beat_sum >> size_q);
  assign beat_next = beat_sum[2:0] & ~(3'b111 << size_q);

  // ELEMENT STEPS
  // Use 0 advances the walk by this cycle's beats. Uses 1 to 3 give the
  // elements that lanes of higher rank can reach.
  assign advance0[0] = move;
  assign advance0[1] = 5'b00010;
  assign advance0[2] = 5'b00100;
  assign advance0[3] = 5'b01000;

  for (genvar u = 0; u < 4; u++) begin : g_use
    always_comb begin
      first[u] = '0;
      for (int x = 0; x < 5; x++) begin
        if (advance0[u][x]) first[u] = first[u] | step0[x];
      end
      advance1[u] = first[u].wrap ? first[u].carry : 5'b00001;

      second[u] = '0;
      for (int x = 0; x < 5; x++) begin
        if (advance1[u][x]) second[u] = second[u] | step1[x];
      end
      advance2[u] = second[u].wrap ? second[u].carry : 5'b00001;

      past[u] = |(advance2[u] & step_past);

      part0[u] = '0;
      part1[u] = '0;
      part2[u] = '0;
      for (int x = 0; x < 5; x++) begin
        if (advance0[u][x] & ~first[u].wrap) part0[u] = part0[u] | part_sum[0][x];
        if (advance1[u][x] & ~second[u].wrap) part1[u] = part1[u] | part_sum[1][x];
        if (advance2[u][x]) part2[u] = part2[u] | part_sum[2][x];
      end
      for (int i = 0; i < 4; i++) begin
        if (first[u].wrap & first[u].index[i]) part0[u] = part0[u] | part_wrap[0][i];
        if (second[u].wrap & second[u].index[i]) part1[u] = part1[u] | part_wrap[1][i];
      end
    end
  end

  // Dimension 2 never wraps inside a window, so its count is not kept.
  // Only the low bits and the borrow are selected, and the high bits follow.
  always_comb begin
    logic [2:0][3:0] less;
    logic [1:0][2:0] reload;
    less   = '0;
    reload = '0;
    for (int x = 0; x < 5; x++) begin
      if (advance0[0][x]) less[0] = less[0] | remain_low[0][x];
      if (advance1[0][x]) less[1] = less[1] | remain_low[1][x];
      if (advance2[0][x]) less[2] = less[2] | remain_low[2][x];
    end
    for (int i = 0; i < 4; i++) begin
      if (first[0].index[i]) reload[0] = reload[0] | reload_low[0][i];
      if (second[0].index[i]) reload[1] = reload[1] | reload_low[1][i];
    end
    for (int d = 0; d < 3; d++) begin
      remain_next[d] = {less[d][3] ? remain_high_less[d] : remain_q[d][11:3], less[d][2:0]};
      small_next[d]  = less[d][3] ? high_one[d] : small_q[d];
    end
    if (first[0].wrap) begin
      remain_next[0] = {reload[0][2] ? count_high_less[0] : count_q[0][11:2], reload[0][1:0]};
      small_next[0]  = reload[0][2] ? count_less_small[0] : count_small[0];
    end
    if (second[0].wrap) begin
      remain_next[1] = {reload[1][2] ? count_high_less[1] : count_q[1][11:2], reload[1][1:0]};
      small_next[1]  = reload[1][2] ? count_less_small[1] : count_small[1];
    end
  end

  // The below-8 flag of the next count is chosen alongside it from flags of
  // the registered values, which keeps an OR tree off the update loop.
  for (genvar d = 0; d < 3; d++) begin : g_small
    assign high_one[d] = remain_q[d][11:3] == 9'd1;
  end

  for (genvar d = 0; d < 2; d++) begin : g_count_small
    assign count_small[d]      = count_q[d][11:3] == 9'd0;
    assign count_less_small[d] = count_q[d][11:2] <= 10'd2;
  end

  // STATE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      loaded_q <= 1'b0;
      done_q   <= 1'b0;
    end else if (clear) begin
      loaded_q <= 1'b0;
      done_q   <= 1'b0;
    end else if (load) begin
      loaded_q <= 1'b1;
      done_q   <= 1'b0;
    end else if (live) begin
      done_q   <= past[0];
    end
  end

  // DESCRIPTOR FIELDS
  // The load waits for the descriptor's own fields, which come late from the
  // SRAM, so the gate opens for every descriptor that arrives for this
  // context and the load still decides.
  logic fields_enable;
  logic fields_clk;

  assign fields_enable = arriving | ~core_rst_n;

  agu_clock_gate u_fields_gate (
    .clk       (core_clk),
    .enable    (fields_enable),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (load) begin
      base_q      <= load_base;
      size_q      <= load_size;
      count_q[0]  <= load_count0;
      count_q[1]  <= load_count1;
      code_q[0]   <= {load_count0[11:2] != 10'd0, load_count0[1:0]};
      code_q[1]   <= {load_count1[11:2] != 10'd0, load_count1[1:0]};
      stride_q[0] <= load_stride0;
      stride_q[1] <= load_stride1;
      stride_q[2] <= load_stride2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      remain_q[0] <= load_count0;
      remain_q[1] <= load_count1;
      remain_q[2] <= load_count2;
      small_q[0]  <= load_count0[11:3] == 9'd0;
      small_q[1]  <= load_count1[11:3] == 9'd0;
      small_q[2]  <= load_count2[11:3] == 9'd0;
      part_q      <= '0;
      beat_q      <= '0;
    end else begin
      remain_q    <= remain_next;
      small_q     <= small_next;
      part_q[0]   <= part0[0];
      part_q[1]   <= part1[0];
      part_q[2]   <= part2[0];
      beat_q      <= beat_next;
    end
  end

  // OUTPUTS
  assign live  = loaded_q & ~done_q;
  assign done  = loaded_q & done_q;
  assign beat  = beat_q;
  assign size  = size_q;
  assign base  = base_q;

  assign element_part0 = {part0[3], part0[2], part0[1], part_q[0]};
  assign element_part1 = {part1[3], part1[2], part1[1], part_q[1]};
  assign element_part2 = {part2[3], part2[2], part2[1], part_q[2]};
  assign element_past  = {past[3], past[2], past[1], 1'b0};

  // CHECKS
  // The registers start random, so the checks wait for a first cycle in
  // reset. Only assertion code writes the flag, and synthesis builds nothing
  // for it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    assert (core_rst_n !== 1'b0) else reset_seen <= 1'b1;
    if (core_rst_n & reset_seen & live) begin
      assert (take <= 3'd4);
    end
    if (reset_seen) begin
      assert (fields_enable || (core_rst_n && !load));
    end
  end

endmodule
