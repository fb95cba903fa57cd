`timescale 1ns/1ps

module agu_group_tb;

  // REGISTER MAP
  localparam logic [15:0] GROUP_STATUS = 16'h8000;
  localparam logic [15:0] EXCH_CLOSE = 16'h8004;
  localparam logic [15:0] IRQ_ENABLE = 16'h8008;
  localparam logic [11:0] ARM = 12'h800;
  localparam logic [11:0] WINDOW_MAP = 12'h810;
  localparam logic [11:0] STATUS = 12'h840;
  localparam logic [11:0] ERROR = 12'h844;
  localparam logic [11:0] ERROR_TAG = 12'h848;

  localparam int ARM_REFUSED = 0;
  localparam int CFG_REFUSED = 1;
  localparam int DESC_BAD = 2;
  localparam int LANE_OVERFLOW = 3;
  localparam int STAGE_FULL = 4;
  localparam int STAGE_WINDOWS = 5;
  localparam int LATE_BEAT = 6;
  localparam int BANK_CONFLICT = 7;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int WORDS = 2048;
  localparam int ROWS = 1024;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [7:0]   xin_valid = '0;
  logic [63:0]  xin_tag = '0;
  logic [511:0] xin_data = '0;
  logic         sync_req;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [51:0]  scan_in = '0;
  logic [51:0]  scan_out;
  logic         cfg_clk_out;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [15:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [15:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         irq;
  logic [7:0]   rd_req_valid = '0;
  logic [7:0]   rd_req_ready;
  logic [9:0]   rd_req_addr [8];
  logic [7:0]   rd_rsp_valid;
  logic [7:0]   rd_rsp_ready = '0;
  logic [127:0] rd_rsp_data [8];

  initial begin
    for (int k = 0; k < 8; k++) rd_req_addr[k] = '0;
  end

  agu_group dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .xin_valid      (xin_valid),
    .xin_tag        (xin_tag),
    .xin_data       (xin_data),
    .sync_req       (sync_req),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cfg_clk_out    (cfg_clk_out),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .irq            (irq),
    .rd0_req_valid  (rd_req_valid[0]),
    .rd0_req_ready  (rd_req_ready[0]),
    .rd0_req_addr   (rd_req_addr[0]),
    .rd0_rsp_valid  (rd_rsp_valid[0]),
    .rd0_rsp_ready  (rd_rsp_ready[0]),
    .rd0_rsp_data   (rd_rsp_data[0]),
    .rd1_req_valid  (rd_req_valid[1]),
    .rd1_req_ready  (rd_req_ready[1]),
    .rd1_req_addr   (rd_req_addr[1]),
    .rd1_rsp_valid  (rd_rsp_valid[1]),
    .rd1_rsp_ready  (rd_rsp_ready[1]),
    .rd1_rsp_data   (rd_rsp_data[1]),
    .rd2_req_valid  (rd_req_valid[2]),
    .rd2_req_ready  (rd_req_ready[2]),
    .rd2_req_addr   (rd_req_addr[2]),
    .rd2_rsp_valid  (rd_rsp_valid[2]),
    .rd2_rsp_ready  (rd_rsp_ready[2]),
    .rd2_rsp_data   (rd_rsp_data[2]),
    .rd3_req_valid  (rd_req_valid[3]),
    .rd3_req_ready  (rd_req_ready[3]),
    .rd3_req_addr   (rd_req_addr[3]),
    .rd3_rsp_valid  (rd_rsp_valid[3]),
    .rd3_rsp_ready  (rd_rsp_ready[3]),
    .rd3_rsp_data   (rd_rsp_data[3]),
    .rd4_req_valid  (rd_req_valid[4]),
    .rd4_req_ready  (rd_req_ready[4]),
    .rd4_req_addr   (rd_req_addr[4]),
    .rd4_rsp_valid  (rd_rsp_valid[4]),
    .rd4_rsp_ready  (rd_rsp_ready[4]),
    .rd4_rsp_data   (rd_rsp_data[4]),
    .rd5_req_valid  (rd_req_valid[5]),
    .rd5_req_ready  (rd_req_ready[5]),
    .rd5_req_addr   (rd_req_addr[5]),
    .rd5_rsp_valid  (rd_rsp_valid[5]),
    .rd5_rsp_ready  (rd_rsp_ready[5]),
    .rd5_rsp_data   (rd_rsp_data[5]),
    .rd6_req_valid  (rd_req_valid[6]),
    .rd6_req_ready  (rd_req_ready[6]),
    .rd6_req_addr   (rd_req_addr[6]),
    .rd6_rsp_valid  (rd_rsp_valid[6]),
    .rd6_rsp_ready  (rd_rsp_ready[6]),
    .rd6_rsp_data   (rd_rsp_data[6]),
    .rd7_req_valid  (rd_req_valid[7]),
    .rd7_req_ready  (rd_req_ready[7]),
    .rd7_req_addr   (rd_req_addr[7]),
    .rd7_rsp_valid  (rd_rsp_valid[7]),
    .rd7_rsp_ready  (rd_rsp_ready[7]),
    .rd7_rsp_data   (rd_rsp_data[7])
  );

  agu_axi_master u_axi (
    .clk      (cfg_clk_out),
    .rst_n    (cfg_rst_n),
    .awvalid  (axi_awvalid),
    .awready  (axi_awready),
    .awaddr   (axi_awaddr),
    .wvalid   (axi_wvalid),
    .wready   (axi_wready),
    .wdata    (axi_wdata),
    .wstrb    (axi_wstrb),
    .bvalid   (axi_bvalid),
    .bready   (axi_bready),
    .bresp    (axi_bresp),
    .arvalid  (axi_arvalid),
    .arready  (axi_arready),
    .araddr   (axi_araddr),
    .rvalid   (axi_rvalid),
    .rready   (axi_rready),
    .rdata    (axi_rdata),
    .rresp    (axi_rresp)
  );

  // WINDOWS
  class exchange_window;
    logic [7:0]  tag;
    int          streams[$];          // ascending; lane order of the beats in a cycle
    int          start;               // first cycle, counted from the schedule's start
    int          cycles;
    bit [7:0]    tiles;               // armed in these tiles
    bit [7:0]    lands;               // the bench's own scoreboard follows it in these tiles
    logic [31:0] desc [8][4];
    int          exchange;
    int          rank = -1;           // arm position when not in start order

    function int beats();
      return cycles * streams.size();
    endfunction
  endclass

  // RUN STATE
  real     period_ns = 1.0;
  string   test_name = "workload";
  int      seed = 1;
  bit      debug = 0;
  longint  cycle = 0;
  int      errors = 0;
  bit      powered = 0;
  logic [31:0] random_state = 32'h2545_f491;

  // REFERENCE MODEL, ONE PER TILE
  agu_model_pkg::agu_tile_model model [8];
  logic [7:0]   ingress_valid [2];    // the tiles sample the group's ingress two edges later
  logic [63:0]  ingress_tag [2];
  logic [511:0] ingress_data [2];
  bit [7:0]     model_in_reset = '0;

  // BENCH SCOREBOARD FOR LEGAL TRAFFIC
  typedef struct {
    longint      due;
    int          tile;
    int          address;
    logic [63:0] value;
    int          exchange;
  } landing_t;
  landing_t    landing_queue[$];           // beats driven and not yet at the tiles' ingress
  logic [63:0] expect_word [8][WORDS];
  bit          expect_known [8][WORDS];
  int          expect_exchange [8][WORDS];
  bit          counted [8][WORDS];
  int          count_exchange = -1;
  longint      landed_checked = 0;
  longint      words_checked = 0;

  // INGRESS TO BANK
  // The requirement allows nine edges from the xin pins to the bank write, and
  // the design takes eight. An element that surely reaches the address stage
  // fails the run when its write comes later, or when none comes within 64 edges.
  localparam int INGRESS_EDGES_LIMIT = 9;
  localparam int INGRESS_EDGES_LOST = 64;
  agu_bank_scoreboard_pkg::bank_scoreboard banks = new();

  // SCHEDULE
  exchange_window plan[$];
  int          schedule_window[];
  int          schedule_beat[];
  int          schedule_length = 0;
  int          schedule_cursor = 0;
  bit          schedule_running = 0;
  bit          schedule_on_bvalid = 0;
  bit          schedule_now = 0;
  longint      first_beat_edge = 0;
  longint      last_beat_edge = 0;
  realtime     first_beat_ns = 0.0;
  realtime     last_beat_ns = 0.0;
  int          exchange_id = 0;
  bit          idle_noise = 1;              // idle streams carry random tags and data
  bit          slot_reserved [128];

  // READ PORTS
  int          read_pending [8][$];
  int          read_outstanding [8][$];
  longint      read_requested [8][$];      // model time of each request
  longint      read_request_cycle [8][$];
  longint      read_last_response [8];
  bit [7:0]    read_hold = '0;
  int unsigned read_valid_percent = 90;
  int unsigned read_ready_percent = 80;
  bit          read_stalling = 0;          // a background thread varies read_ready_percent

  // AXI TRACKING
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    longint      accepted;
    bit          reset_touched;
  } access_t;
  access_t     write_track[$];
  access_t     read_track[$];
  bit          aw_taken = 0;
  bit          w_taken = 0;
  logic [15:0] aw_address;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  bit          b_seen = 0;
  bit          r_seen = 0;
  int          ar_accepts = 0;
  logic [15:0] last_read_address = '0;
  int          write_accepts = 0;
  int          accepts_in_traffic = 0;
  longint      last_ar_accept = 0;
  longint      last_write_accept = 0;

  // READ IN FLIGHT ACROSS A RESET
  logic [31:0] inflight_data;
  logic [1:0]  inflight_response;
  bit          inflight_aborted;

  // READS ACROSS A SHORT CORE RESET
  localparam int READ_READY_EARLY = 0;
  localparam int READ_VALID_EARLY = 1;
  localparam int READ_READY_LATE = 2;
  localparam int READ_LOST = 3;
  bit          short_reads = 0;            // every port asks every cycle for rows of known contents
  int          known_rows [8][$];
  int          known_next [8];
  logic        core_pin_last = 1'b1;
  longint      read_reset_n = -1;          // first edge of the last core reset that sampled the pin low
  longint      read_reset_r = -1;          // first edge after it that sampled the pin high
  longint      read_drop_before = -1;      // a request taken before this edge may be lost to that reset
  bit [7:0]    read_ready_back = '0;
  bit [7:0]    read_fault_ports [4];
  int          read_faults [4];
  string       read_group = "";
  int          read_resets = 0;
  int          reads_near_reset = 0;       // taken from edge n+2 to n+12
  int          reads_dropped = 0;
  int          dropped_earliest;           // edges of the dropped requests, counted from n
  int          dropped_latest;

  // CFG RESET UNDER AN ACCESS
  bit          stale_watch = 0;
  longint      stale_first = -1;           // first cfg_clk_out rising edge that sampled cfg_rst_n low
  bit          stale_reported = 0;
  string       stale_access;

  // RESET LATENCIES
  // Outputs watched: rd_req_ready[7:0], rd_rsp_valid[7:0], awready, wready, arready, bvalid, rvalid.
  // Handshakes watched: the eight read requests, AW, W and AR.
  string       watch_name = "";
  bit          watch_core;
  bit          watch_cfg;
  longint      watch_n = -1;
  longint      watch_r = -1;
  bit          watch_rising;               // n is a rising edge of cfg_clk_out
  logic [20:0] watch_level_last;
  logic [20:0] watch_busy;                 // away from the reset value at n - 1
  longint      watch_low [21];
  longint      watch_back [21];
  logic [10:0] watch_waiting;              // valid already high at r
  longint      watch_taken [11];
  bit          last_reset_rising;
  int          latency_min [string];
  int          latency_max [string];
  int          latency_count [string];
  string       latency_keys [$];

  // MONITOR STATE
  bit          bvalid_seen = 0;
  bit          sync_must_be_low = 1;
  longint      sync_low_from = 0;
  bit          irq_must_be_low = 0;
  longint      irq_enable_changed = 0;
  longint      core_reset_fall = -1;
  longint      core_reset_rise = -1;
  bit          core_reset_low = 0;
  longint      cfg_reset_fall = -1;
  longint      cfg_reset_rise = -1;
  bit          cfg_reset_low = 0;
  logic        cfg_clk_last = 1'b0;
  bit          divider_check = 0;
  bit          divider_started = 0;
  logic [11:0] joint_history = '0;         // edges that sampled both reset pins low, newest in bit 0
  bit          divider_held = 0;           // the edge before this one held cfg_clk_out low
  int          divider_held_edges = 0;
  longint      cfg_quiet_until = -1;       // cfg outputs low up to this cycle after a hold
  bit          ready_watch = 0;
  longint      ready_edge = -1;            // edge that first raised an AXI ready while watched
  logic [8:0]  irq_enable_shadow = '0;

  // EXCHANGE END ON IRQ
  agu_model_pkg::agu_irq_model irq_model = new();
  logic        irq_sync_last = 1'b0;
  logic        irq_bvalid_last = 1'b0;
  bit          irq_high_last = 0;
  bit          end_expect_last = 0;
  longint      end_cause_edge = -1;
  string       end_cause = "nothing";
  bit          end_cause_sync = 0;
  bit          end_cause_rising = 0;
  bit          episode_open = 0;          // irq and the model disagree
  bit          episode_by_model = 0;      // the model changed first
  bit          episode_expect = 0;
  bit          episode_reported = 0;
  longint      episode_edge = 0;
  longint      episode_cause_edge = 0;
  string       episode_cause;
  bit [1:0]    end_rise_phases = '0;      // bit 1: sync_req rose at a cfg_clk_out rising edge
  bit [1:0]    end_fall_phases = '0;

  // RANDOM
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int unsigned percent);
    return (next_random() % 100) < percent;
  endfunction

  // REPORTING
  task automatic finish_run();
    errors += u_axi.errors;
    for (int k = 0; k < 8; k++) begin
      if (model[k].unsure != 0) $display("note: model of tile %0d lost track %0d times, first %s", k,
                                         model[k].unsure, model[k].unsure_why);
    end
    $display("FIGURE cycles %0d", cycle);
    check_bank_writes();
    foreach (banks.due[i]) begin
      if (!banks.landed.exists(banks.due[i].serial)) fail($sformatf("%s never reached its bank", banks.due[i].what));
    end
    if (banks.checked != 0) begin
      $display("ingress to bank: %0d elements written directly, at most %0d edges", banks.checked, banks.edges_max);
      $display("FIGURE ingress_to_bank_edges %0d", banks.edges_max);
    end else if (test_name == "workload") begin
      fail("ingress to bank: no element of the workload was written directly");
    end else begin
      $display("ingress to bank: no element written directly in this run");
    end
    if (errors == 0) begin
      $display("test %s: %0d words checked, no errors", test_name, words_checked);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR: cycle %0d (%0t): %s", cycle, $time, message);
    if (errors == 300) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // ADDRESSING
  function automatic logic [15:0] tile_address(int tile, logic [11:0] offset);
    return 16'(tile * 16'h1000) + 16'(offset);
  endfunction

  function automatic logic [15:0] desc_address(int tile, int slot, int word);
    return tile_address(tile, 12'(slot * 16 + word * 4));
  endfunction

  function automatic int word_address(logic [31:0] desc [4], int beat);
    int k;
    int counts [3];
    int strides [3];
    int element;
    int index [3];
    int offset;
    k = int'(desc[1][31:28]) - 3;
    counts[0] = int'(desc[1][11:0]);
    counts[1] = int'(desc[2][11:0]);
    counts[2] = int'(desc[3][11:0]);
    strides[0] = int'($signed(desc[1][27:12]));
    strides[1] = int'($signed(desc[2][27:12]));
    strides[2] = int'($signed(desc[3][27:12]));
    element = beat >> k;
    index[0] = element % counts[0];
    index[1] = (element / counts[0]) % counts[1];
    index[2] = element / (counts[0] * counts[1]);
    offset = index[0] * strides[0] + index[1] * strides[1] + index[2] * strides[2];
    return (int'(desc[0][10:0]) + (offset <<< k) + (beat & ((1 << k) - 1))) & (WORDS - 1);
  endfunction

  function automatic logic [63:0] beat_data(int exchange, logic [7:0] tag, int beat);
    logic [31:0] mix;
    mix = {exchange[7:0], tag, beat[15:0]} * 32'h9e37_79b1;
    mix = mix ^ (mix >> 15) ^ 32'h5bd1_e995;
    return {exchange[7:0], tag, beat[15:0], mix};
  endfunction

  // DESCRIPTOR SHAPES
  function automatic int random_divisor(int value);
    int divisors[$];
    for (int d = 1; d <= value; d++) begin
      if (value % d == 0) divisors.push_back(d);
    end
    return divisors[pick(0, divisors.size() - 1)];
  endfunction

  // Walks are linear in words, or permutations of whole elements of 2^kmin words or more, so beat j
  // of a window lands in bank (base + j) mod 8 whenever kmin is 3.
  function automatic void make_shape(int beats, int region_start, int kmin, output logic [31:0] desc [4]);
    int k;
    int elements;
    int counts [3];
    int strides [3];
    int base;
    logic [3:0] code;

    if (chance(50) && beats % (1 << kmin) == 0) begin
      int sizes [3];
      int layout [3];
      int order [3];
      k = (kmin == 3) ? 3 : pick(kmin, 3);
      while (beats % (1 << k) != 0) k--;
      elements = beats >> k;
      sizes[0] = random_divisor(elements);
      sizes[1] = random_divisor(elements / sizes[0]);
      sizes[2] = elements / (sizes[0] * sizes[1]);
      layout[2] = 1;
      layout[1] = sizes[2];
      layout[0] = sizes[1] * sizes[2];
      order[0] = 0;
      order[1] = 1;
      order[2] = 2;
      for (int i = 2; i > 0; i--) begin
        int j;
        int t;
        j = pick(0, i);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
      base = 0;
      for (int d = 0; d < 3; d++) begin
        counts[d] = sizes[order[d]];
        strides[d] = layout[order[d]];
        if (chance(30)) begin
          strides[d] = -strides[d];
          base += (counts[d] - 1) * layout[order[d]];
        end
        if (counts[d] == 1) strides[d] = pick(-32768, 32767);
      end
      base = base << k;
    end else begin
      k = pick(0, 3);
      while (beats % (1 << k) != 0) k--;
      elements = beats >> k;
      counts[0] = random_divisor(elements);
      counts[1] = random_divisor(elements / counts[0]);
      counts[2] = elements / (counts[0] * counts[1]);
      strides[0] = 1;
      strides[1] = counts[0];
      strides[2] = counts[0] * counts[1];
      if (counts[0] == 1) strides[0] = pick(-32768, 32767);
      if (counts[1] == 1) strides[1] = pick(-32768, 32767);
      if (counts[2] == 1) strides[2] = pick(-32768, 32767);
      base = 0;
    end
    code = 4'(k + 3);
    desc[0] = {21'(next_random()), 11'(region_start + base)};
    desc[1] = {code, 16'(strides[0]), 12'(counts[0])};
    desc[2] = {4'(next_random()), 16'(strides[1]), 12'(counts[1])};
    desc[3] = {4'(next_random()), 16'(strides[2]), 12'(counts[2])};
  endfunction

  // Laps over a run of words: laps * run beats of one word each, every lap on the same words.
  function automatic void make_laps(int base, int run, int laps, output logic [31:0] desc [4]);
    desc[0] = {21'h0, 11'(base)};
    desc[1] = {4'd3, 16'd1, 12'(run)};
    desc[2] = {4'h0, 16'd0, 12'(laps)};
    desc[3] = {4'h0, 16'h1234, 12'd1};
  endfunction

  function automatic void make_linear(int base, int code, int elements, output logic [31:0] desc [4]);
    desc[0] = {21'h0, 11'(base)};
    desc[1] = {4'(code), 16'd1, 12'(elements)};
    desc[2] = {4'h0, 16'(elements), 12'd1};
    desc[3] = {4'h0, 16'(elements), 12'd1};
  endfunction

  function automatic exchange_window new_window(logic [7:0] tag, int first_stream, int streams, int start,
                                                int cycles, bit [7:0] tiles);
    exchange_window w;
    w = new();
    w.tag = tag;
    for (int s = 0; s < streams; s++) w.streams.push_back(first_stream + s);
    w.start = start;
    w.cycles = cycles;
    w.tiles = tiles;
    w.lands = tiles;
    w.exchange = exchange_id;
    plan.push_back(w);
    return w;
  endfunction

  // SCHEDULE BUILD AND COMPILER RULES
  task automatic build_schedule(int length);
    schedule_length = length;
    schedule_window = new[length * 8];
    schedule_beat = new[length * 8];
    foreach (schedule_window[i]) begin
      schedule_window[i] = -1;
      schedule_beat[i] = 0;
    end
    foreach (plan[w]) begin
      for (int t = plan[w].start; t < plan[w].start + plan[w].cycles; t++) begin
        for (int r = 0; r < plan[w].streams.size(); r++) begin
          int slot;
          slot = t * 8 + plan[w].streams[r];
          if (t >= length) begin
            fail($sformatf("bench: window %0d runs past the schedule", w));
          end else if (schedule_window[slot] != -1) begin
            fail($sformatf("bench: stream %0d used twice in cycle %0d", plan[w].streams[r], t));
          end else begin
            schedule_window[slot] = w;
            schedule_beat[slot] = (t - plan[w].start) * plan[w].streams.size() + r;
          end
        end
      end
    end
  endtask

  // Whole idle cycles between rows keep every window's bank phase relative to the others.
  task automatic stretch_schedule(int percent, int longest);
    int windows[$];
    int beats[$];
    for (int t = 0; t < schedule_length; t++) begin
      if (t > 0 && chance(percent)) begin
        repeat (pick(1, longest)) begin
          for (int s = 0; s < 8; s++) begin
            windows.push_back(-1);
            beats.push_back(0);
          end
        end
      end
      for (int s = 0; s < 8; s++) begin
        windows.push_back(schedule_window[t * 8 + s]);
        beats.push_back(schedule_beat[t * 8 + s]);
      end
    end
    schedule_length = windows.size() / 8;
    schedule_window = new[windows.size()];
    schedule_beat = new[beats.size()];
    foreach (windows[i]) begin
      schedule_window[i] = windows[i];
      schedule_beat[i] = beats[i];
    end
  endtask

  function automatic void arm_order_of(exchange_window windows[$], int tile, output int order[$]);
    order.delete();
    foreach (windows[w]) begin
      if (windows[w].tiles[tile]) order.push_back(w);
    end
    order.sort() with (((windows[item].rank >= 0) ? windows[item].rank : windows[item].start) * 64 + item);
  endfunction

  function automatic void arm_order(int tile, output int order[$]);
    arm_order_of(plan, tile, order);
  endfunction

  // The bench holds its own traffic to the compiler rules, so that a plan bug can't pass for a design bug.
  function automatic bit plan_is_legal(bit [7:0] tiles, bit distinct_words);
    bit legal;
    legal = 1;
    for (int k = 0; k < 8; k++) begin
      int order[$];
      int retired[$];
      bit used [WORDS];
      if (!tiles[k]) continue;
      foreach (used[a]) used[a] = 0;

      for (int t = 0; t < schedule_length; t++) begin
        int lanes;
        bit [7:0] banks;
        int occupied;
        lanes = 0;
        banks = '0;
        for (int s = 0; s < 8; s++) begin
          int w;
          w = schedule_window[t * 8 + s];
          if (w >= 0 && plan[w].tiles[k]) begin
            int a;
            lanes++;
            a = word_address(plan[w].desc[k], schedule_beat[t * 8 + s]);
            if (banks[a & 7]) begin
              if (debug) $display("bench: tile %0d cycle %0d two lanes in bank %0d", k, t, a & 7);
              legal = 0;
            end
            banks[a & 7] = 1;
            if (distinct_words && used[a]) begin
              if (debug) $display("bench: tile %0d word %0d written twice", k, a);
              legal = 0;
            end
            used[a] = 1;
          end
        end
        if (lanes > 4) begin
          if (debug) $display("bench: tile %0d cycle %0d has %0d lanes", k, t, lanes);
          legal = 0;
        end
        // rule 1: a window holds its context from its first beat to five cycles after its last
        occupied = 0;
        foreach (plan[w]) begin
          if (plan[w].tiles[k] && t >= plan[w].start && t <= plan[w].start + plan[w].cycles - 1 + 5) occupied++;
        end
        if (occupied > 4) begin
          if (debug) $display("bench: tile %0d cycle %0d has %0d occupied contexts", k, t, occupied);
          legal = 0;
        end
      end

      // rule 2: a waiting window takes the context of the oldest retiring one
      arm_order(k, order);
      foreach (order[i]) retired.push_back(order[i]);
      retired.sort() with (plan[item].start + plan[item].cycles);
      for (int i = 4; i < order.size(); i++) begin
        int previous;
        previous = retired[i - 4];
        if (plan[order[i]].start < plan[previous].start + plan[previous].cycles - 1 + 6) begin
          if (debug) $display("bench: tile %0d window %0d starts before window %0d frees its context", k, order[i],
                              previous);
          legal = 0;
        end
      end
      if (order.size() > 12) legal = 0;
    end
    return legal;
  endfunction

  // WORKLOAD PLANS
  // A channel is a group of streams that carries one window at a time. Each tile takes channels of one
  // width only (four singles, two pairs or one quad), so its lanes keep fixed bank offsets.
  //   pattern 0: four pairs, each tile takes two of them
  //   pattern 1: one quad on four tiles, two pairs on the other four
  //   pattern 2: two quads, four tiles each
  //   pattern 3: eight singles, four tiles each, one window per stream
  function automatic void plan_exchange(int pattern, int length, int region_start);
    int streams [8];
    int tiles [8];
    int channel_streams [$][$];
    bit [7:0] channel_tiles [$];
    int phase [8][8];
    int cursor [8];
    bit slot_used [128];

    plan.delete();
    foreach (slot_used[i]) slot_used[i] = slot_reserved[i];
    for (int i = 0; i < 8; i++) begin
      streams[i] = i;
      tiles[i] = i;
    end
    for (int i = 7; i > 0; i--) begin
      int j;
      int t;
      j = pick(0, i);
      t = streams[i];
      streams[i] = streams[j];
      streams[j] = t;
      j = pick(0, i);
      t = tiles[i];
      tiles[i] = tiles[j];
      tiles[j] = t;
    end

    if (pattern == 0) begin
      for (int c = 0; c < 4; c++) begin
        int members[$];
        members.push_back(streams[2 * c]);
        members.push_back(streams[2 * c + 1]);
        members.sort();
        channel_streams.push_back(members);
        channel_tiles.push_back(8'(0));
      end
      for (int i = 0; i < 8; i++) begin
        channel_tiles[i % 4][tiles[i]] = 1'b1;
        channel_tiles[(i + 1) % 4][tiles[i]] = 1'b1;
      end
    end else if (pattern == 1) begin
      int quad[$];
      for (int r = 0; r < 4; r++) quad.push_back(streams[r]);
      quad.sort();
      channel_streams.push_back(quad);
      channel_tiles.push_back(8'(0));
      for (int c = 0; c < 2; c++) begin
        int members[$];
        members.push_back(streams[4 + 2 * c]);
        members.push_back(streams[5 + 2 * c]);
        members.sort();
        channel_streams.push_back(members);
        channel_tiles.push_back(8'(0));
      end
      for (int i = 0; i < 4; i++) channel_tiles[0][tiles[i]] = 1'b1;
      for (int i = 4; i < 8; i++) begin
        channel_tiles[1][tiles[i]] = 1'b1;
        channel_tiles[2][tiles[i]] = 1'b1;
      end
    end else if (pattern == 2) begin
      for (int c = 0; c < 2; c++) begin
        int quad[$];
        for (int r = 0; r < 4; r++) quad.push_back(streams[4 * c + r]);
        quad.sort();
        channel_streams.push_back(quad);
        channel_tiles.push_back(8'(0));
        for (int i = 0; i < 4; i++) channel_tiles[c][tiles[4 * c + i]] = 1'b1;
      end
    end else begin
      for (int c = 0; c < 8; c++) begin
        int single[$];
        single.push_back(c);
        channel_streams.push_back(single);
        channel_tiles.push_back(8'(0));
        for (int i = 0; i < 4; i++) channel_tiles[c][tiles[4 * (c / 4) + i]] = 1'b1;
      end
    end

    // bank phase of each channel in each tile
    for (int k = 0; k < 8; k++) begin
      int first;
      int step;
      int count;
      first = pick(0, 7);
      step = pick(2, 6);
      count = 0;
      for (int c = 0; c < channel_streams.size(); c++) begin
        if (channel_tiles[c][k]) begin
          if (channel_streams[c].size() == 1) phase[k][c] = (first + 2 * count) % 8;
          else phase[k][c] = (first + step * count) % 8;
          count++;
        end
      end
      cursor[k] = region_start;
    end

    // windows: lengths in multiples of eight cycles, so that every start keeps the phase
    for (int c = 0; c < channel_streams.size(); c++) begin
      int units;
      int most;
      int parts;
      int at;
      units = length / 8;
      most = (channel_streams[c].size() == 4) ? 9 : (channel_streams[c].size() == 2) ? 5 : 1;
      parts = pick(1, most);
      if (parts > units / 4) parts = units / 4;
      if (parts < 1) parts = 1;
      at = 0;
      for (int p = 0; p < parts; p++) begin
        exchange_window w;
        int size;
        int slot;
        if (p == parts - 1) size = units;
        else size = pick(4, units - 4 * (parts - 1 - p));
        units -= size;
        w = new();
        w.streams = channel_streams[c];
        w.start = at;
        w.cycles = size * 8;
        w.tiles = channel_tiles[c];
        w.lands = channel_tiles[c];
        w.exchange = exchange_id;
        do slot = pick(0, 127); while (slot_used[slot]);
        slot_used[slot] = 1;
        w.tag = {1'(next_random()), 7'(slot)};
        at += size * 8;
        plan.push_back(w);
      end
    end

    // descriptors and regions, tile by tile in start order
    for (int k = 0; k < 8; k++) begin
      int order[$];
      arm_order(k, order);
      foreach (order[i]) begin
        exchange_window w;
        int channel;
        int region;
        w = plan[order[i]];
        channel = -1;
        for (int c = 0; c < channel_streams.size(); c++) begin
          if (channel_streams[c] == w.streams) channel = c;
        end
        region = cursor[k];
        while (((region - phase[k][channel] - w.streams.size() * w.start) & 7) != 0) region++;
        make_shape(w.beats(), region, (w.streams.size() == 4) ? 2 : 3, w.desc[k]);
        cursor[k] = region + w.beats();
      end
    end
  endfunction

  task automatic legal_plan(int pattern, int length, int region_start);
    int tries;
    tries = 0;
    do begin
      plan_exchange(pattern, length, region_start);
      build_schedule(length);
      tries++;
    end while (!plan_is_legal(8'hff, 1) && tries < 50);
    if (tries >= 50) fail("bench: no legal plan found");
    if (debug) begin
      foreach (plan[w]) $display("window %0d tag %02h streams %p start %0d cycles %0d tiles %08b", w, plan[w].tag,
                                 plan[w].streams, plan[w].start, plan[w].cycles, plan[w].tiles);
    end
  endtask

  // AXI ACCESS TASKS
  task automatic axi_write(logic [15:0] address, logic [31:0] data, logic [1:0] expect_response,
                           logic [3:0] strobe = 4'hf);
    logic [1:0] response;
    bit aborted;
    if (address[15:2] == IRQ_ENABLE[15:2]) irq_enable_changed = 64'h7fff_ffff_ffff;
    u_axi.write(address, data, strobe, response, aborted);
    if (address[15:2] == IRQ_ENABLE[15:2]) irq_enable_changed = cycle;
    if (aborted) begin
      fail($sformatf("axi write 0x%04h aborted", address));
    end else if (response !== expect_response) begin
      fail($sformatf("axi write 0x%04h data 0x%08h: response %2b, expected %2b", address, data, response,
                     expect_response));
    end
    if (!aborted && response == OKAY && strobe == 4'hf && address[15:2] == IRQ_ENABLE[15:2]) begin
      irq_enable_shadow = data[8:0];
    end
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data, input logic [1:0] expect_response);
    logic [1:0] response;
    bit aborted;
    u_axi.read(address, data, response, aborted);
    if (aborted) begin
      fail($sformatf("axi read 0x%04h aborted", address));
    end else if (response !== expect_response) begin
      fail($sformatf("axi read 0x%04h: response %2b, expected %2b", address, response, expect_response));
    end else if (response == SLVERR && data !== 32'h0) begin
      fail($sformatf("axi read 0x%04h: SLVERR with data 0x%08h, expected 0", address, data));
    end
  endtask

  task automatic axi_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff,
                            logic [1:0] expect_response = OKAY);
    logic [31:0] data;
    axi_read(address, data, expect_response);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("axi read 0x%04h: 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected, mask));
    end
  endtask

  task automatic write_descriptor(int tile, int slot, logic [31:0] desc [4], logic [1:0] expect_response = OKAY);
    int order [3];
    order[0] = 0;
    order[1] = 1;
    order[2] = 2;
    for (int i = 2; i > 0; i--) begin
      int j;
      int t;
      j = pick(0, i);
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    for (int i = 0; i < 3; i++) axi_write(desc_address(tile, slot, order[i]), desc[order[i]], expect_response);
    axi_write(desc_address(tile, slot, 3), desc[3], expect_response);
  endtask

  task automatic arm(int tile, logic [7:0] tag, logic [1:0] expect_response = OKAY);
    axi_write(tile_address(tile, ARM), {24'h0, tag}, expect_response);
    // An arm write, accepted or refused, lowers sync_req; allow it a few cycles after the response.
    if (!sync_must_be_low) begin
      sync_must_be_low = 1;
      sync_low_from = cycle + 4;
    end
  endtask

  // From the close on, sync_req may rise once the last beat has landed.
  task automatic close_exchange();
    sync_must_be_low = 0;
    axi_write(EXCH_CLOSE, 32'h1, OKAY);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // CORE CYCLE
  always @(posedge core_clk) begin
    cycle++;
    track_resets();
    feed_model();
    check_bank_writes();
    track_axi();

    // A schedule that waits on a write response starts in the cycle after bvalid is first seen.
    if (schedule_on_bvalid && axi_bvalid && !bvalid_seen) begin
      schedule_on_bvalid = 0;
      schedule_running = 1;
      schedule_cursor = 0;
    end
    bvalid_seen = axi_bvalid;
    if (schedule_now) begin
      schedule_now = 0;
      schedule_running = 1;
      schedule_cursor = 0;
    end
    drive_ingress();

    monitor_outputs();
    watch_stale_responses();
    watch_reset_edge();
    watch_read_ports();
    drive_read_ports();
  end

  // The model of a tile is held in reset from the first edge that samples core_rst_n low until its
  // read port is ready again, which is the first cycle that tile is out of reset.
  task automatic track_resets();
    for (int k = 0; k < 8; k++) begin
      if (!core_rst_n && !model_in_reset[k]) banks.excuse(k);
      if (!core_rst_n) model_in_reset[k] = 1;
      else if (model_in_reset[k] && (rd_req_ready[k] === 1'b1 || cycle > core_reset_rise + 12)) model_in_reset[k] = 0;
    end
  endtask

  task automatic feed_model();
    logic [7:0]   valid;
    logic [63:0]  tags;
    logic [511:0] data;
    valid = ingress_valid[1];
    tags = ingress_tag[1];
    data = ingress_data[1];
    ingress_valid[1] = ingress_valid[0];
    ingress_tag[1] = ingress_tag[0];
    ingress_data[1] = ingress_data[0];
    ingress_valid[0] = xin_valid;
    ingress_tag[0] = xin_tag;
    ingress_data[0] = xin_data;
    for (int k = 0; k < 8; k++) begin
      if (model_in_reset[k]) begin
        model[k].reset();
        model[k].ingress('0, tags, data);
      end else begin
        model[k].ingress(valid, tags, data);
      end
      expect_landings(k);
    end

    // The scoreboard takes a beat in the cycle its tile's model does, so that both hold the same
    // newest value of a word. Whether a read sees a beat still in flight is left to the model.
    while (landing_queue.size() != 0 && landing_queue[0].due <= cycle) begin
      landing_t beat;
      beat = landing_queue.pop_front();
      if (model_in_reset[beat.tile]) continue;
      expect_word[beat.tile][beat.address] = beat.value;
      expect_known[beat.tile][beat.address] = 1;
      expect_exchange[beat.tile][beat.address] = beat.exchange;
    end
  endtask

  // The model takes a tile's ingress two edges after the xin pins sampled it.
  task automatic expect_landings(int tile);
    while (model[tile].landings.size() != 0) begin
      agu_model_pkg::lane_landing_t land;
      land = model[tile].landings.pop_front();
      if (land.kind == agu_model_pkg::LAND_NEVER) continue;
      banks.expect_element(tile, land.addr, land.data, land.kind == agu_model_pkg::LAND_MUST,
                           $realtime - 2.0 * period_ns,
                           $sformatf("tile %0d tag %02h beat %0d", tile, land.tag, land.walk));
    end
  endtask

  // BANK WRITES
  // Writes of a tile in reset, or before its first reset, are not judged.
  task automatic check_bank_writes();
    agu_bank_scoreboard_pkg::element_t lost;
    while (agu_bank_write_pkg::writes.size() != 0) begin
      agu_bank_write_pkg::bank_write_t w;
      agu_bank_scoreboard_pkg::element_t e;
      bit found;
      int edges;
      w = agu_bank_write_pkg::writes.pop_front();
      if (w.tile < 0 || w.tile > 7 || w.bank < 0) begin
        fail($sformatf("bank probe at %s names no tile and bank", w.path));
        continue;
      end
      if (model_in_reset[w.tile] || !powered) continue;
      if (!w.known) begin
        fail($sformatf("tile %0d bank %0d write with unknown pins", w.tile, w.bank));
        continue;
      end
      if (banks.take(w, e, found, edges)) begin
        if (edges > INGRESS_EDGES_LIMIT)
          fail($sformatf("ingress to bank took %0d edges, limit %0d: %s", edges, INGRESS_EDGES_LIMIT, e.what));
      end else if (found) begin
        fail($sformatf("%s written at word %0d, expected word %0d", e.what, w.row * 8 + w.bank, e.address));
      end else begin
        fail($sformatf("tile %0d bank %0d row %0d write of %016h matches no element", w.tile, w.bank, w.row, w.data));
      end
    end
    while (banks.overdue($realtime, INGRESS_EDGES_LOST, lost)) fail($sformatf("%s never reached its bank", lost.what));
  endtask

  // AXI transfers seen at cfg_clk rising edges; a response goes to the model when it is first seen.
  task automatic track_axi();
    if (!cfg_rst_n) begin
      aw_taken = 0;
      w_taken = 0;
      b_seen = 0;
      r_seen = 0;
      write_track.delete();
      read_track.delete();
      return;
    end
    if (!core_rst_n) begin
      foreach (write_track[i]) write_track[i].reset_touched = 1;
      foreach (read_track[i]) read_track[i].reset_touched = 1;
    end
    if (axi_bvalid === 1'b1 && !b_seen) begin
      b_seen = 1;
      if (write_track.size() == 0) fail("bvalid with no write outstanding");
      else response_seen(write_track.pop_front(), axi_bresp, 32'h0);
    end
    if (axi_rvalid === 1'b1 && !r_seen) begin
      r_seen = 1;
      if (read_track.size() == 0) fail("rvalid with no read outstanding");
      else begin
        last_read_address = read_track[0].address;
        response_seen(read_track.pop_front(), axi_rresp, axi_rdata);
      end
    end
    if (cfg_clk_out === 1'b0) begin
      if (axi_awvalid && axi_awready) begin
        aw_taken = 1;
        aw_address = axi_awaddr;
      end
      if (axi_wvalid && axi_wready) begin
        w_taken = 1;
        w_data = axi_wdata;
        w_strobe = axi_wstrb;
      end
      if (aw_taken && w_taken) begin
        write_track.push_back('{1'b1, aw_address, w_data, w_strobe, cycle, !core_rst_n});
        aw_taken = 0;
        w_taken = 0;
        write_accepts++;
        if (schedule_running) accepts_in_traffic++;
        last_write_accept = cycle;
      end
      if (axi_arvalid && axi_arready) begin
        read_track.push_back('{1'b0, axi_araddr, 32'h0, 4'hf, cycle, !core_rst_n});
        ar_accepts++;
        if (schedule_running) accepts_in_traffic++;
        last_ar_accept = cycle;
      end
      if (axi_bvalid && axi_bready) b_seen = 0;
      if (axi_rvalid && axi_rready) r_seen = 0;
    end
  endtask

  function automatic void response_seen(access_t access, logic [1:0] response, logic [31:0] data);
    int tile;
    string why;
    if (access.address[15]) return;
    if (access.write && access.strobe != 4'hf) return;
    if (access.reset_touched || !core_rst_n || model_in_reset != 0) return;
    tile = access.address[14:12];
    if (!access.write && access.address[11:0] == ERROR_TAG && !data[8]) data[7:0] = 8'h00;
    if (!model[tile].cfg_access(access.write, access.address[11:2], access.data, response != OKAY, data,
                                access.accepted, why)) begin
      fail($sformatf("tile %0d %s 0x%03h: %s", tile, access.write ? "write" : "read", access.address[11:0], why));
    end
  endfunction

  task automatic drive_ingress();
    logic [7:0]   valid;
    logic [63:0]  tags;
    logic [511:0] data;
    valid = '0;
    tags = xin_tag;
    data = xin_data;
    if (idle_noise) begin
      for (int s = 0; s < 8; s++) begin
        tags[8 * s +: 8] = 8'(next_random());
        data[64 * s +: 32] = next_random();
        data[64 * s + 32 +: 32] = next_random();
      end
    end
    if (schedule_running) begin
      for (int s = 0; s < 8; s++) begin
        int w;
        w = schedule_window[schedule_cursor * 8 + s];
        if (w >= 0) begin
          exchange_window window;
          int beat;
          window = plan[w];
          beat = schedule_beat[schedule_cursor * 8 + s];
          valid[s] = 1'b1;
          tags[8 * s +: 8] = window.tag;
          data[64 * s +: 64] = beat_data(window.exchange, window.tag, beat);
          if (first_beat_edge < 0) begin
            first_beat_edge = cycle + 1;
            first_beat_ns = $realtime + period_ns;
          end
          last_beat_edge = cycle + 1;
          last_beat_ns = $realtime + period_ns;
          for (int k = 0; k < 8; k++) begin
            if (window.lands[k]) begin
              landing_queue.push_back('{cycle + 3, k, word_address(window.desc[k], beat), data[64 * s +: 64],
                                        window.exchange});
            end
          end
        end
      end
      schedule_cursor++;
      if (schedule_cursor >= schedule_length) schedule_running = 0;
    end
    xin_valid <= valid;
    xin_tag <= tags;
    xin_data <= data;
  endtask

  // READ PORT DRIVERS
  task automatic drive_read_ports();
    for (int k = 0; k < 8; k++) begin
      if (rd_req_valid[k] && rd_req_ready[k] === 1'b1) begin
        read_outstanding[k].push_back(int'(rd_req_addr[k]));
        read_requested[k].push_back(model[k].now);
        read_request_cycle[k].push_back(cycle);
        read_hold[k] = 0;
      end
      // Requests still outstanding once a core reset has taken hold are lost.
      if (core_reset_low && cycle >= core_reset_fall + 8) begin
        read_outstanding[k].delete();
        read_requested[k].delete();
        read_request_cycle[k].delete();
      end
      if (rd_rsp_valid[k] === 1'b1 && rd_rsp_ready[k]) begin
        if (read_outstanding[k].size() == 0) begin
          if (!core_reset_low) fail($sformatf("read port %0d: response with no request outstanding", k));
        end else begin
          if (short_reads) skip_lost_reads(k, rd_rsp_data[k]);
          if (cycle - read_request_cycle[k][0] < 3) begin
            fail($sformatf("read port %0d: response %0d cycles after its request, three at the earliest", k,
                           cycle - read_request_cycle[k][0]));
          end
          void'(read_request_cycle[k].pop_front());
          read_last_response[k] = cycle;
          check_row(k, read_outstanding[k].pop_front(), read_requested[k].pop_front(), rd_rsp_data[k]);
        end
      end
      if (!read_hold[k] && read_pending[k].size() > 0 && chance(read_valid_percent)) begin
        rd_req_addr[k] <= 10'(read_pending[k].pop_front());
        read_hold[k] = 1;
      end
      rd_req_valid[k] <= read_hold[k];
      rd_rsp_ready[k] <= chance(read_ready_percent);
    end
  endtask

  function automatic void check_row(int tile, int row, longint requested, logic [127:0] data);
    string why;
    if (!model[tile].read_ok(10'(row), data, requested, model[tile].now, why)) begin
      fail($sformatf("read port %0d row %0d: %s", tile, row, why));
      return;
    end
    for (int w = 0; w < 2; w++) begin
      int a;
      logic [63:0] got;
      a = 2 * row + w;
      got = data[64 * w +: 64];
      if (!model[tile].mem_check(a)) continue;
      words_checked++;
      if (expect_known[tile][a] && expect_word[tile][a] !== model[tile].mem_word(a)) begin
        fail($sformatf("bench: tile %0d word %0d, model expects 0x%016h, bench scoreboard 0x%016h", tile, a,
                       model[tile].mem_word(a), expect_word[tile][a]));
      end
      if (got === model[tile].mem_word(a) && expect_known[tile][a] && expect_exchange[tile][a] == count_exchange
          && got === expect_word[tile][a] && !counted[tile][a]) begin
        counted[tile][a] = 1;
        landed_checked++;
      end
    end
  endfunction

  task automatic read_rows(bit [7:0] tiles, int first_row, int rows);
    for (int k = 0; k < 8; k++) begin
      if (tiles[k]) begin
        for (int r = 0; r < rows; r++) read_pending[k].push_back((first_row + r) % ROWS);
      end
    end
  endtask

  task automatic wait_reads_done(int limit = 20000);
    int waited;
    waited = 0;
    forever begin
      bit busy;
      busy = 0;
      for (int k = 0; k < 8; k++) begin
        if (read_pending[k].size() != 0 || read_outstanding[k].size() != 0 || read_hold[k]) busy = 1;
      end
      if (!busy) break;
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("read-back did not finish");
        for (int k = 0; k < 8; k++) begin
          read_pending[k].delete();
          read_outstanding[k].delete();
          read_requested[k].delete();
          read_request_cycle[k].delete();
        end
        break;
      end
    end
  endtask

  task automatic read_back_all();
    read_rows(8'hff, 0, ROWS);
    wait_reads_done();
    for (int k = 0; k < 8; k++) model[k].trim_history();
  endtask

  // MONITORS
  task automatic monitor_outputs();
    if (powered && !(core_reset_low && cfg_reset_low)) begin
      if ($isunknown({cfg_clk_out, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq, sync_req}) ||
          $isunknown(rd_req_ready) || $isunknown(rd_rsp_valid)) begin
        fail("control output unknown after power-on reset");
      end
      if (axi_bvalid && $isunknown(axi_bresp)) fail("axi_bresp unknown with bvalid");
      if (axi_rvalid && ($isunknown(axi_rresp) || $isunknown(axi_rdata))) begin
        fail($sformatf("axi read of 0x%04h: data 0x%08h response %2b unknown with rvalid",
                       last_read_address, axi_rdata, axi_rresp));
      end
    end

    // DIVIDER
    // Nine edges in a row that sample both pins low hold cfg_clk_out low from the next edge until
    // the second edge after one samples a pin high. The value seen here is the previous edge's, so
    // that edge is held when the history two to ten edges before it is all low.
    joint_history = {joint_history[10:0], core_rst_n === 1'b0 && cfg_rst_n === 1'b0};
    divider_held = &joint_history[11:3];
    if (divider_held) divider_held_edges++;
    if (divider_check && divider_started) begin
      if (divider_held && cfg_clk_out !== 1'b0) begin
        fail($sformatf("cfg_clk_out is %b on an edge that the joint reset holds low", cfg_clk_out));
      end else if (!divider_held && cfg_clk_out !== !cfg_clk_last) begin
        fail($sformatf("cfg_clk_out went from %b to %b on a core_clk edge", cfg_clk_last, cfg_clk_out));
      end
    end
    divider_started = divider_check;
    cfg_clk_last = cfg_clk_out;

    // From the first held edge to the third rising edge of cfg_clk_out after the restart, which is
    // six edges after the last held one, the cfg domain is in reset.
    if (divider_held) cfg_quiet_until = cycle + 6;
    if (powered && cycle <= cfg_quiet_until &&
        {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, irq} !== 6'b0) begin
      fail($sformatf("cfg output not low during the joint reset hold or its release: ready %b%b%b valid %b%b irq %b",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, irq));
    end
    if (ready_watch && (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1)) begin
      ready_watch = 0;
      ready_edge = cycle - 1;
    end

    // The last landing is at edge eight of the last beat, so sync_req may be high from the next edge.
    if (sync_req === 1'b1 && sync_must_be_low && cycle >= sync_low_from) begin
      fail("sync_req high with the exchange not closed");
    end
    if (sync_req === 1'b1 && !sync_must_be_low && (schedule_running || schedule_on_bvalid || schedule_now ||
                                                   cycle < last_beat_edge + 8)) begin
      fail($sformatf("sync_req high before the last landing (last beat sampled at cycle %0d)", last_beat_edge));
    end

    // Once through the synchronizer, a core reset holds the read and AXI readies low.
    if (core_reset_low && cycle >= core_reset_fall + 8) begin
      if (rd_req_ready !== 8'h00) fail($sformatf("rd_req_ready 0x%02h during core reset", rd_req_ready));
      if (powered && (axi_awready || axi_wready || axi_arready)) fail("AXI ready high during core reset");
      if (sync_req) fail("sync_req high during core reset");
    end
    if (powered && cfg_reset_low && cycle >= cfg_reset_fall + 16) begin
      if (axi_awready || axi_wready || axi_arready) fail("AXI ready high during cfg reset");
      if (axi_bvalid || axi_rvalid) fail("AXI response valid during cfg reset");
      if (irq) fail("irq high during cfg reset");
    end
  endtask

  // IRQ MONITOR
  // Sampled at the falling edge of core_clk, so every value is the one its pins took at the
  // rising edge numbered cycle. The model gives the exchange-end term exactly. A tile's error
  // term is timed only loosely, so irq high is judged only while no enabled tile can be
  // flagged, while irq low is judged whenever the exchange-end term holds it high.
  always @(negedge core_clk) monitor_irq();

  function automatic bit tile_irq_quiet();
    return irq_must_be_low || (irq_enable_shadow[7:0] == 0 && cycle > irq_enable_changed + 8);
  endfunction

  task automatic monitor_irq();
    bit expected;
    bit high;
    bit judged;
    bit mismatch;
    bit sync;

    // causes of a change of the exchange-end term
    sync = (sync_req === 1'b1);
    irq_model.core_edge(sync, cfg_clk_out);
    if (sync != irq_sync_last) begin
      end_cause_edge = cycle;
      end_cause_sync = 1;
      end_cause_rising = (cfg_clk_out === 1'b1);
      end_cause = sync ? "sync_req rose" : "sync_req fell";
      end_cause = {end_cause, end_cause_rising ? string'(" at a cfg_clk_out rising edge") :
                   string'(" at a cfg_clk_out falling edge")};
      if (core_reset_low) end_cause = {end_cause, " (core reset)"};
    end
    if (axi_bvalid === 1'b1 && irq_bvalid_last !== 1'b1 && cfg_rst_n === 1'b1 && write_track.size() != 0) begin
      access_t access;
      access = write_track[0];
      if (access.address[15:2] == IRQ_ENABLE[15:2] && access.strobe == 4'hf && axi_bresp === OKAY) begin
        if (irq_model.enable[8] != access.data[8]) begin
          end_cause_edge = cycle;
          end_cause_sync = 0;
          end_cause = $sformatf("the write response of IRQ_ENABLE = 0x%03h", access.data[8:0]);
        end
        irq_model.write(access.data);
      end

      // the arm that ends the exchange has lowered irq by its own write response
      if (!access.address[15] && access.address[11:0] == ARM && access.strobe == 4'hf && powered &&
          cycle > cfg_quiet_until && tile_irq_quiet() && irq === 1'b1) begin
        fail($sformatf("irq high at the write response of an arm to tile %0d (IRQ_ENABLE 0x%03h, sync_req fell %0d cycles before)",
                       access.address[14:12], irq_model.enable, cycle - end_cause_edge));
      end
    end
    irq_sync_last = sync;
    irq_bvalid_last = axi_bvalid;
    if (cfg_rst_n !== 1'b1) irq_model.cfg_reset();

    expected = irq_model.end_term;
    high = (irq === 1'b1);
    judged = powered && cfg_rst_n === 1'b1 && cycle > cfg_quiet_until;
    mismatch = judged && ((high && !expected && tile_irq_quiet()) || (!high && expected));
    if (!judged) episode_open = 0;

    if (mismatch && !episode_open) begin
      episode_open = 1;
      episode_reported = 0;
      episode_edge = cycle;
      episode_by_model = (expected != end_expect_last);
      episode_expect = expected;
      episode_cause = end_cause;
      episode_cause_edge = end_cause_edge;
    end else if (!mismatch && episode_open) begin
      episode_open = 0;
      if (!episode_reported) report_irq_episode(expected, high);
    end else if (episode_open && !episode_reported && cycle > episode_edge + 20) begin
      episode_reported = 1;
      if (episode_by_model) begin
        fail($sformatf("irq did not %s within 20 cycles after %s, expected %0d cycles after it",
                       episode_expect ? "rise" : "fall", episode_cause, episode_edge - episode_cause_edge));
      end else if (high) begin
        fail($sformatf("irq high with no enabled error and no enabled exchange end (IRQ_ENABLE 0x%03h, sync_req %b, since cycle %0d)",
                       irq_model.enable, sync_req, episode_edge));
      end else begin
        fail($sformatf("irq low with IRQ_ENABLE[8] set and the exchange ended (sync_req %b, since cycle %0d)",
                       sync_req, episode_edge));
      end
    end

    // exact changes, for the log and the phase count
    if (judged && !mismatch && !episode_open && expected != end_expect_last && high == expected && high != irq_high_last) begin
      $display("irq: %s %0d cycles after %s", high ? "rose" : "fell", cycle - end_cause_edge, end_cause);
      if (end_cause_sync && high) end_rise_phases[end_cause_rising] = 1;
      if (end_cause_sync && !high) end_fall_phases[end_cause_rising] = 1;
    end
    end_expect_last = expected;
    irq_high_last = high;
  endtask

  function automatic void report_irq_episode(bit expected, bit high);
    string change;
    if (episode_by_model && high == episode_expect) begin
      change = high ? "rose" : "fell";
      fail($sformatf("irq %s %0d cycles after %s, expected %0d", change, cycle - episode_cause_edge, episode_cause,
                     episode_edge - episode_cause_edge));
    end else if (episode_by_model) begin
      fail($sformatf("irq did not %s after %s, expected %0d cycles after it", episode_expect ? "rise" : "fall",
                     episode_cause, episode_edge - episode_cause_edge));
    end else if (expected != episode_expect && end_cause_edge <= episode_edge) begin
      change = episode_expect ? "fell" : "rose";
      fail($sformatf("irq %s %0d cycles after %s, expected %0d", change, episode_edge - end_cause_edge, end_cause,
                     cycle - end_cause_edge));
    end else if (!episode_expect) begin
      fail($sformatf("irq high with no enabled error and no enabled exchange end (IRQ_ENABLE 0x%03h, sync_req %b, cycles %0d to %0d)",
                     irq_model.enable, sync_req, episode_edge, cycle - 1));
    end else begin
      fail($sformatf("irq low with IRQ_ENABLE[8] set and the exchange ended (cycles %0d to %0d)", episode_edge, cycle - 1));
    end
  endfunction

  // IRQ_ENABLE as the model holds it
  task automatic expect_irq_enable(string when);
    logic [31:0] data;
    axi_read(IRQ_ENABLE, data, OKAY);
    if (data !== irq_model.read()) begin
      fail($sformatf("IRQ_ENABLE read 0x%08h %s, expected 0x%08h", data, when, irq_model.read()));
    end
  endtask

  // RESETS
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_reset_low = 1;
    cfg_reset_low = 1;
    core_reset_fall = cycle;
    cfg_reset_fall = cycle;

    // Registers start in any state, so sync_req is judged only once the reset has acted, in the
    // same window as after a later core reset. The cfg domain has no clock edge until
    // cfg_clk_out restarts, so its outputs are judged only once powered.
    sync_low_from = cycle + 8;
    wait_cycles(16);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_reset_low = 0;
    cfg_reset_low = 0;
    core_reset_rise = cycle;
    cfg_reset_rise = cycle;
    wait_cycles(8);
    powered = 1;
    divider_check = 1;
    wait_cycles(16);
  endtask

  function automatic void lower_core_reset();
    core_rst_n = 1'b0;
    core_reset_low = 1;
    core_reset_fall = cycle;
    if (!sync_must_be_low) sync_low_from = cycle + 8;
    sync_must_be_low = 1;
  endfunction

  function automatic void raise_core_reset();
    core_rst_n = 1'b1;
    core_reset_low = 0;
    core_reset_rise = cycle;
  endfunction

  function automatic void lower_cfg_reset();
    cfg_rst_n = 1'b0;
    cfg_reset_low = 1;
    cfg_reset_fall = cycle;
  endfunction

  function automatic void raise_cfg_reset();
    cfg_rst_n = 1'b1;
    cfg_reset_low = 0;
    cfg_reset_rise = cycle;
    irq_enable_shadow = 0;
  endfunction

  task automatic assert_core_reset();
    @(negedge core_clk);
    lower_core_reset();
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    raise_core_reset();
  endtask

  task automatic assert_cfg_reset();
    @(negedge core_clk);
    lower_cfg_reset();
  endtask

  task automatic release_cfg_reset();
    @(negedge core_clk);
    raise_cfg_reset();
  endtask

  function automatic int free_slot();
    bit used [128];
    int slot;
    foreach (used[i]) used[i] = 0;
    foreach (plan[w]) used[plan[w].tag[6:0]] = 1;
    do slot = pick(0, 127); while (used[slot]);
    return slot;
  endfunction

  // EXCHANGE FLOW
  task automatic begin_count(int exchange);
    count_exchange = exchange;
    for (int k = 0; k < 8; k++) begin
      for (int a = 0; a < WORDS; a++) counted[k][a] = 0;
    end
    landed_checked = 0;
  endtask

  task automatic write_plan_descriptors();
    for (int k = 0; k < 8; k++) begin
      int order[$];
      arm_order(k, order);
      foreach (order[i]) write_descriptor(k, plan[order[i]].tag[6:0], plan[order[i]].desc[k]);
    end
  endtask

  // Arms every window tile by tile in start order, and starts the schedule in the cycle after the
  // last arm's write response, the earliest that the compiler rules allow.
  task automatic arm_and_start();
    int order [8][$];
    int total;
    int done;
    for (int k = 0; k < 8; k++) arm_order(k, order[k]);
    total = 0;
    for (int k = 0; k < 8; k++) total += order[k].size();
    done = 0;
    first_beat_edge = -1;
    for (int i = 0; i < 12; i++) begin
      for (int k = 0; k < 8; k++) begin
        if (i < order[k].size()) begin
          done++;
          if (done == total) schedule_on_bvalid = 1;
          arm(k, plan[order[k][i]].tag);
        end
      end
    end
  endtask

  task automatic wait_schedule_done();
    while (schedule_running || schedule_on_bvalid || schedule_now) @(posedge core_clk);
  endtask

  task automatic wait_sync(int limit = 400);
    int waited;
    waited = 0;
    while (sync_req !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("sync_req did not rise within %0d cycles", limit));
        break;
      end
    end
  endtask

  task automatic check_quiet_status(bit closed = 1);
    axi_expect(GROUP_STATUS, {14'h0, closed, closed, 16'h00ff}, 32'h0003_ffff);
    for (int k = 0; k < 8; k++) begin
      axi_expect(tile_address(k, ERROR), 32'h0, 32'h0000_00ff);
      axi_expect(tile_address(k, STATUS), 32'h0000_0001, 32'h007f_0f01);
    end
  endtask

  // One legal exchange at full rate: configure, arm, close, land, read back and count.
  task automatic run_exchange(int pattern, int length, int region_start, bit fresh, output longint elements,
                              output longint span);
    exchange_id++;
    if (fresh) legal_plan(pattern, length, region_start);
    else foreach (plan[w]) plan[w].exchange = exchange_id;
    begin_count(exchange_id);
    if (fresh) write_plan_descriptors();
    arm_and_start();
    close_exchange();
    for (int k = 0; k < 8 && schedule_running; k++) axi_expect(tile_address(k, STATUS), 32'h0, 32'h007f_0001);
    axi_expect(GROUP_STATUS, 32'h0002_0000, 32'h0003_0000);
    wait_schedule_done();
    wait_sync();
    check_quiet_status();
    read_back_all();
    elements = landed_checked;
    span = last_beat_edge - first_beat_edge + 1;
    $display("exchange %0d pattern %0d: %0d elements checked over %0d cycles", exchange_id, pattern, elements, span);
  endtask

  // TESTS
  // Sustained exchange: three exchanges of 480 cycles at eight beats a cycle, every tag in four tiles.
  task automatic test_workload();
    longint elements;
    longint span;
    longint total_elements;
    longint total_span;
    irq_must_be_low = 1;
    idle_noise = 0;
    axi_write(IRQ_ENABLE, 32'hff, OKAY);
    axi_expect(IRQ_ENABLE, 32'hff);
    total_elements = 0;
    total_span = 0;
    for (int x = 0; x < 3; x++) begin
      run_exchange((x == 2) ? pick(1, 2) : 0, 480, 0, x != 1, elements, span);
      total_elements += elements;
      total_span += span;

      // the re-armed exchange is a steady window of full-rate traffic for power
      if (x == 1) begin
        $display("FIGURE exchange_start_ns %0.1f", first_beat_ns);
        $display("FIGURE exchange_end_ns %0.1f", last_beat_ns + 8.0 * period_ns);
      end
    end
    $display("FIGURE elements_per_cycle %0.3f", real'(total_elements) / real'(total_span));
    if (total_elements != 32 * total_span) begin
      fail($sformatf("%0d elements landed and checked over %0d cycles, expected 32 a cycle", total_elements,
                     total_span));
    end
  endtask

  // Four windows in every tile start in one cycle, each on its own stream, right after the last arm.
  task automatic test_start4();
    longint span;
    int most;
    irq_must_be_low = 1;
    axi_write(IRQ_ENABLE, 32'hff, OKAY);
    exchange_id++;
    legal_plan(3, 256, 0);
    begin_count(exchange_id);
    write_plan_descriptors();
    arm_and_start();
    close_exchange();

    // no beat may be staged: at full rate a staged window could never replay
    most = 0;
    while (schedule_running || schedule_on_bvalid) begin
      for (int k = 0; k < 8; k++) begin
        logic [31:0] status;
        axi_read(tile_address(k, STATUS), status, OKAY);
        if (status[22:16] != 0) fail($sformatf("tile %0d holds %0d staged rows", k, status[22:16]));
        if (status[11:8] > most) most = status[11:8];
      end
    end
    if (most != 4) fail($sformatf("at most %0d bound contexts seen during the exchange, expected 4", most));
    wait_schedule_done();
    wait_sync();
    check_quiet_status();
    read_back_all();
    span = last_beat_edge - first_beat_edge + 1;
    $display("start4: %0d elements checked over %0d cycles, %0.3f a cycle", landed_checked, span,
             real'(landed_checked) / real'(span));
    if (landed_checked != 32 * span) fail("start4: fewer than 32 elements a cycle landed");
  endtask

  // Back-to-back windows: in tiles 0 to 3 the next window starts exactly at the reuse gap, and in tiles
  // 4 to 7 one cycle inside it. Both rewrite their words lap after lap, so the final image shows order.
  task automatic test_reuse();
    exchange_window e;
    exchange_window h;
    int cursor [8];
    int most_inside;
    bit [7:0] early_tiles;
    irq_must_be_low = 1;
    axi_write(IRQ_ENABLE, 32'hff, OKAY);
    exchange_id++;
    plan.delete();
    void'(new_window(8'h10, 0, 1, 0, 64, 8'h0f));
    void'(new_window(8'h91, 1, 1, 0, 160, 8'h0f));
    void'(new_window(8'h12, 2, 1, 0, 160, 8'h0f));
    void'(new_window(8'h13, 3, 1, 0, 160, 8'h0f));
    e = new_window(8'h94, 0, 1, 69, 88, 8'h0f);
    void'(new_window(8'h20, 4, 1, 0, 64, 8'hf0));
    void'(new_window(8'h21, 5, 1, 0, 96, 8'hf0));
    void'(new_window(8'ha2, 6, 1, 0, 96, 8'hf0));
    void'(new_window(8'h23, 7, 1, 0, 96, 8'hf0));
    h = new_window(8'h24, 4, 1, 68, 24, 8'hf0);

    // stream s keeps bank phase 2s in every tile
    for (int k = 0; k < 8; k++) cursor[k] = 0;
    foreach (plan[w]) begin
      for (int k = 0; k < 8; k++) begin
        if (plan[w].tiles[k]) begin
          int region;
          region = cursor[k];
          while (((region - 2 * plan[w].streams[0] - plan[w].start) & 7) != 0) region++;
          if (plan[w] == e || plan[w] == h) make_laps(region, 8, plan[w].cycles / 8, plan[w].desc[k]);
          else make_shape(plan[w].beats(), region, 3, plan[w].desc[k]);
          cursor[k] = region + plan[w].beats();
        end
      end
    end
    build_schedule(220);
    if (!plan_is_legal(8'h0f, 0)) fail("bench: reuse plan breaks the compiler rules in tiles 0 to 3");
    begin_count(exchange_id);
    write_plan_descriptors();
    arm_and_start();

    most_inside = 0;
    early_tiles = '0;
    while (schedule_running || schedule_on_bvalid) begin
      for (int k = 0; k < 8; k++) begin
        logic [31:0] status;
        axi_read(tile_address(k, STATUS), status, OKAY);
        if (k < 4 && status[22:16] != 0) begin
          fail($sformatf("tile %0d holds %0d staged rows with the next window at the reuse gap", k,
                         status[22:16]));
        end
        if (k >= 4 && status[22:16] > most_inside) most_inside = status[22:16];
      end
    end
    $display("reuse: tiles 4 to 7 held up to %0d staged rows with the next window one cycle inside the gap",
             most_inside);
    wait_schedule_done();
    close_exchange();
    wait_sync();
    check_quiet_status();
    read_back_all();
    if (landed_checked == 0) fail("reuse: nothing checked");
  endtask

  // Reads of one half of every landing memory, with random and bursty read-port stalls, while an
  // exchange at full rate keeps the banks of the other half busy.
  task automatic test_stalls();
    longint elements;
    longint span;
    irq_must_be_low = 1;
    axi_write(IRQ_ENABLE, 32'hff, OKAY);
    read_valid_percent = 100;
    read_ready_percent = 70;
    run_exchange(0, 232, 0, 1, elements, span);

    exchange_id++;
    legal_plan(2, 232, 1024);
    begin_count(exchange_id);
    write_plan_descriptors();
    arm_and_start();
    close_exchange();
    while (!schedule_running) @(posedge core_clk);
    read_rows(8'hff, 0, 512);
    read_stalling = 1;
    fork
      while (read_stalling) begin
        case (pick(0, 3))
          0: read_ready_percent = 0;
          1: read_ready_percent = 25;
          2: read_ready_percent = 60;
          default: read_ready_percent = 100;
        endcase
        wait_cycles(pick(4, 40));
      end
    join_none
    wait_schedule_done();
    wait_sync();
    wait_reads_done();
    read_stalling = 0;
    wait_cycles(41);
    read_ready_percent = 50;
    read_valid_percent = 70;
    check_quiet_status();
    read_back_all();
    span = last_beat_edge - first_beat_edge + 1;
    $display("stalls: %0d elements of the busy exchange checked over %0d cycles", landed_checked, span);

    // back to back with no write in the way: one response a cycle after the first
    begin
      longint start;
      read_valid_percent = 100;
      read_ready_percent = 100;
      start = cycle;
      read_rows(8'hff, 300, 128);
      wait_reads_done();
      for (int k = 0; k < 8; k++) begin
        if (read_last_response[k] - start > 128 + 8) begin
          fail($sformatf("read port %0d took %0d cycles for 128 back-to-back reads", k, read_last_response[k] - start));
        end
      end
    end
    if (landed_checked != 32 * span) fail("stalls: the busy exchange did not land 32 elements a cycle");
  endtask

  // A cfg reset during an outstanding descriptor read, twice, with traffic running.
  task automatic cfg_reset_during_read(int tile, int slot, int delay, int next_tile, int next_slot,
                                       logic [31:0] next_value);
    int accepts;
    logic [31:0] next_data;
    longint rise;

    accepts = ar_accepts;
    fork
      u_axi.read(desc_address(tile, slot, 1), inflight_data, inflight_response, inflight_aborted);
    join_none
    while (ar_accepts == accepts) @(posedge core_clk);
    if (delay > 0) wait_cycles(delay);
    assert_cfg_reset();
    wait_cycles(16);
    release_cfg_reset();
    rise = cycle;

    // access in the first cycle after the reset
    accepts = ar_accepts;
    fork
      axi_read(desc_address(next_tile, next_slot, 0), next_data, OKAY);
      axi_write(IRQ_ENABLE, 32'h0f, OKAY);
    join
    if (next_data !== next_value) begin
      fail($sformatf("first read after cfg reset returned 0x%08h, expected its own data 0x%08h", next_data,
                     next_value));
    end
    if (last_ar_accept - rise > 24) begin
      fail($sformatf("first read after cfg reset accepted %0d cycles after cfg_rst_n rose", last_ar_accept - rise));
    end
    axi_expect(IRQ_ENABLE, 32'h0f);
  endtask

  task automatic test_cfgreset();
    longint span;
    int unused_slot;
    int first;
    int second;
    bit slot_used [128];
    irq_must_be_low = 0;
    axi_write(IRQ_ENABLE, 32'hff, OKAY);
    exchange_id++;
    legal_plan(0, 400, 0);
    begin_count(exchange_id);
    write_plan_descriptors();

    // a pending error in tile 6 keeps irq high until the cfg reset clears IRQ_ENABLE
    foreach (slot_used[i]) slot_used[i] = 0;
    foreach (plan[w]) slot_used[plan[w].tag[6:0]] = 1;
    unused_slot = 0;
    while (slot_used[unused_slot]) unused_slot++;
    arm(6, 8'(unused_slot), SLVERR);
    wait_cycles(20);
    if (irq !== 1'b1) fail("irq low with ARM_REFUSED in tile 6 enabled");

    arm_and_start();
    wait_cycles(40);
    first = -1;
    second = -1;
    foreach (plan[w]) begin
      if (plan[w].tiles[2] && first < 0) first = w;
      if (plan[w].tiles[5] && second < 0) second = w;
    end
    cfg_reset_during_read(2, plan[first].tag[6:0], 0, 5, plan[second].tag[6:0], plan[second].desc[5][0]);
    irq_must_be_low = 1;
    wait_cycles(30);
    axi_expect(tile_address(6, ERROR), 32'h1, 32'hff);

    first = -1;
    second = -1;
    foreach (plan[w]) begin
      if (plan[w].tiles[3] && first < 0) first = w;
      if (plan[w].tiles[0] && second < 0) second = w;
    end
    cfg_reset_during_read(3, plan[first].tag[6:0], 4, 0, plan[second].tag[6:0], plan[second].desc[0][0]);
    wait_cycles(30);

    // irq follows IRQ_ENABLE and the error again
    irq_must_be_low = 0;
    axi_write(IRQ_ENABLE, 32'h40, OKAY);
    wait_cycles(20);
    if (irq !== 1'b1) fail("irq low with tile 6 enabled again after the cfg reset");
    axi_write(tile_address(6, ERROR), 32'hff, OKAY);
    wait_cycles(20);
    if (irq !== 1'b0) fail("irq high after tile 6's ERROR was cleared");
    irq_must_be_low = 1;

    wait_schedule_done();
    close_exchange();
    wait_sync();
    check_quiet_status();
    read_back_all();
    span = last_beat_edge - first_beat_edge + 1;
    if (landed_checked != 32 * span) fail("cfgreset: the exchange did not land in full across the cfg resets");

    // a cfg reset with irq held high by the exchange end
    axi_write(IRQ_ENABLE, 32'h100, OKAY);
    wait_cycles(8);
    if (irq !== 1'b1) fail("irq low at the exchange end with IRQ_ENABLE[8] set");
    assert_cfg_reset();
    wait_cycles(16);
    release_cfg_reset();
    begin
      longint rise;
      int accepts;
      rise = cycle;
      accepts = ar_accepts;
      expect_irq_enable("after a cfg reset");
      if (ar_accepts == accepts || last_ar_accept - rise > 24) begin
        fail($sformatf("first read after the cfg reset accepted %0d cycles after cfg_rst_n rose", last_ar_accept - rise));
      end
    end
    repeat (40) begin
      @(negedge core_clk);
      if (sync_req !== 1'b1) begin
        fail("sync_req fell at a cfg reset");
        break;
      end
      if (irq !== 1'b0) begin
        fail("irq high after a cfg reset with sync_req still high");
        break;
      end
    end

    // the shortest cfg reset, two cfg_clk cycles, still clears IRQ_ENABLE
    axi_write(IRQ_ENABLE, 32'h3c, OKAY);
    assert_cfg_reset();
    wait_cycles(3);
    release_cfg_reset();
    wait_cycles(30);
    axi_expect(IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_corereset();
    longint elements;
    longint span;
    int accepts;
    int writes;
    int window;
    longint first_ready [8];
    irq_must_be_low = 1;
    axi_write(IRQ_ENABLE, 32'hff, OKAY);

    // data that must stay in the landing memory through the reset
    run_exchange(2, 200, 1024, 1, elements, span);

    // A core reset keeps IRQ_ENABLE and lowers sync_req, and irq follows sync_req. The second
    // reset starts one cycle later against cfg_clk_out, so sync_req falls at the other phase.
    axi_write(IRQ_ENABLE, 32'h1ff, OKAY);
    wait_cycles(8);
    if (irq !== 1'b1) fail("irq low at the exchange end with IRQ_ENABLE[8] set");
    end_fall_phases = '0;
    for (int delay = 0; delay < 2; delay++) begin
      if (delay > 0) begin
        close_exchange();
        wait_sync(40);
        wait_cycles(8);
        if (irq !== 1'b1) fail("irq low at the exchange end after a core reset with IRQ_ENABLE[8] kept");
      end
      @(posedge cfg_clk_out);
      repeat (delay) @(posedge core_clk);
      assert_core_reset();
      wait_cycles(8);
      accepts = ar_accepts;
      fork
        expect_irq_enable("after a core reset");
      join_none
      wait_cycles(4);
      release_core_reset();
      while (ar_accepts == accepts && cycle < core_reset_rise + 60) @(posedge core_clk);
      if (ar_accepts == accepts || last_ar_accept > core_reset_rise + 24) begin
        fail("IRQ_ENABLE read offered during the core reset not accepted within 24 cycles after it");
      end
      wait_cycles(30);
      if (sync_req !== 1'b0 || irq !== 1'b0) begin
        fail($sformatf("sync_req %b irq %b after a core reset, with the exchange not closed", sync_req, irq));
      end
    end
    $display("corereset: irq falls seen after sync_req fell at phases %b (bit 1 rising)", end_fall_phases);
    axi_write(IRQ_ENABLE, 32'hff, OKAY);

    exchange_id++;
    legal_plan(0, 400, 0);
    begin_count(exchange_id);
    write_plan_descriptors();
    arm_and_start();
    wait_cycles(80);
    read_valid_percent = 100;
    read_ready_percent = 70;
    read_rows(8'hff, 512, 512);
    wait_cycles(10);

    // holding-register words from before the reset, which the reset clears
    axi_write(desc_address(1, free_slot(), 1), 32'h0000_abc1, OKAY);
    axi_write(desc_address(1, free_slot(), 2), 32'h0000_abc2, OKAY);

    // a descriptor read accepted just before the reset completes with SLVERR
    window = -1;
    foreach (plan[w]) if (plan[w].tiles[3] && window < 0) window = w;
    accepts = ar_accepts;
    fork
      u_axi.read(desc_address(3, plan[window].tag[6:0], 1), inflight_data, inflight_response, inflight_aborted);
    join_none
    while (ar_accepts == accepts) @(posedge core_clk);
    assert_core_reset();

    // a write offered once the reset has taken hold waits for it to end
    wait_cycles(8);
    writes = write_accepts;
    fork
      axi_write(desc_address(1, 127, 0), 32'h0000_0155, OKAY);
    join_none
    wait_cycles(12);
    if (inflight_aborted || inflight_response !== SLVERR || inflight_data !== 32'h0) begin
      fail($sformatf("read in flight at core reset: response %2b data 0x%08h aborted %0b, expected SLVERR and 0",
                     inflight_response, inflight_data, inflight_aborted));
    end
    if (write_accepts != writes) fail("AXI write accepted during core reset");
    release_core_reset();

    // every read port holds a request from before the rise; each is taken once ready returns
    foreach (first_ready[k]) first_ready[k] = -1;
    repeat (12) begin
      @(posedge core_clk);
      for (int k = 0; k < 8; k++) if (first_ready[k] < 0 && rd_req_ready[k] === 1'b1) first_ready[k] = cycle;
    end
    for (int k = 0; k < 8; k++) begin
      if (first_ready[k] < 0 || first_ready[k] > core_reset_rise + 8) begin
        fail($sformatf("rd%0d_req_ready not back within 6 cycles of core_rst_n rising", k));
      end
    end
    while (write_accepts == writes && cycle < core_reset_rise + 60) @(posedge core_clk);
    if (write_accepts == writes) fail("AXI write offered during core reset never accepted");
    else if (last_write_accept > core_reset_rise + 24) fail("AXI write accepted late after core reset");

    // descriptors must be written again, errors and maps are clear, memory is kept
    wait_cycles(20);
    axi_expect(desc_address(3, plan[window].tag[6:0], 1), 32'h0);
    irq_must_be_low = 0;
    arm(3, plan[window].tag, SLVERR);
    axi_expect(tile_address(3, ERROR), 32'h1, 32'hff);
    axi_write(tile_address(3, ERROR), 32'h1, OKAY);
    for (int k = 0; k < 8; k++) begin
      axi_expect(tile_address(k, STATUS), 32'h1, 32'h007f_0f01);
      axi_expect(tile_address(k, ERROR), 32'h0, 32'hff);
      for (int j = 0; j < 8; j++) axi_expect(tile_address(k, WINDOW_MAP + 12'(4 * j)), 32'h0);
    end
    wait_cycles(20);
    irq_must_be_low = 1;
    axi_expect(GROUP_STATUS, 32'h0000_00ff, 32'h0001_ffff);
    axi_write(desc_address(1, 100, 3), 32'h0000_3001, OKAY);
    axi_expect(desc_address(1, 100, 0), 32'h0000_0155);
    axi_expect(desc_address(1, 100, 1), 32'h0);
    axi_expect(desc_address(1, 100, 2), 32'h0);
    axi_expect(desc_address(1, 100, 3), 32'h0000_3001);
    wait_schedule_done();
    wait_reads_done();
    wait_cycles(100);

    // and the group works again
    read_valid_percent = 90;
    read_ready_percent = 80;
    run_exchange(0, 240, 0, 1, elements, span);
    if (elements != 32 * span) fail("corereset: the exchange after the reset did not land in full");

    // the shortest core reset, two cycles, still clears the tiles
    begin
      logic [31:0] desc [4];
      make_linear(16'h40, 3, 8, desc);
      write_descriptor(4, 8'h05, desc);
      arm(4, 8'h85, OKAY);
      axi_expect(tile_address(4, WINDOW_MAP + 12'h10), 32'h0000_0020);
      assert_core_reset();
      wait_cycles(1);
      release_core_reset();
      wait_cycles(12);
      axi_expect(tile_address(4, WINDOW_MAP + 12'h10), 32'h0);
      axi_expect(desc_address(4, 8'h05, 0), 32'h0);
      axi_expect(tile_address(4, STATUS), 32'h1, 32'h007f_0f01);
    end

    // both resets together, released at one edge, one after the other, or before the divider stops
    close_exchange();
    wait_sync(40);
    joint_reset(0, 20, 0, 0, 1);
    joint_reset(1, 12, 0, 1);
    joint_reset(0, 12, 0, 20);
    joint_reset(0, 12, 30, 0);
    joint_reset(0, 9, 0, 0);
    joint_reset(0, 8, 0, 0);
    axi_write(IRQ_ENABLE, 32'hff, OKAY);
    run_exchange(2, 160, 1024, 1, elements, span);
    if (elements != 32 * span) fail("corereset: the exchange after the reset of both domains did not land in full");
  endtask

  // JOINT RESET
  // cfg_rst_n falls cfg_lead edges before core_rst_n, and then both pins are sampled low at
  // `edges` edges. Each pin rises its lag in edges after the first one to rise. A read of
  // IRQ_ENABLE waits from the start, so the first AXI ready shows when the cfg domain is out of
  // reset and the core half is idle. A shift of one edge moves the reset to the other phase of
  // cfg_clk_out.
  task automatic joint_reset(int cfg_lead, int edges, int core_lag, int cfg_lag, bit ended = 0, int shift = 0);
    longint first_high;
    int     held_expected;
    longint exit_low;
    longint exit_high;

    axi_write(IRQ_ENABLE, 32'h0000_015a, OKAY);
    wait_cycles(10 + shift);
    if (ended && irq !== 1'b1) fail("irq low at the exchange end with IRQ_ENABLE[8] set, before the joint reset");
    @(negedge core_clk);
    lower_cfg_reset();
    repeat (cfg_lead) @(negedge core_clk);
    lower_core_reset();
    divider_held_edges = 0;
    fork
      expect_irq_enable("after the joint reset");
      begin
        repeat (edges) @(negedge core_clk);
        first_high = cycle + 1;
        ready_edge = -1;
        ready_watch = 1;
        for (int lag = 0; lag <= core_lag || lag <= cfg_lag; lag++) begin
          if (lag > 0) @(negedge core_clk);
          if (lag == core_lag) raise_core_reset();
          if (lag == cfg_lag) raise_cfg_reset();
        end
      end
    join
    wait_cycles(10);

    // The divider holds from the tenth edge after the first joint sample to the first edge after
    // a pin is sampled high, which is none for a reset of eight edges or fewer.
    held_expected = (edges > 8) ? edges - 8 : 0;
    if (divider_held_edges != held_expected) begin
      fail($sformatf("joint reset of %0d edges held cfg_clk_out low at %0d edges, expected %0d", edges,
                     divider_held_edges, held_expected));
    end

    // After a hold the cfg domain is in reset for three cfg_clk_out rising edges, and then follows
    // cfg_rst_n. Released at one edge, it is out at exactly the eighth edge. The readies also wait
    // for a core reset that lasts longer, with the same allowance as after a core reset alone.
    exit_low = (held_expected > 0) ? first_high + 8 : first_high;
    exit_high = cfg_reset_rise + 12;
    if (exit_high < exit_low) exit_high = exit_low;
    if (held_expected > 0 && core_lag == 0 && cfg_lag == 0) exit_high = exit_low;
    if (core_reset_rise > cfg_reset_rise && exit_high < core_reset_rise + 24) exit_high = core_reset_rise + 24;
    if (ready_edge < exit_low || ready_edge > exit_high) begin
      fail($sformatf("joint reset of %0d edges, lags core %0d cfg %0d: first AXI ready at edge %0d, expected %0d to %0d",
                     edges, core_lag, cfg_lag, ready_edge, exit_low, exit_high));
    end
    $display("corereset: joint reset of %0d edges, lags core %0d cfg %0d: cfg_clk_out held %0d edges, ready at %0d",
             edges, core_lag, cfg_lag, divider_held_edges, ready_edge - first_high);
  endtask

  task automatic test_sync();
    longint elements;
    longint span;
    logic [31:0] status;
    int waited;
    irq_must_be_low = 1;

    // idle and not closed
    axi_expect(GROUP_STATUS, 32'h0000_00ff, 32'h0003_ffff);
    wait_cycles(50);

    // a close with nothing armed
    close_exchange();
    wait_sync();
    axi_expect(GROUP_STATUS, 32'h0003_00ff, 32'h0003_ffff);

    // an exchange that lands before its close
    exchange_id++;
    legal_plan(0, 160, 0);
    begin_count(exchange_id);
    write_plan_descriptors();
    if (sync_req !== 1'b1) fail("sync_req fell on a descriptor write");
    arm_and_start();
    axi_expect(GROUP_STATUS, 32'h0, 32'h0003_0000);
    axi_write(EXCH_CLOSE, 32'hffff_fffe, OKAY);
    wait_schedule_done();
    waited = 0;
    do begin
      axi_read(GROUP_STATUS, status, OKAY);
      waited++;
    end while (status[7:0] != 8'hff && waited < 100);
    if (status[17:16] != 2'b00) fail($sformatf("GROUP_STATUS 0x%08h with every tile idle and no close", status));
    wait_cycles(100);
    close_exchange();
    wait_sync(40);
    read_back_all();

    // a close while the traffic runs: sync_req waits for the last landing
    run_exchange(2, 160, 1024, 1, elements, span);

    // the next arm lowers sync_req, and a core reset mid-exchange keeps it low
    exchange_id++;
    legal_plan(0, 200, 0);
    begin_count(exchange_id);
    write_plan_descriptors();
    arm_and_start();
    wait_cycles(100);
    assert_core_reset();
    wait_cycles(12);
    release_core_reset();
    wait_cycles(150);
    wait_schedule_done();
    close_exchange();
    wait_sync(40);
    axi_expect(GROUP_STATUS, 32'h0003_00ff, 32'h0003_ffff);

    // a refused arm lowers sync_req and clears the closed bit too
    arm(2, 8'h33, SLVERR);
    wait_cycles(20);
    axi_expect(GROUP_STATUS, 32'h0000_04ff, 32'h0003_ffff);
    clear_errors(2);

    // so does a core reset after the close
    close_exchange();
    wait_sync(40);
    assert_core_reset();
    wait_cycles(12);
    release_core_reset();
    wait_cycles(100);
    axi_expect(GROUP_STATUS, 32'h0000_00ff, 32'h0003_ffff);

    // EXCHANGE END ON IRQ
    // The last beat moves by one cycle between the first two exchanges, so that sync_req rises
    // at both phases of cfg_clk_out.
    end_rise_phases = '0;
    axi_write(IRQ_ENABLE, 32'h100, OKAY);
    end_exchange_at(0);
    if (irq !== 1'b1) fail("irq low at the exchange end with IRQ_ENABLE[8] set");

    // the handler clears bit 8, then sets it again before the next arm
    axi_write(IRQ_ENABLE, 32'h000, OKAY);
    wait_cycles(6);
    if (irq !== 1'b0) fail("irq high after IRQ_ENABLE[8] was cleared");
    axi_write(IRQ_ENABLE, 32'h100, OKAY);
    wait_cycles(6);
    if (irq !== 1'b1) fail("irq low after IRQ_ENABLE[8] was set again with sync_req high");

    // the next arm lowers sync_req and irq
    end_exchange_at(1);
    if (irq !== 1'b1) fail("irq low at the exchange end with IRQ_ENABLE[8] set");
    if (end_rise_phases == 2'b00) begin
      fail("exchange end: no irq rise checked after a rise of sync_req");
    end else if (end_rise_phases != 2'b11) begin
      fail($sformatf("exchange end: irq rise checked only after sync_req rose at a cfg_clk_out %s edge",
                     end_rise_phases[1] ? string'("rising") : string'("falling")));
    end

    // bit 8 set after the next arm's response waits for the following exchange end
    axi_write(IRQ_ENABLE, 32'h000, OKAY);
    end_exchange_at(1, 1);
    if (irq !== 1'b1) fail("irq low at the exchange end with IRQ_ENABLE[8] set after the arm");

    // with bit 8 clear the exchange end leaves irq low
    axi_write(IRQ_ENABLE, 32'h0ff, OKAY);
    end_exchange_at(0);
    if (irq !== 1'b0) fail("irq high at the exchange end with IRQ_ENABLE[8] clear");
    $display("sync: irq rises seen after sync_req rose at phases %b, falls at phases %b (bit 1 rising)",
             end_rise_phases, end_fall_phases);
  endtask

  // One window of eight beats in tile 0, armed and closed before its beats, which start `delay`
  // cycles after a rising edge of cfg_clk_out, so that the last landing raises sync_req.
  task automatic end_exchange_at(int delay, bit enable_after_arm = 0);
    exchange_window w;
    exchange_id++;
    plan.delete();
    w = new_window(8'h45, 0, 1, 0, 8, 8'h01);
    make_linear(16'h700, 3, 8, w.desc[0]);
    build_schedule(8);
    begin_count(exchange_id);
    write_plan_descriptors();
    arm(0, w.tag);
    if (irq !== 1'b0) fail("irq high after the arm's write response");
    if (enable_after_arm) begin
      axi_write(IRQ_ENABLE, 32'h100, OKAY);
      wait_cycles(6);
      if (irq !== 1'b0) fail("irq high after IRQ_ENABLE[8] was set with the exchange not ended");
    end
    close_exchange();
    @(posedge cfg_clk_out);
    repeat (delay) @(posedge core_clk);
    @(negedge core_clk);
    schedule_now = 1;
    wait_schedule_done();
    wait_sync(40);
    wait_cycles(8);
  endtask

  // ERRORS THROUGH AXI
  task automatic clear_errors(int tile);
    axi_write(tile_address(tile, ERROR), 32'hff, OKAY);
  endtask

  task automatic expect_flags(int tile, logic [7:0] flags, logic [8:0] error_tag, bit idle = 1);
    axi_expect(tile_address(tile, ERROR), {24'h0, flags}, 32'hff);
    axi_expect(tile_address(tile, ERROR_TAG), {23'h0, error_tag}, error_tag[8] ? 32'h1ff : 32'h100);
    if (idle) axi_expect(tile_address(tile, STATUS), 32'h1, 32'h007f_0001);
  endtask

  task automatic read_tile_state(int tile);
    logic [31:0] data;
    if (debug) begin
      foreach (model[tile].all[id]) begin
        $display("model tile %0d window %0d tag %02h state %0d ctx %0d taken %0d of %0d bind %0d..%0d", tile, id,
                 model[tile].all[id].tag, model[tile].all[id].state, model[tile].all[id].ctx,
                 model[tile].all[id].taken, model[tile].all[id].total, model[tile].all[id].bind_from,
                 model[tile].all[id].bind_at);
      end
    end
    axi_read(tile_address(tile, ARM), data, OKAY);
    axi_read(tile_address(tile, STATUS), data, OKAY);
    for (int j = 0; j < 8; j++) axi_read(tile_address(tile, WINDOW_MAP + 12'(4 * j)), data, OKAY);
    axi_read(tile_address(tile, ERROR), data, OKAY);
    axi_read(tile_address(tile, ERROR_TAG), data, OKAY);
  endtask

  task automatic run_directed(int length, bit arm_windows);
    build_schedule(length);
    write_plan_descriptors();
    if (arm_windows) arm_and_start();
    else schedule_now = 1;
    wait_schedule_done();
    wait_cycles(30);
  endtask

  task automatic set_irq_enable(logic [7:0] enable);
    axi_write(IRQ_ENABLE, {24'h0, enable}, OKAY);
    wait_cycles(12);
  endtask

  task automatic test_errors();
    logic [31:0] desc [4];
    logic [31:0] held [4];
    logic [31:0] data;
    exchange_window w;
    irq_must_be_low = 0;
    set_irq_enable(8'h00);

    // strobes, unmapped group addresses and ignored address bits
    axi_write(IRQ_ENABLE, 32'hffff_ff5a, OKAY);
    axi_write(IRQ_ENABLE, 32'hff, SLVERR, 4'h7);
    axi_write(IRQ_ENABLE, 32'hff, SLVERR, 4'h0);
    axi_write(IRQ_ENABLE, 32'hff, SLVERR, 4'he);
    axi_expect(IRQ_ENABLE, 32'h15a);
    axi_expect(IRQ_ENABLE | 16'h3, 32'h15a);
    axi_write(EXCH_CLOSE, 32'h1, SLVERR, 4'h1);
    axi_write(GROUP_STATUS, 32'hffff_ffff, SLVERR);
    axi_expect(EXCH_CLOSE, 32'h0, 32'hffff_ffff, SLVERR);
    axi_expect(GROUP_STATUS, 32'h0000_00ff, 32'h0003_ffff);
    begin
      logic [15:0] unmapped [6];
      unmapped = '{16'h800c, 16'h8010, 16'h8ffc, 16'h9000, 16'hc004, 16'hfffc};
      foreach (unmapped[i]) begin
        axi_expect(unmapped[i], 32'h0, 32'hffff_ffff, SLVERR);
        axi_write(unmapped[i], 32'hffff_ffff, SLVERR);
      end
    end
    axi_expect(IRQ_ENABLE, 32'h15a);
    make_linear(16'h020, 3, 4, desc);
    for (int word = 0; word < 3; word++) axi_write(desc_address(0, 9, word), desc[word], OKAY);
    axi_write(desc_address(0, 9, 3), desc[3], SLVERR, 4'he);
    for (int word = 0; word < 4; word++) axi_expect(desc_address(0, 9, word), 32'h0);
    arm(0, 8'h09, SLVERR);
    axi_expect(GROUP_STATUS, 32'h0000_01ff, 32'h0000_ffff);
    clear_errors(0);
    set_irq_enable(8'h00);

    // unmapped tile addresses are refused by the tile
    axi_expect(tile_address(3, 12'h804), 32'h0, 32'hffff_ffff, SLVERR);
    axi_write(tile_address(3, 12'h850), 32'h1, SLVERR);
    axi_expect(tile_address(3, 12'hffc), 32'h0, 32'hffff_ffff, SLVERR);
    expect_flags(3, 8'h02, 9'h000);
    axi_expect(GROUP_STATUS, 32'h0000_08ff, 32'h0000_ffff);
    set_irq_enable(8'h08);
    if (irq !== 1'b1) fail("irq low with tile 3 flagged and enabled");
    set_irq_enable(8'hf7);
    if (irq !== 1'b0) fail("irq high with only tile 3 flagged and tile 3 disabled");
    set_irq_enable(8'h08);
    axi_write(tile_address(3, ERROR), 32'h2, OKAY);
    wait_cycles(12);
    if (irq !== 1'b0) fail("irq high after tile 3's flag was cleared");
    axi_expect(GROUP_STATUS, 32'h0000_00ff, 32'h0000_ffff);
    set_irq_enable(8'h00);

    // arm refusals and the holding register, tile 2
    arm(2, 8'h11, SLVERR);
    make_linear(16'h100, 3, 1, desc);
    write_descriptor(2, 8'h11, desc);
    arm(2, 8'h11, OKAY);
    arm(2, 8'h11, SLVERR);
    arm(2, 8'h91, SLVERR);
    axi_write(desc_address(2, 8'h11, 0), 32'h0000_0123, SLVERR);
    axi_write(desc_address(2, 8'h11, 3), 32'h0000_0123, SLVERR);
    for (int word = 0; word < 4; word++) held[word] = next_random();
    held[1][31:28] = 4'h4;
    for (int word = 0; word < 3; word++) axi_write(desc_address(2, 8'h12, word), held[word], OKAY);
    axi_write(desc_address(2, 8'h11, 1), 32'hdead_beef, SLVERR);
    axi_write(desc_address(2, 8'h12, 3), held[3], OKAY);
    for (int word = 0; word < 4; word++) begin
      axi_expect(desc_address(2, 8'h12, word), held[word]);
      axi_expect(desc_address(2, 8'h11, word), desc[word]);
    end
    for (int i = 0; i < 12; i++) begin
      logic [31:0] single [4];
      make_linear(16'h110 + i, 3, 1, single);
      write_descriptor(2, 8'h20 + i, single);
    end
    for (int i = 0; i < 11; i++) arm(2, 8'h20 + 8'(i), OKAY);
    arm(2, 8'h2b, SLVERR);
    axi_expect(tile_address(2, ARM), 32'h8, 32'hf);
    axi_expect(tile_address(2, STATUS), 32'h0000_0400, 32'h007f_0f01);
    axi_expect(tile_address(2, WINDOW_MAP), 32'h0002_0000);
    axi_expect(tile_address(2, WINDOW_MAP + 12'h4), 32'h0000_07ff);
    axi_expect(GROUP_STATUS, 32'h0000_04fb, 32'h0003_ffff);
    read_tile_state(2);
    expect_flags(2, 8'h03, 9'h000, 0);

    // drain those windows, each one beat, waiting ones at the reuse gap
    exchange_id++;
    plan.delete();
    w = new_window(8'h11, 0, 1, 0, 1, 8'h04);
    w.desc[2] = desc;
    for (int i = 0; i < 11; i++) begin
      int start;
      start = (i < 3) ? i + 1 : (i < 7) ? i + 3 : i + 5;
      w = new_window(8'h20 + 8'(i), 0, 1, start, 1, 8'h04);
      make_linear(16'h110 + i, 3, 1, w.desc[2]);
    end
    build_schedule(40);
    schedule_now = 1;
    wait_schedule_done();
    wait_cycles(30);
    axi_expect(tile_address(2, WINDOW_MAP + 12'h4), 32'h0);
    read_tile_state(2);
    clear_errors(2);

    // bad descriptors close their windows at bind, tile 4
    make_linear(16'h180, 3, 4, desc);
    desc[2][11:0] = 12'h0;
    write_descriptor(4, 8'h30, desc);
    arm(4, 8'h30, OKAY);
    wait_cycles(30);
    expect_flags(4, 8'h04, 9'h130);
    axi_expect(tile_address(4, WINDOW_MAP + 12'h4), 32'h0);
    clear_errors(4);
    axi_expect(tile_address(4, ERROR_TAG), 32'h0, 32'h100);
    make_linear(16'h180, 2, 4, desc);
    write_descriptor(4, 8'h31, desc);
    arm(4, 8'hb1, OKAY);
    make_linear(16'h180, 7, 4, desc);
    write_descriptor(4, 8'h32, desc);
    arm(4, 8'h32, OKAY);
    make_linear(16'h180, 3, 4, desc);
    desc[1][11:0] = 12'h0;
    write_descriptor(4, 8'h33, desc);
    arm(4, 8'h33, OKAY);
    wait_cycles(30);
    expect_flags(4, 8'h04, 9'h1b1);
    read_tile_state(4);
    clear_errors(4);

    // a fifth matching stream, tile 1
    exchange_id++;
    plan.delete();
    w = new_window(8'h40, 0, 4, 0, 16, 8'h02);
    make_linear(16'h200, 3, 64, w.desc[1]);
    w = new_window(8'h41, 4, 1, 5, 1, 8'h02);
    make_linear(16'h300, 3, 16, w.desc[1]);
    w.lands = '0;
    run_directed(20, 1);
    expect_flags(1, 8'h08, 9'h141);
    read_tile_state(1);

    // two lanes in one bank, tile 5: the lower lane is written and the higher dropped
    exchange_id++;
    plan.delete();
    w = new_window(8'h50, 0, 1, 0, 16, 8'h20);
    make_linear(16'h400, 3, 16, w.desc[5]);
    w = new_window(8'h51, 0, 1, 30, 8, 8'h20);
    make_linear(16'h400, 3, 8, w.desc[5]);
    w = new_window(8'h52, 1, 1, 30, 8, 8'h20);
    make_linear(16'h408, 3, 8, w.desc[5]);
    w.lands = '0;
    run_directed(40, 1);
    axi_expect(tile_address(5, ERROR), 32'h80, 32'hff);
    axi_read(tile_address(5, ERROR_TAG), data, OKAY);
    if (data[8:0] != 9'h151 && data[8:0] != 9'h152) fail($sformatf("tile 5 ERROR_TAG 0x%03h after a bank conflict", data[8:0]));
    read_tile_state(5);

    // beats after the last, tile 0: one cycle late, and a step beyond in the last cycle
    exchange_id++;
    plan.delete();
    w = new_window(8'h60, 2, 1, 0, 5, 8'h01);
    make_linear(16'h500, 3, 4, w.desc[0]);
    w.lands = '0;
    w = new_window(8'h61, 0, 4, 20, 1, 8'h01);
    make_linear(16'h510, 3, 3, w.desc[0]);
    w.lands = '0;
    run_directed(24, 1);
    expect_flags(0, 8'h40, 9'h160);
    read_tile_state(0);

    // staging overflow, tile 6: four bound windows keep the fifth waiting while it streams
    exchange_id++;
    plan.delete();
    w = new_window(8'h70, 0, 1, 0, 120, 8'h40);
    make_linear(16'h600, 3, 120, w.desc[6]);
    w.rank = 0;
    for (int i = 1; i < 4; i++) begin
      w = new_window(8'h70 + 8'(i), 1 + i, 1, 130 + i, 1, 8'h40);
      make_linear(16'h680 + i, 3, 1, w.desc[6]);
      w.rank = i;
    end
    w = new_window(8'h74, 1, 1, 10, 80, 8'h40);
    make_linear(16'h700, 3, 80, w.desc[6]);
    w.rank = 4;
    w.lands = '0;
    run_directed(140, 1);
    axi_expect(tile_address(6, STATUS), 32'h1, 32'h007f_0f01);
    axi_expect(tile_address(6, ERROR), 32'h10, 32'hbf);
    axi_expect(tile_address(6, ERROR_TAG), 32'h174, 32'h1ff);
    read_tile_state(6);

    // a third staging window, tile 7
    exchange_id++;
    plan.delete();
    w = new_window(8'h78, 0, 1, 0, 40, 8'h80);
    make_linear(16'h600, 3, 40, w.desc[7]);
    w.rank = 0;
    for (int i = 1; i < 4; i++) begin
      w = new_window(8'h78 + 8'(i), i, 1, 49 + i, 1, 8'h80);
      make_linear(16'h640 + i, 3, 1, w.desc[7]);
      w.rank = i;
    end
    for (int i = 0; i < 3; i++) begin
      w = new_window(8'h7c + 8'(i), 1 + i, 1, 5 + i, 1, 8'h80);
      make_linear(16'h650 + i, 3, 1, w.desc[7]);
      w.rank = 4 + i;
      if (i == 2) w.lands = '0;
    end
    run_directed(120, 1);
    axi_expect(tile_address(7, STATUS), 32'h1, 32'h007f_0f01);
    axi_expect(tile_address(7, ERROR), 32'h20, 32'hbf);
    axi_expect(tile_address(7, ERROR_TAG), 32'h17e, 32'h1ff);
    read_tile_state(7);

    // GROUP_STATUS and irq over the flagged tiles
    axi_expect(GROUP_STATUS, 32'h0000_e3ff, 32'h0000_ffff);
    irq_must_be_low = 1;
    set_irq_enable(8'h1c);
    irq_must_be_low = 0;
    set_irq_enable(8'h20);
    if (irq !== 1'b1) fail("irq low with tile 5 flagged and enabled");
    clear_errors(5);
    wait_cycles(12);
    if (irq !== 1'b0) fail("irq high after tile 5's flags were cleared");
    set_irq_enable(8'hff);
    if (irq !== 1'b1) fail("irq low with every tile enabled and four flagged");
    for (int k = 0; k < 8; k++) clear_errors(k);
    wait_cycles(12);
    if (irq !== 1'b0) fail("irq high after every flag was cleared");
    irq_must_be_low = 1;
    axi_expect(GROUP_STATUS, 32'h0000_00ff, 32'h0000_ffff);

    // closed windows still let the exchange finish, and every checkable word is read back
    close_exchange();
    wait_sync(40);
    read_back_all();

    // a tile error and the exchange end hold irq together
    irq_must_be_low = 0;
    axi_write(tile_address(3, 12'h850), 32'h1, SLVERR);
    set_irq_enable_end(9'h108);
    if (irq !== 1'b1) fail("irq low with tile 3 flagged and enabled and the exchange end enabled");
    clear_errors(3);
    irq_stays_high(20, "tile 3's error was cleared with the exchange end still enabled");
    irq_must_be_low = 1;
    set_irq_enable_end(9'h008);
    if (irq !== 1'b0) fail("irq high with tile 3's error cleared and IRQ_ENABLE[8] clear");
    irq_must_be_low = 0;
    axi_write(tile_address(3, 12'h850), 32'h1, SLVERR);
    set_irq_enable_end(9'h108);
    axi_write(IRQ_ENABLE, 32'h008, OKAY);
    irq_stays_high(20, "IRQ_ENABLE[8] was cleared with tile 3's error enabled and flagged");
    set_irq_enable_end(9'h108);
    arm(3, 8'h7f, SLVERR);
    irq_stays_high(20, "the arm lowered sync_req with tile 3's error enabled and flagged");
    clear_errors(3);
    wait_cycles(12);
    if (irq !== 1'b0) fail("irq high after tile 3's flags were cleared, the exchange no longer ended");
    irq_must_be_low = 1;
    set_irq_enable(8'h00);
  endtask

  task automatic set_irq_enable_end(logic [8:0] enable);
    axi_write(IRQ_ENABLE, {23'h0, enable}, OKAY);
    wait_cycles(12);
  endtask

  task automatic irq_stays_high(int cycles, string when);
    repeat (cycles) begin
      @(negedge core_clk);
      if (irq !== 1'b1) begin
        fail($sformatf("irq fell when %s", when));
        break;
      end
    end
  endtask

  // While one exchange runs, the next one's descriptors are written to free slots, with status reads,
  // holding-register sequences and concurrent reads and writes mixed in. The next exchange then runs
  // on those descriptors with idle cycles between its rows.
  task automatic test_config();
    exchange_window next_plan[$];
    bit slot_used [128];
    longint span;
    int order [8][$];
    irq_must_be_low = 1;

    // IRQ_ENABLE bits 8:0 read back as written, bits 31:9 read 0
    begin
      logic [31:0] values [5];
      values = '{32'hffff_ffff, 32'hffff_fe00, 32'h0000_0100, 32'h5555_55aa, 32'h0000_00ff};
      foreach (values[i]) begin
        axi_write(IRQ_ENABLE, values[i], OKAY);
        expect_irq_enable($sformatf("after writing 0x%08h", values[i]));
      end
    end

    legal_plan(0, 320, 1024);
    next_plan = plan;
    foreach (slot_reserved[i]) slot_reserved[i] = 0;
    foreach (next_plan[w]) slot_reserved[next_plan[w].tag[6:0]] = 1;
    exchange_id++;
    legal_plan(pick(1, 2), 480, 0);
    stretch_schedule(10, 6);
    foreach (slot_reserved[i]) slot_used[i] = slot_reserved[i];
    foreach (plan[w]) slot_used[plan[w].tag[6:0]] = 1;
    foreach (slot_reserved[i]) slot_reserved[i] = 0;
    begin_count(exchange_id);
    write_plan_descriptors();
    arm_and_start();
    close_exchange();

    // the next exchange's descriptors, tile by tile
    for (int k = 0; k < 8; k++) arm_order_of(next_plan, k, order[k]);
    u_axi.response_ready_percent = 70;
    accepts_in_traffic = 0;
    for (int k = 0; k < 8; k++) begin
      foreach (order[k][i]) begin
        int tile;
        int slot;
        int other;
        logic [31:0] desc [4];
        logic [31:0] data;
        exchange_window w;
        w = next_plan[order[k][i]];
        u_axi.data_lag = pick(0, 2);
        u_axi.address_lag = pick(0, 2);
        write_descriptor(k, w.tag[6:0], w.desc[k]);
        tile = pick(0, 7);
        do slot = pick(0, 127); while (slot_used[slot]);
        do other = pick(0, 127); while (slot_used[other] || other == slot);
        for (int word = 0; word < 4; word++) desc[word] = next_random();
        case (pick(0, 4))
          0: begin
            write_descriptor(tile, slot, desc);
            for (int word = 0; word < 4; word++) axi_expect(desc_address(tile, slot, word), desc[word]);
          end
          1: begin
            // words 0 to 2 wait in the holding register until word 3 names their slot
            for (int word = 0; word < 3; word++) axi_write(desc_address(tile, other, word), desc[word], OKAY);
            axi_read(desc_address(tile, other, 0), data, OKAY);
            axi_write(desc_address(tile, slot, 3), desc[3], OKAY);
            for (int word = 0; word < 4; word++) axi_expect(desc_address(tile, slot, word), desc[word]);
          end
          2: begin
            fork
              axi_write(desc_address(tile, slot, pick(0, 2)), desc[0], OKAY);
              axi_read(tile_address(pick(0, 7), STATUS), data, OKAY);
            join
            axi_read(GROUP_STATUS, data, OKAY);
            if (schedule_running && data[17:16] != 2'b10) begin
              fail($sformatf("GROUP_STATUS 0x%08h during a closed exchange", data));
            end
          end
          3: axi_expect(desc_address(k, w.tag[6:0], pick(0, 3)), 32'h0, 32'h0);
          default: begin
            read_tile_state(tile);
            axi_expect(IRQ_ENABLE, 32'hff);
          end
        endcase
      end
    end
    for (int k = 0; k < 8; k++) begin
      foreach (order[k][i]) begin
        for (int word = 0; word < 4; word++) begin
          axi_expect(desc_address(k, next_plan[order[k][i]].tag[6:0], word), next_plan[order[k][i]].desc[k][word]);
        end
      end
    end
    u_axi.data_lag = 0;
    u_axi.address_lag = 0;
    $display("config: %0d AXI accesses during the exchange", accepts_in_traffic);
    if (accepts_in_traffic < 20) fail("config: fewer than 20 AXI accesses overlapped the exchange");
    wait_schedule_done();
    wait_sync();
    check_quiet_status();
    read_back_all();
    if (landed_checked != 32 * 480) fail("config: the exchange did not land in full");

    // the next exchange, on the descriptors written during the first
    exchange_id++;
    plan = next_plan;
    foreach (plan[w]) plan[w].exchange = exchange_id;
    build_schedule(320);
    stretch_schedule(5, 8);
    begin_count(exchange_id);
    arm_and_start();
    close_exchange();
    wait_schedule_done();
    wait_sync();
    check_quiet_status();
    read_back_all();
    u_axi.response_ready_percent = 100;
    if (landed_checked != 32 * 320) fail("config: the second exchange did not land in full");
  endtask

  // Legal exchanges of random shapes, with idle cycles, stalls and status reads mixed in.
  task automatic test_random();
    int exchanges;
    irq_must_be_low = 1;
    axi_write(IRQ_ENABLE, 32'hff, OKAY);
    exchanges = 4;
    for (int x = 0; x < exchanges; x++) begin
      int pattern;
      int length;
      int region;
      pattern = pick(0, 3);
      length = 8 * pick(8, 29);
      region = 1024 * pick(0, 1);
      exchange_id++;
      legal_plan(pattern, length, region);
      if (chance(70)) stretch_schedule(pick(1, 10), pick(1, 12));
      begin_count(exchange_id);
      u_axi.response_ready_percent = pick(30, 100);
      read_valid_percent = pick(30, 100);
      read_ready_percent = pick(20, 100);
      write_plan_descriptors();
      arm_and_start();
      if (chance(50)) close_exchange();
      while (schedule_running) begin
        logic [31:0] data;
        case (pick(0, 2))
          0: read_tile_state(pick(0, 7));
          1: axi_read(GROUP_STATUS, data, OKAY);
          default: wait_cycles(pick(1, 30));
        endcase
      end
      wait_schedule_done();
      if (sync_must_be_low) close_exchange();
      wait_sync();
      check_quiet_status();
      read_back_all();
      $display("random exchange %0d: pattern %0d, %0d cycles, %0d elements checked", exchange_id, pattern,
               schedule_length, landed_checked);
    end
    u_axi.response_ready_percent = 100;
  endtask

  // EVERY TILE AT ONCE
  // Each window below is armed in all eight tiles with the same descriptor, so one beat exercises
  // every tile's copy of the window table, staging and error logic.
  function automatic exchange_window tile_window(logic [7:0] tag, int first_stream, int streams, int cycles,
                                                 int base);
    exchange_window w;
    w = new_window(tag, first_stream, streams, 0, cycles, 8'hff);
    for (int k = 0; k < 8; k++) make_linear(base, 3, streams * cycles, w.desc[k]);
    return w;
  endfunction

  task automatic tiles_write(exchange_window w);
    for (int k = 0; k < 8; k++) write_descriptor(k, w.tag[6:0], w.desc[k]);
  endtask

  task automatic tiles_arm(exchange_window w);
    for (int k = 0; k < 8; k++) arm(k, w.tag);
  endtask

  task automatic tiles_step(exchange_window step[$], int length);
    plan = step;
    build_schedule(length);
    schedule_now = 1;
    wait_schedule_done();
    wait_cycles(30);
  endtask

  task automatic tiles_expect_map(logic [7:0] tags[$], int waiting, int bound);
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        logic [31:0] word;
        word = '0;
        foreach (tags[i]) if (tags[i][7:5] == 3'(j)) word[tags[i][4:0]] = 1'b1;
        axi_expect(tile_address(k, WINDOW_MAP + 12'(4 * j)), word);
      end
      axi_expect(tile_address(k, ARM), 32'(waiting));
      axi_expect(tile_address(k, STATUS), {16'h0, 4'h0, 4'(bound), 8'h0}, 32'h007f_0f01);
    end
  endtask

  task automatic tiles_read_back(exchange_window windows[$]);
    foreach (windows[i]) begin
      int base;
      base = int'(windows[i].desc[0][0][10:0]);
      read_rows(8'hff, base / 2, (windows[i].beats() + 3) / 2);
    end
    wait_reads_done();
  endtask

  // Window table, arm order, contexts, staging, ERROR_TAG and a re-arm at a retire in every tile.
  task automatic test_tiles();
    exchange_window w0, w1, w2, w3, p, a, b, c, d, g, h;
    exchange_window x, y, z, w4, w5, w6, e, f;
    exchange_window all[$];
    logic [7:0] armed[$];
    logic [31:0] desc [4];
    logic [31:0] data;
    logic [8:0] conflict_tag [8];
    irq_must_be_low = 1;
    exchange_id++;

    // eight entries in use: four bound one-beat windows and four waiting ones, one tag in each map word
    plan.delete();
    w0 = tile_window(8'h03, 0, 1, 1, 12'h000);
    w1 = tile_window(8'h2a, 0, 1, 1, 12'h008);
    w2 = tile_window(8'h45, 0, 1, 1, 12'h010);
    w3 = tile_window(8'h66, 3, 1, 1, 12'h018);
    p = tile_window(8'h8c, 2, 1, 8, 12'h020);
    a = tile_window(8'hb1, 1, 1, 8, 12'h028);
    c = tile_window(8'hd7, 5, 1, 8, 12'h030);
    d = tile_window(8'hf2, 4, 1, 8, 12'h038);
    b = tile_window(8'h19, 6, 1, 8, 12'h040);
    g = tile_window(8'h5e, 7, 1, 1, 12'h04c);
    h = tile_window(8'ha0, 1, 1, 8, 12'h050);
    all = plan;
    foreach (all[i]) tiles_write(all[i]);

    // descriptor reads of a written and a never-written slot, just ahead of the binds
    for (int k = 0; k < 8; k++) begin
      axi_expect(desc_address(k, 8'h19, 1), b.desc[k][1]);
      axi_expect(desc_address(k, 8'h7e, k % 4), 32'h0);
    end
    tiles_arm(w0);
    tiles_arm(w1);
    tiles_arm(w2);
    tiles_arm(w3);
    tiles_arm(p);
    tiles_arm(a);
    tiles_arm(c);
    tiles_arm(d);
    wait_cycles(20);
    armed = '{8'h03, 8'h2a, 8'h45, 8'h66, 8'h8c, 8'hb1, 8'hd7, 8'hf2};
    tiles_expect_map(armed, 4, 4);

    // W0 retires and P binds; B then takes W0's free entry, the lowest, though armed last
    tiles_step('{w0}, 1);
    tiles_arm(b);

    // W2 retires and A binds, then A retires and C binds; A's beats need no staging
    a.start = 6;
    tiles_step('{w2, a}, 14);
    for (int k = 0; k < 8; k++) axi_expect(tile_address(k, STATUS), 32'h0000_0400, 32'h007f_0f01);
    tiles_read_back('{a});

    // G and H take the entries of W2 and A, so H's entry is younger than D's above it
    tiles_arm(g);
    tiles_arm(h);
    wait_cycles(20);
    armed = '{8'h19, 8'h2a, 8'h66, 8'h8c, 8'hd7, 8'hf2, 8'h5e, 8'ha0};
    tiles_expect_map(armed, 4, 4);

    // W3 frees a context for D, the oldest waiting, and D's for B, then B's for G
    d.start = 6;
    b.start = 20;
    tiles_step('{w3, d, b}, 28);
    for (int k = 0; k < 8; k++) axi_expect(tile_address(k, STATUS), 32'h0000_0400, 32'h007f_0f01);
    tiles_read_back('{d, b});

    // C frees a context for H; the rest retire
    c.start = 0;
    g.start = 0;
    h.start = 14;
    p.start = 22;
    w1.start = 30;
    tiles_step('{c, g, h, p, w1}, 31);
    for (int k = 0; k < 8; k++) expect_flags(k, 8'h00, 9'h000);
    tiles_read_back('{w0, w1, w2, w3, p, c, g, h});

    // a bank conflict with lane 3 dropped, and a later flag keeps its tag
    plan.delete();
    x = tile_window(8'h31, 0, 3, 1, 12'h200);
    y = tile_window(8'h52, 3, 1, 1, 12'h208);
    y.lands = '0;
    tiles_write(x);
    tiles_write(y);
    tiles_arm(x);
    tiles_arm(y);
    tiles_step('{x, y}, 1);
    for (int k = 0; k < 8; k++) begin
      axi_expect(tile_address(k, ERROR), 32'h80, 32'hff);
      axi_read(tile_address(k, ERROR_TAG), data, OKAY);
      if (data[8:0] != 9'h131 && data[8:0] != 9'h152) begin
        fail($sformatf("tile %0d ERROR_TAG 0x%03h after a bank conflict on lane 3", k, data[8:0]));
      end
      conflict_tag[k] = data[8:0];
    end
    make_linear(16'h220, 3, 4, desc);
    desc[1][11:0] = 12'h0;
    for (int k = 0; k < 8; k++) write_descriptor(k, 8'h33, desc);
    for (int k = 0; k < 8; k++) arm(k, 8'h33);
    wait_cycles(30);
    for (int k = 0; k < 8; k++) begin
      expect_flags(k, 8'h84, conflict_tag[k]);
      clear_errors(k);
      expect_flags(k, 8'h00, 9'h000);
    end
    desc[1][11:0] = 12'h4;
    desc[3][11:0] = 12'h0;
    for (int k = 0; k < 8; k++) write_descriptor(k, 8'h34, desc);
    for (int k = 0; k < 8; k++) arm(k, 8'hb4);
    wait_cycles(30);
    for (int k = 0; k < 8; k++) begin
      expect_flags(k, 8'h04, 9'h1b4);
      clear_errors(k);
    end
    tiles_read_back('{x});

    // two windows staged behind four bound ones; F's first staged lane is lane 3
    plan.delete();
    z = tile_window(8'h60, 0, 3, 4, 12'h300);
    w4 = tile_window(8'h61, 0, 1, 1, 12'h340);
    w5 = tile_window(8'h62, 1, 1, 1, 12'h348);
    w6 = tile_window(8'h63, 2, 1, 1, 12'h350);
    e = tile_window(8'h64, 4, 2, 1, 12'h360);
    f = tile_window(8'h65, 3, 1, 4, 12'h370);
    all = plan;
    foreach (all[i]) tiles_write(all[i]);
    foreach (all[i]) tiles_arm(all[i]);
    wait_cycles(20);
    z.start = 1;
    f.start = 1;
    w4.start = 12;
    w5.start = 20;
    w6.start = 21;
    tiles_step(all, 22);
    wait_cycles(20);
    for (int k = 0; k < 8; k++) expect_flags(k, 8'h00, 9'h000);
    tiles_read_back(all);

    tiles_rearm();
  endtask

  // RE-ARM AT A RETIRE
  // A bound one-beat window of tag T is armed again while its beat is on the way. The write starts
  // REARM_LEAD cycles after a cfg_clk edge and the beat is driven DELAY cycles after the same edge,
  // so every try with one delay meets the retire at the same point.
  localparam int REARM_LEAD = 40;

  task automatic rearm_try(int tile, exchange_window w, int delay, output logic [1:0] response, output int took);
    realtime begun;
    bit aborted;
    exchange_id++;
    w.exchange = exchange_id;
    w.start = 0;
    plan.delete();
    plan.push_back(w);
    build_schedule(1);
    @(posedge cfg_clk_out);
    fork
      begin
        repeat (delay) @(posedge core_clk);
        @(negedge core_clk);
        schedule_now = 1;
      end
      begin
        repeat (REARM_LEAD) @(posedge core_clk);
        begun = $realtime;
        u_axi.write(tile_address(tile, ARM), {24'h0, w.tag}, 4'hf, response, aborted);
        took = int'(($realtime - begun) / period_ns);
        if (aborted) fail($sformatf("tile %0d: re-arm of %02h aborted", tile, w.tag));
      end
    join
    if (!sync_must_be_low) begin
      sync_must_be_low = 1;
      sync_low_from = cycle + 4;
    end
    wait_schedule_done();
    wait_cycles(20);
    if (debug) begin
      $display("tile %0d: re-arm of %02h, beat at %0d: response %2b after %0d cycles", tile, w.tag, delay, response,
               took);
    end
  endtask

  // The latest beat that still lets the re-arm in, so that the arm meets the retire. The first try
  // goes to GUESS and the second next to it, then the bracket is halved. T is armed after each try.
  task automatic rearm_search(int tile, exchange_window w, int guess, output int boundary, output int held,
                              output bit refused);
    int low;
    int high;
    int probe;
    logic [1:0] response;
    int took;
    low = 0;
    high = 2 * REARM_LEAD;
    held = -1;
    refused = 0;
    probe = guess;
    for (int n = 0; high - low > 1; n++) begin
      if (n >= 2 || probe <= low || probe >= high) probe = (low + high) / 2;
      rearm_try(tile, w, probe, response, took);
      if (response == OKAY) begin
        low = probe;
        held = took;
        probe++;
      end else begin
        high = probe;
        probe--;
        refused = 1;
        arm(tile, w.tag);
        wait_cycles(10);
      end
    end
    boundary = low;
  endtask

  // Tile by tile, an arm that meets the retire of its own tag, first with T alone and then with T
  // in the ninth entry of the window table, behind eight windows armed before it. The descriptors
  // of the one-beat windows above are used again.
  task automatic tiles_rearm();
    logic [7:0] tags [8];
    logic [10:0] bases [8];
    int guess;
    tags = '{8'h03, 8'h2a, 8'h45, 8'h66, 8'h5e, 8'h52, 8'h61, 8'h62};
    bases = '{11'h000, 11'h008, 11'h010, 11'h018, 11'h04c, 11'h208, 11'h340, 11'h348};
    guess = REARM_LEAD;
    for (int k = 0; k < 8; k++) begin
      exchange_window t;
      exchange_window ahead [8];
      logic [1:0] response;
      int unheld;
      int boundary;
      int held;
      int took;
      bit refused;
      plan.delete();
      t = new_window(8'h63, 0, 1, 0, 1, 8'(1 << k));
      make_linear(11'h350, 3, 1, t.desc[k]);
      for (int i = 0; i < 8; i++) begin
        ahead[i] = new_window(tags[i], 0, 1, 0, 1, 8'(1 << k));
        make_linear(bases[i], 3, 1, ahead[i].desc[k]);
      end

      // The arm that meets the retire is held in that cycle and the three after it, so its
      // response comes four cycles later than that of an arm that meets nothing.
      arm(k, t.tag);
      wait_cycles(10);
      rearm_try(k, t, 0, response, unheld);
      if (response != OKAY) fail($sformatf("tile %0d: re-arm long after the retire refused", k));
      rearm_search(k, t, guess, boundary, held, refused);
      if (held != unheld + 4) begin
        fail($sformatf("tile %0d: re-arm meeting the retire answered after %0d cycles, expected %0d", k, held,
                       unheld + 4));
      end
      guess = boundary;
      exchange_id++;
      t.exchange = exchange_id;
      tiles_step('{t}, 1);

      // T in the ninth entry: the first four windows bind at once, and five retires bind T
      foreach (ahead[i]) arm(k, ahead[i].tag);
      arm(k, t.tag);
      wait_cycles(10);
      for (int i = 0; i < 5; i++) ahead[i].start = (i < 4) ? i : 10;
      tiles_step('{ahead[0], ahead[1], ahead[2], ahead[3], ahead[4]}, 11);
      rearm_try(k, t, boundary, response, took);
      if (response != OKAY || took != held) begin
        fail($sformatf("tile %0d: re-arm from the ninth entry meeting the retire: response %2b after %0d cycles",
                       k, response, took));
      end

      // the rest retire, T's new window among them
      for (int i = 5; i < 8; i++) ahead[i].start = i - 5;
      t.start = 3;
      t.exchange = exchange_id;
      tiles_step('{ahead[5], ahead[6], ahead[7], t}, 4);
      expect_flags(k, {7'h0, refused}, 9'h000);
      clear_errors(k);
    end
    foreach (bases[i]) read_rows(8'hff, bases[i] / 2, 1);
    read_rows(8'hff, 11'h350 / 2, 1);
    wait_reads_done();
  endtask

  // SHORT RESETS
  function automatic string edge_name(longint edge_number, longint base, string base_name);
    if (edge_number >= base) return $sformatf("%s+%0d", base_name, edge_number - base);
    return $sformatf("%s-%0d", base_name, base - edge_number);
  endfunction

  // ROWS OF KNOWN CONTENTS
  // Up to 64 rows a tile whose two words both hold a checked landing, spread over the memory.
  // Every bank must hold some, and no two of a tile may hold the same data.
  task automatic pick_known_rows();
    for (int k = 0; k < 8; k++) begin
      bit [3:0] pairs;
      pairs = '0;
      known_rows[k].delete();
      known_next[k] = 0;
      for (int i = 0; i < ROWS && known_rows[k].size() < 64; i++) begin
        int row;
        row = (i * 37) % ROWS;
        if (model[k].mem_check(2 * row) && model[k].mem_check(2 * row + 1) && !$isunknown(known_row_data(k, row))) begin
          bit repeated;
          repeated = 0;
          for (int j = 0; j < known_rows[k].size(); j++) begin
            if (known_row_data(k, known_rows[k][j]) === known_row_data(k, row)) repeated = 1;
          end
          if (repeated) continue;
          known_rows[k].push_back(row);
          pairs[row % 4] = 1'b1;
        end
      end
      if (known_rows[k].size() < 16 || pairs != 4'hf) begin
        fail($sformatf("shortreset: tile %0d has %0d rows of known contents, bank pairs %b", k, known_rows[k].size(),
                       pairs));
      end
    end
  endtask

  function automatic logic [127:0] known_row_data(int tile, int row);
    return {model[tile].mem_word(2 * row + 1), model[tile].mem_word(2 * row)};
  endfunction

  task automatic keep_reading();
    while (short_reads) begin
      for (int k = 0; k < 8; k++) begin
        while (read_pending[k].size() < 4) begin
          read_pending[k].push_back(known_rows[k][known_next[k]]);
          known_next[k] = (known_next[k] + 1) % known_rows[k].size();
        end
      end
      @(negedge core_clk);
    end
  endtask

  // The oldest outstanding request whose row holds the response's data is the one answered. The
  // requests before it were lost, which a core reset allows only for those taken before its third
  // edge. With no row matching, the oldest request takes the response and check_row reports it.
  function automatic void skip_lost_reads(int tile, logic [127:0] data);
    int answered;
    answered = -1;
    for (int i = 0; i < read_outstanding[tile].size() && answered < 0; i++) begin
      if (known_row_data(tile, read_outstanding[tile][i]) === data) answered = i;
    end
    for (int i = 0; i < answered; i++) begin
      longint taken;
      int row;
      taken = read_request_cycle[tile].pop_front();
      row = read_outstanding[tile].pop_front();
      void'(read_requested[tile].pop_front());
      if (taken < read_drop_before) begin
        if (reads_dropped == 0 || taken - read_reset_n < dropped_earliest) dropped_earliest = int'(taken - read_reset_n);
        if (reads_dropped == 0 || taken - read_reset_n > dropped_latest) dropped_latest = int'(taken - read_reset_n);
        reads_dropped++;
      end else begin
        note_read_fault(READ_LOST, tile, $sformatf("rd%0d request for row %0d taken at edge %s never answered",
                                                   tile, row, edge_name(taken, read_reset_n, "n")));
      end
    end
  endfunction

  // The first fault of each kind in a group of resets fails the run at once, and the group's end
  // gives the counts.
  function automatic void note_read_fault(int kind, int tile, string what);
    if (kind != READ_LOST && read_fault_ports[kind][tile]) return;
    read_fault_ports[kind][tile] = 1'b1;
    if (read_faults[kind] == 0) fail({read_group, ": ", what});
    read_faults[kind]++;
  endfunction

  // From edge n + 2 each read port holds rd_req_ready and rd_rsp_valid low until its ready rises
  // again, which must be after the pin has risen and within the allowance of a longer reset.
  task automatic watch_read_ports();
    if (!short_reads) return;
    if (core_rst_n === 1'b0 && core_pin_last === 1'b1) begin
      read_reset_n = cycle;
      read_reset_r = -1;
      read_drop_before = cycle + 2;
      read_ready_back = '0;
      foreach (read_fault_ports[i]) read_fault_ports[i] = '0;
      read_resets++;
    end
    if (core_rst_n === 1'b1 && core_pin_last === 1'b0) read_reset_r = cycle;
    core_pin_last = core_rst_n;
    if (read_reset_n < 0 || cycle < read_reset_n + 2) return;
    if (cycle <= read_reset_n + 12) begin
      for (int k = 0; k < 8; k++) if (rd_req_valid[k] && rd_req_ready[k] === 1'b1) reads_near_reset++;
    end
    for (int k = 0; k < 8; k++) begin
      if (read_ready_back[k]) continue;
      if (rd_rsp_valid[k] !== 1'b0) begin
        note_read_fault(READ_VALID_EARLY, k, $sformatf("rd%0d_rsp_valid %b at edge %s, before rd%0d_req_ready rose again",
                                                       k, rd_rsp_valid[k], edge_name(cycle, read_reset_n, "n"), k));
      end
      if (rd_req_ready[k] !== 1'b0) begin
        read_ready_back[k] = 1;
        if (read_reset_r < 0 || cycle == read_reset_n + 2) begin
          note_read_fault(READ_READY_EARLY, k, $sformatf("rd%0d_req_ready %b at edge %s, core_rst_n sampled %s there",
                                                         k, rd_req_ready[k], edge_name(cycle, read_reset_n, "n"),
                                                         read_reset_r < 0 ? string'("low") : string'("high")));
        end
      end
      if (!read_ready_back[k] && read_reset_r >= 0 && cycle > read_reset_r + 7) begin
        read_ready_back[k] = 1;
        note_read_fault(READ_READY_LATE, k, $sformatf("rd%0d_req_ready still low at edge r+%0d, r+7 at the latest", k,
                                                      cycle - read_reset_r));
      end
    end
  endtask

  task automatic read_stats_begin(string group);
    read_group = group;
    foreach (read_faults[i]) read_faults[i] = 0;
    read_resets = 0;
    reads_near_reset = 0;
    reads_dropped = 0;
  endtask

  task automatic read_stats_end();
    wait_cycles(40);
    $display("shortreset: %s: %0d resets, %0d read requests taken from edge n+2 to n+12, %0d lost, %0d taken before n+2 dropped%s",
             read_group, read_resets, reads_near_reset, read_faults[READ_LOST], reads_dropped,
             reads_dropped == 0 ? string'("") : $sformatf(" (taken from %s to %s)", edge_name(dropped_earliest, 0, "n"),
                                                          edge_name(dropped_latest, 0, "n")));
    if (read_faults[READ_READY_EARLY] + read_faults[READ_VALID_EARLY] + read_faults[READ_READY_LATE] != 0) begin
      $display("shortreset: %s: ports with rd_req_ready high early %0d, rd_rsp_valid high early %0d, rd_req_ready late %0d",
               read_group, read_faults[READ_READY_EARLY], read_faults[READ_VALID_EARLY], read_faults[READ_READY_LATE]);
    end
  endtask

  // LATENCY WATCH
  // n is the first edge that samples the watched pins low (both, for a joint reset) and r the first
  // that samples one high. An output holds its reset value from the first edge after which it stays
  // low up to r. It is measured only when high at n - 1, and an AXI output only in a cfg reset and
  // with no handshake at n - 1 or n to lower it. After a core reset an AXI channel's first transfer
  // counts only when its valid was waiting at r. After a cfg reset the master offers its next access
  // once it samples the pin high, and that transfer counts from r.
  task automatic watch_reset(string name, bit core, bit cfg);
    if (watch_name != "") watch_fold();
    watch_name = name;
    watch_core = core;
    watch_cfg = cfg;
    watch_n = -1;
    watch_r = -1;
  endtask

  task automatic watch_reset_edge();
    logic [20:0] level;
    logic [10:0] taken;
    bit low;
    if (watch_name == "") return;
    level = {axi_rvalid, axi_bvalid, axi_arready, axi_wready, axi_awready, rd_rsp_valid, rd_req_ready};
    taken = {axi_arvalid && axi_arready, axi_wvalid && axi_wready, axi_awvalid && axi_awready, rd_req_valid & rd_req_ready};
    if (cfg_clk_out !== 1'b0) taken[10:8] = '0;
    low = (!watch_core || core_rst_n === 1'b0) && (!watch_cfg || cfg_rst_n === 1'b0);
    if (watch_n < 0) begin
      if (!low) begin
        watch_level_last = level;
        if (cfg_clk_out === 1'b0) begin
          watch_level_last[18:16] = level[18:16] & ~taken[10:8];
          watch_level_last[19] = level[19] && !axi_bready;
          watch_level_last[20] = level[20] && !axi_rready;
        end
        return;
      end
      watch_n = cycle;
      watch_rising = (cfg_clk_out === 1'b0);
      last_reset_rising = watch_rising;
      watch_busy = watch_level_last;
      if (!watch_cfg) watch_busy[20:16] = '0;
      if (watch_rising) begin
        watch_busy[18:16] &= ~taken[10:8];
        if (axi_bready) watch_busy[19] = 1'b0;
        if (axi_rready) watch_busy[20] = 1'b0;
      end
      foreach (watch_low[i]) watch_low[i] = -1;
      foreach (watch_back[i]) watch_back[i] = -1;
      foreach (watch_taken[j]) watch_taken[j] = -1;
    end
    if (watch_r < 0 && !low) begin
      watch_r = cycle;
      watch_waiting = {axi_arvalid, axi_wvalid, axi_awvalid, rd_req_valid};
    end
    for (int i = 0; i < 21; i++) begin
      if (level[i] !== 1'b0) begin
        if (watch_r < 0) watch_low[i] = -1;
        else if (watch_low[i] >= 0 && watch_back[i] < 0) watch_back[i] = cycle;
      end else if (watch_low[i] < 0) begin
        watch_low[i] = cycle;
      end
    end
    for (int j = 0; j < 11; j++) begin
      if (watch_taken[j] < 0 && taken[j] && (watch_r >= 0 || j >= 8)) watch_taken[j] = cycle;
    end
    if (watch_r >= 0 && cycle >= watch_r + 60) watch_fold();
  endtask

  function automatic string watched_output(int i);
    string names [5] = '{"axi_awready", "axi_wready", "axi_arready", "axi_bvalid", "axi_rvalid"};
    if (i < 8) return "rdK_req_ready";
    if (i < 16) return "rdK_rsp_valid";
    return names[i - 16];
  endfunction

  function automatic string watched_port(int j);
    string names [3] = '{"AW", "W", "AR"};
    if (j < 8) return "rdK request";
    return names[j - 8];
  endfunction

  task automatic watch_fold();
    string head;
    if (watch_n >= 0 && watch_r >= 0) begin
      head = $sformatf("%s, n at a cfg_clk_out %s edge: ", watch_name, watch_rising ? string'("rising") : string'("falling"));
      for (int i = watch_core ? 0 : 16; i < 21; i++) begin
        if (watch_busy[i] === 1'b1) begin
          if (watch_low[i] >= 0) note_latency({head, watched_output(i), " low from n+"}, int'(watch_low[i] - watch_n));
          else note_latency({head, watched_output(i), " not held low, resets"}, 0);
        end
        if (i < 16 && watch_back[i] >= 0) begin
          note_latency({head, watched_output(i), " high again at r+"}, int'(watch_back[i] - watch_r));
        end
      end
      for (int j = 0; j < 11; j++) begin
        if ((watch_waiting[j] || !watch_core) && watch_taken[j] >= watch_r && (watch_core || j >= 8)) begin
          note_latency({head, watched_port(j), " first transfer at r+"}, int'(watch_taken[j] - watch_r));
        end
      end
    end
    watch_name = "";
  endtask

  function automatic void note_latency(string key, int value);
    if (!latency_count.exists(key)) begin
      latency_keys.push_back(key);
      latency_count[key] = 0;
      latency_min[key] = value;
      latency_max[key] = value;
    end
    latency_count[key]++;
    if (value < latency_min[key]) latency_min[key] = value;
    if (value > latency_max[key]) latency_max[key] = value;
  endfunction

  task automatic report_latencies();
    if (watch_name != "") watch_fold();
    foreach (latency_keys[i]) begin
      string key;
      key = latency_keys[i];
      if (key[key.len() - 1] != "+") begin
        $display("shortreset: %s %0d", key, latency_count[key]);
      end else if (latency_min[key] == latency_max[key]) begin
        $display("shortreset: %s%0d (%0d)", key, latency_min[key], latency_count[key]);
      end else begin
        $display("shortreset: %s%0d to %0d (%0d)", key, latency_min[key], latency_max[key], latency_count[key]);
      end
    end
  endtask

  // CFG RESET UNDER A TILE ACCESS
  // From the first rising edge of cfg_clk_out that samples cfg_rst_n low, no response may show
  // until a new access is taken, and the readies stay low until the pin is sampled high.
  task automatic watch_stale_responses();
    longint n;
    if (!stale_watch) return;
    if (stale_first < 0) begin
      if (cfg_rst_n === 1'b0 && cfg_clk_out === 1'b0) stale_first = cycle;
      return;
    end
    n = cfg_reset_fall + 1;
    if (!stale_reported && (cfg_rst_n === 1'b0 || cycle <= cfg_reset_rise + 1) &&
        {axi_awready, axi_wready, axi_arready} !== 3'b000) begin
      stale_reported = 1;
      fail($sformatf("%s, cfg reset of two cfg_clk cycles: AXI ready %b%b%b at edge %s, before cfg_rst_n was sampled high",
                     stale_access, axi_awready, axi_wready, axi_arready, edge_name(cycle, n, "n")));
    end
    if (!stale_reported && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)) begin
      stale_reported = 1;
      fail($sformatf("%s, cfg reset of two cfg_clk cycles: bvalid %b rvalid %b at edge %s, after the reset edge %s",
                     stale_access, axi_bvalid, axi_rvalid, edge_name(cycle, n, "n"), edge_name(stale_first, n, "n")));
    end
    if (cfg_rst_n === 1'b1 && cfg_clk_out === 1'b0 && ((axi_awvalid && axi_awready) || (axi_arvalid && axi_arready))) begin
      stale_watch = 0;
    end
  endtask

  // The access is taken `lead` edges before n, the first edge that samples cfg_rst_n low, and the
  // pin is low for four edges. The master is reset with the port and keeps its response ready high
  // from then on. A held response waits with the ready low until the reset.
  task automatic cfg_reset_under_access(bit write, int lead, logic [7:0] tag, logic [31:0] word3, bit held = 0);
    logic [1:0]  response;
    logic [31:0] data;
    bit          aborted;
    int          accepts;
    longint      taken;
    logic [31:0] enable;

    watch_reset("cfg reset of 2 cfg_clk cycles", 0, 1);
    accepts = write ? write_accepts : ar_accepts;
    u_axi.response_ready_percent = held ? 0 : 100;
    fork
      if (write) u_axi.write(tile_address(3, ARM), {24'h0, tag}, 4'hf, response, aborted);
      else u_axi.read(tile_address(3, STATUS), data, response, aborted);
    join_none
    @(negedge core_clk);
    while ((write ? write_accepts : ar_accepts) == accepts) @(negedge core_clk);
    taken = write ? last_write_accept : last_ar_accept;
    while (cycle < taken + lead - 1) @(negedge core_clk);

    stale_access = write ? $sformatf("arm of tag 0x%02h to tile 3 taken at n-%0d", tag, lead) :
                           $sformatf("STATUS read of tile 3 taken at n-%0d", lead);
    if (held) stale_access = {stale_access, ", response held"};
    stale_first = -1;
    stale_reported = 0;
    stale_watch = 1;
    lower_cfg_reset();
    wait_cycles(4);
    release_cfg_reset();
    u_axi.response_ready_percent = 100;

    // a new access is answered as usual
    enable = {24'h0, 8'(irq_enable_shadow[7:0] + 8'h35)};
    axi_write(IRQ_ENABLE, enable, OKAY);
    axi_expect(IRQ_ENABLE, enable);
    axi_expect(desc_address(3, tag[6:0], 3), word3);
    if (stale_watch) fail($sformatf("%s: no access taken after the cfg reset", stale_access));
    stale_watch = 0;
    wait_cycles(10);
  endtask

  // CORE RESET UNDER AN ACCESS
  // The pin is low for `edges` edges from n. An IRQ_ENABLE write (kind 0), a GROUP_STATUS read
  // with the exchange closed (1) or a descriptor read of tile 3 (2) starts `offset` edges after
  // n - 1, and the master raises its valid at the next falling edge of cfg_clk_out.
  localparam int SHORT_LEAD = 12;
  localparam int SHORT_SLOT = 9;
  localparam int LAST_FORWARDED = 0;          // a read taken up to edge n may reach the tiles before the reset

  task automatic core_reset_under_access(int edges, int phase, int offset, int kind);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] after;
    logic [31:0] mask;
    logic [1:0]  response;
    bit          aborted;
    bit          good;
    bit          forwarded;
    longint      n;
    longint      taken;
    string       access;
    string       where;

    case (kind)
      0: value = {24'h0, 8'(irq_enable_shadow[7:0] + 8'h35)};
      1: begin
        close_exchange();
        wait_sync(40);
        value = 32'h0003_00ff;
      end
      default: begin
        value = next_random();
        axi_write(desc_address(3, SHORT_SLOT, 3), value, OKAY);
      end
    endcase
    wait_cycles(4);

    @(posedge cfg_clk_out);
    repeat (phase) @(posedge core_clk);
    watch_reset($sformatf("core reset of %0d cycles", edges), 1, 0);
    fork
      begin
        repeat (SHORT_LEAD) @(posedge core_clk);
        assert_core_reset();
        wait_cycles(edges);
        release_core_reset();
      end
      begin
        repeat (SHORT_LEAD + offset) @(posedge core_clk);
        @(negedge core_clk);
        if (kind == 0) u_axi.write(IRQ_ENABLE, value, 4'hf, response, aborted);
        else u_axi.read(kind == 1 ? GROUP_STATUS : desc_address(3, SHORT_SLOT, 3), data, response, aborted);
      end
    join

    n = core_reset_fall + 1;
    taken = (kind == 0) ? last_write_accept : last_ar_accept;
    if (debug) begin
      $display("shortreset: edges %0d phase %0d offset %0d kind %0d: n %0d r %0d taken %0d answered by %0d, %2b 0x%08h",
               edges, phase, offset, kind, n, core_reset_rise + 1, taken, cycle, response, data);
    end
    where = $sformatf("taken at edge %s of a core reset of %0d cycles (n at a cfg_clk_out %s edge)",
                      edge_name(taken, n, "n"), edges, last_reset_rising ? string'("rising") : string'("falling"));

    // JUDGE
    // A read taken up to n + LAST_FORWARDED may have reached the tiles before the reset, and then
    // ends with SLVERR or returns the value from before it. Any other access is answered as in any
    // other cycle.
    forwarded = taken <= n + LAST_FORWARDED;
    if (aborted) begin
      fail($sformatf("access of kind %0d %s aborted", kind, where));
    end else if (kind == 0) begin
      if (response !== OKAY) fail($sformatf("IRQ_ENABLE write %s: response %2b, expected OKAY", where, response));
      else irq_enable_shadow = value[8:0];
      axi_read(IRQ_ENABLE, data, OKAY);
      if (data !== value) begin
        fail($sformatf("IRQ_ENABLE write %s had no effect: read 0x%08h, expected 0x%08h", where, data, value));
      end
    end else begin
      access = (kind == 1) ? string'("GROUP_STATUS read") : $sformatf("DESC[%0d].WORD[3] read of tile 3", SHORT_SLOT);
      after = (kind == 1) ? 32'h0000_00ff : 32'h0;
      mask = (kind == 1) ? 32'h0003_ffff : 32'hffff_ffff;
      good = response === OKAY && (data & mask) === after;
      if (forwarded) good |= (response === OKAY && (data & mask) === value) || (response === SLVERR && data === 32'h0);
      if (!good) begin
        fail($sformatf("%s %s: response %2b data 0x%08h, expected OKAY and 0x%08h%s", access, where, response, data,
                       after, forwarded ? $sformatf(" or 0x%08h, or SLVERR", value) : string'("")));
      end
    end
    wait_cycles(10);
  endtask

  // Both phases of cfg_clk_out at n, and every offset of the access.
  task automatic core_resets_under_access(int edges);
    for (int phase = 0; phase < 2; phase++) begin
      read_stats_begin($sformatf("core reset of %0d cycles, n at a cfg_clk_out %s edge", edges,
                                 (SHORT_LEAD + 1 + phase) % 2 == 0 ? string'("rising") : string'("falling")));
      for (int offset = -SHORT_LEAD + 1; offset <= edges + 7; offset++) begin
        for (int kind = 0; kind < 3; kind++) core_reset_under_access(edges, phase, offset, kind);
      end
      read_stats_end();
    end
  endtask

  // The reads come first, while the model still knows every window of tile 3. The arms that the
  // reset cuts off land unseen by the model, and only a core reset clears them again.
  task automatic cfg_resets_under_access();
    logic [31:0] desc [4];
    make_linear(16'h100, 3, 8, desc);
    write_descriptor(3, 8'h20, desc);
    for (int i = 1; i < 10; i++) axi_write(desc_address(3, 8'h20 + i, 3), desc[3], OKAY);
    u_axi.ready_after_abort = 1;
    for (int lead = 3; lead <= 10; lead++) cfg_reset_under_access(0, lead, 8'h20, desc[3]);
    for (int lead = 40; lead <= 41; lead++) begin
      cfg_reset_under_access(0, lead, 8'h20, desc[3], 1);
      cfg_reset_under_access(1, lead, 8'(8'h28 + lead - 40), desc[3], 1);
    end
    for (int lead = 3; lead <= 10; lead++) cfg_reset_under_access(1, lead, 8'(8'h20 + lead - 3), desc[3]);
    u_axi.ready_after_abort = 0;
  endtask

  // Landed rows are read on every port in every cycle across each reset. Cfg resets come first,
  // under tile accesses whose responses must not outlive them, then core resets of two, three and
  // twelve cycles with one AXI access at every offset around each, and joint resets. The latencies
  // seen are printed at the end.
  task automatic test_shortreset();
    longint elements;
    longint span;
    irq_must_be_low = 1;

    // KNOWN ROWS
    run_exchange(0, 400, 0, 1, elements, span);
    pick_known_rows();
    read_valid_percent = 100;
    read_ready_percent = 100;
    short_reads = 1;
    fork
      keep_reading();
    join_none
    wait_cycles(20);

    // RESETS
    // The first core reset clears the windows that the cfg resets leave in tile 3.
    cfg_resets_under_access();
    core_resets_under_access(2);
    core_resets_under_access(3);
    core_resets_under_access(12);

    // JOINT RESETS
    read_stats_begin("joint reset of 12 edges");
    for (int shift = 0; shift < 2; shift++) begin
      watch_reset("joint reset of 12 edges", 1, 1);
      joint_reset(0, 12, 0, 0, 0, shift);
    end
    read_stats_end();

    short_reads = 0;
    wait_reads_done();
    report_latencies();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    banks.period_ns = period_ns;
    agu_bank_write_pkg::enabled = 1;
    debug = $test$plusargs("debug");
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0) random_state = 1;
    u_axi.random_state = random_state ^ 32'h6a09_e667;
    for (int k = 0; k < 8; k++) begin
      model[k] = new(4);
      for (int a = 0; a < WORDS; a++) begin
        expect_known[k][a] = 0;
        expect_exchange[k][a] = -1;
      end
    end
    foreach (slot_reserved[i]) slot_reserved[i] = 0;
    for (int i = 0; i < 2; i++) begin
      ingress_valid[i] = '0;
      ingress_tag[i] = '0;
      ingress_data[i] = '0;
    end
    $timeformat(-9, 1, " ns", 0);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(period_ns * 100000.0);
        fail("watchdog: run took more than 100000 cycles");
        finish_run();
      end
      begin
        #(period_ns * 0.25);
        power_on_reset();
        case (test_name)
          "workload": test_workload();
          "start4": test_start4();
          "reuse": test_reuse();
          "stalls": test_stalls();
          "cfgreset": test_cfgreset();
          "corereset": begin
            test_corereset();
            test_shortreset();
          end
          "sync": test_sync();
          "errors": test_errors();
          "config": test_config();
          "random": test_random();
          "tiles": test_tiles();
          "shortreset": test_shortreset();
          default: fail($sformatf("unknown test %s", test_name));
        endcase
        wait_cycles(20);
        finish_run();
      end
    join_none
  end

endmodule
