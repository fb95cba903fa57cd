// Bind sequencer: gives free contexts to waiting windows in arm order and loads their descriptors.
module agu_sequencer #(
  parameter int NUM_CONTEXTS = 4,
  parameter int NUM_ENTRIES  = 12,
  parameter int CONTEXT_BITS = 2
) (
  input  logic                                    core_clk,
  input  logic                                    core_rst_n,
  input  logic                                    scan_en,

  // WINDOW MAP
  input  logic                                    oldest_valid,
  input  logic [NUM_ENTRIES-1:0]                  oldest,
  input  logic [7:0]                              oldest_tag,
  input  logic [NUM_ENTRIES-1:0]                  entry_freeing,
  output logic                                    bind_fire,
  output logic [CONTEXT_BITS-1:0]                 bind_context,
  output logic [NUM_ENTRIES-1:0]                  retire_entry,
  output logic [NUM_ENTRIES-1:0]                  desc_close,

  // DESCRIPTOR TABLE
  output logic                                    bind_req,
  output logic [6:0]                              bind_slot,
  input  logic                                    bind_rsp_valid,
  input  logic [127:0]                            bind_rsp_data,

  // CONTEXTS
  input  logic [NUM_CONTEXTS-1:0]                 context_done,
  output logic [NUM_CONTEXTS-1:0]                 context_bound,
  output logic [NUM_CONTEXTS-1:0][7:0]            context_tag,
  output logic [NUM_CONTEXTS-1:0]                 walk_arriving,   // its descriptor arrives, loaded or not
  output logic [NUM_CONTEXTS-1:0]                 walk_load,
  output logic [NUM_CONTEXTS-1:0]                 walk_clear,
  output logic [10:0]                             load_base,
  output logic [1:0]                              load_size,
  output logic [11:0]                             load_count0,
  output logic [11:0]                             load_count1,
  output logic [11:0]                             load_count2,
  output logic [10:0]                             load_stride0,
  output logic [10:0]                             load_stride1,
  output logic [10:0]                             load_stride2,

  // FLAG
  output logic                                    desc_bad_flag,
  output logic [7:0]                              desc_bad_tag
);

  logic [NUM_CONTEXTS-1:0]                    bound_q;
  logic [NUM_CONTEXTS-1:0][NUM_ENTRIES-1:0]   entry_q;        // one-hot window entry
  logic [NUM_CONTEXTS-1:0][7:0]               tag_q;

  logic                                       flight_q;       // descriptor read in flight
  logic [NUM_CONTEXTS-1:0]                    flight_context_q;
  logic [NUM_ENTRIES-1:0]                     flight_entry_q;
  logic [7:0]                                 flight_tag_q;

  logic [NUM_CONTEXTS-1:0]                    available;
  logic [NUM_CONTEXTS-1:0]                    pick;
  logic                                       dead;
  logic [NUM_CONTEXTS-1:0]                    bind_load;      // the context taken by a bind
  logic [3:0]                                 code;
  logic                                       arrive;
  logic                                       cancel;
  logic                                       bad;

  // BIND ISSUE
  // A context whose walk has just finished is given away in the same cycle,
  // which keeps the reuse gap at six cycles for up to four retires at once.
  assign available = ~bound_q | context_done;

  always_comb begin
    pick         = '0;
    bind_context = '0;
    for (int c = NUM_CONTEXTS - 1; c >= 0; c--) begin
      if (available[c]) begin
        pick         = NUM_CONTEXTS'(1) << c;
        bind_context = CONTEXT_BITS'(c);
      end
    end
  end

  // A bind whose window closes in the same cycle reads the table but binds
  // nothing.
  assign bind_fire = oldest_valid & (|available);
  assign bind_req  = bind_fire;
  assign bind_slot = oldest_tag[6:0];
  assign dead      = |(oldest & entry_freeing);
  assign bind_load = pick & {NUM_CONTEXTS{bind_fire & ~dead}};

  // RETIRE AND CLEAR
  always_comb begin
    retire_entry = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (bound_q[c] & context_done[c]) retire_entry = retire_entry | entry_q[c];
      walk_clear[c] = bound_q[c] & (|(entry_q[c] & entry_freeing));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bound_q <= '0;
    end else begin
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (bind_load[c]) begin
          bound_q[c] <= 1'b1;
        end else if (walk_clear[c]) begin
          bound_q[c] <= 1'b0;
        end
      end
    end
  end

  // Each context's window takes a clock only at a bind to that context.
  logic [NUM_CONTEXTS-1:0] window_enable;
  logic [NUM_CONTEXTS-1:0] window_clk;

  assign window_enable = bind_load | {NUM_CONTEXTS{~core_rst_n}};

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_window
    agu_clock_gate u_window_gate (
      .clk       (core_clk),
      .enable    (window_enable[c]),
      .scan_en   (scan_en),
      .gated_clk (window_clk[c])
    );

    always_ff @(posedge window_clk[c]) begin
      if (bind_load[c]) begin
        entry_q[c] <= oldest;
        tag_q[c]   <= oldest_tag;
      end
    end
  end

  // DESCRIPTOR LOAD
  // The descriptor arrives one cycle after the bind request, straight from
  // the memories, and is loaded into the walk without further logic.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flight_q <= 1'b0;
    end else begin
      flight_q <= bind_fire & ~dead;
    end
  end

  logic flight_enable;
  logic flight_clk;

  assign flight_enable = bind_fire | ~core_rst_n;

  agu_clock_gate u_flight_gate (
    .clk       (core_clk),
    .enable    (flight_enable),
    .scan_en   (scan_en),
    .gated_clk (flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    if (bind_fire) begin
      flight_context_q <= pick;
      flight_entry_q   <= oldest;
      flight_tag_q     <= oldest_tag;
    end
  end

  assign load_base    = bind_rsp_data[10:0];
  assign load_count0  = bind_rsp_data[43:32];
  assign load_stride0 = bind_rsp_data[54:44];
  assign code         = bind_rsp_data[63:60];
  assign load_count1  = bind_rsp_data[75:64];
  assign load_stride1 = bind_rsp_data[86:76];
  assign load_count2  = bind_rsp_data[107:96];
  assign load_stride2 = bind_rsp_data[118:108];
  assign load_size    = code[1:0] + 2'd1;       // code minus 3, modulo 4

  assign arrive = flight_q & bind_rsp_valid;
  assign cancel = |(flight_entry_q & entry_freeing);
  assign bad    = (load_count0 == 12'd0) | (load_count1 == 12'd0) | (load_count2 == 12'd0) |
                  (code < 4'd3) | (code > 4'd6);

  assign walk_arriving = flight_context_q & {NUM_CONTEXTS{flight_q}};
  assign walk_load     = flight_context_q & {NUM_CONTEXTS{arrive & ~cancel & ~bad}};
  assign desc_close    = flight_entry_q & {NUM_ENTRIES{arrive & ~cancel & bad}};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      desc_bad_flag <= 1'b0;
    end else begin
      desc_bad_flag <= arrive & ~cancel & bad;
    end
  end

  always_ff @(posedge core_clk) begin
    desc_bad_tag <= flight_tag_q;
  end

  // OUTPUTS
  assign context_bound = bound_q;
  assign context_tag   = tag_q;

  // Reserved and upper stride bits have no effect on the walk.
  logic unused_fields;
  assign unused_fields = ^{bind_rsp_data[31:11], bind_rsp_data[59:55], bind_rsp_data[95:87],
                           bind_rsp_data[127:119]};

  // CHECKS
  // The registers start random, so the checks wait for a first cycle in
  // reset. Only assertion code writes the flag, and synthesis builds nothing
  // for it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    assert (core_rst_n !== 1'b0) else reset_seen <= 1'b1;
    if (core_rst_n & reset_seen) begin
      assert (!flight_q || bind_rsp_valid);
    end
    if (reset_seen) begin
      assert ((window_enable | ~bind_load) == '1);
      assert (core_rst_n || (window_enable == '1));
      assert (flight_enable || (core_rst_n && !bind_fire));
    end
  end

endmodule
