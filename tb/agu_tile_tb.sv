`timescale 1ns/1ps

module agu_tile_tb;

  import agu_model_pkg::*;

  localparam int CONTEXTS   = 4;

  // CLOCK
  real    period_ns  = 1.0;
  real    skew_ns    = 0.1;
  logic   core_clk   = 1'b0;
  logic   core_rst_n = 1'b0;
  longint cycle      = 0;
  longint max_cycles = 50000;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    skew_ns = period_ns / 10.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // DUT
  logic [7:0]   xin_valid     = '0;
  logic [63:0]  xin_tag       = '0;
  logic [511:0] xin_data      = '0;
  logic         cfg_req_valid = 1'b0;
  logic         cfg_req_write = 1'b0;
  logic [9:0]   cfg_req_addr  = '0;
  logic [31:0]  cfg_req_wdata = '0;
  logic         cfg_rsp_valid;
  logic [31:0]  cfg_rsp_rdata;
  logic         cfg_rsp_err;
  logic         stat_done;
  logic         stat_err;
  logic         scan_en       = 1'b0;
  logic [5:0]   scan_in       = '0;
  logic [5:0]   scan_out;
  logic         rd_req_valid  = 1'b0;
  logic         rd_req_ready;
  logic [9:0]   rd_req_addr   = '0;
  logic         rd_rsp_valid;
  logic         rd_rsp_ready  = 1'b1;
  logic [127:0] rd_rsp_data;

  agu_tile dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .xin_valid     (xin_valid),
    .xin_tag       (xin_tag),
    .xin_data      (xin_data),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .cfg_rsp_err   (cfg_rsp_err),
    .stat_done     (stat_done),
    .stat_err      (stat_err),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_addr   (rd_req_addr),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_ready  (rd_rsp_ready),
    .rd_rsp_data   (rd_rsp_data)
  );

  // INPUT DRIVE
  // The bench's methods set the next input values after a rising edge and this
  // block applies them at the falling edge. Verilator did not re-evaluate the
  // tile's input logic when a method changed an input between edges.
  logic         next_core_rst_n    = 1'b0;
  logic [7:0]   next_xin_valid     = '0;
  logic [63:0]  next_xin_tag       = '0;
  logic [511:0] next_xin_data      = '0;
  logic         next_cfg_req_valid = 1'b0;
  logic         next_cfg_req_write = 1'b0;
  logic [9:0]   next_cfg_req_addr  = '0;
  logic [31:0]  next_cfg_req_wdata = '0;
  logic         next_rd_req_valid  = 1'b0;
  logic [9:0]   next_rd_req_addr   = '0;
  logic         next_rd_rsp_ready  = 1'b1;

  always @(negedge core_clk) begin
    core_rst_n    <= next_core_rst_n;
    xin_valid     <= next_xin_valid;
    xin_tag       <= next_xin_tag;
    xin_data      <= next_xin_data;
    cfg_req_valid <= next_cfg_req_valid;
    cfg_req_write <= next_cfg_req_write;
    cfg_req_addr  <= next_cfg_req_addr;
    cfg_req_wdata <= next_cfg_req_wdata;
    rd_req_valid  <= next_rd_req_valid;
    rd_req_addr   <= next_rd_req_addr;
    rd_rsp_ready  <= next_rd_rsp_ready;
  end

  // RESULTS
  agu_tile_model model = new(CONTEXTS);
  agu_bank_scoreboard_pkg::bank_scoreboard banks = new();
  bit            reset_seen = 0;
  int            errors = 0;
  int            max_errors = 20;
  string         test_name = "basic";
  bit            finished = 0;
  bit            finishing = 0;

  // Later messages of the same time step are dropped, so the verdict stays last.
  function automatic void finish_bench();
    if (finished || finishing) return;
    finishing = 1;
    check_bank_writes();
    foreach (banks.due[i]) begin
      if (!banks.landed.exists(banks.due[i].serial) && banks.edges_of(banks.due[i], $realtime) > 6)
        fail($sformatf("%s never reached its bank", banks.due[i].what));
    end
    $display("bank writes: %0d lanes written at the address stage", banks.checked);
    if (model.unsure != 0) begin
      $display("ERROR the model lost track %0d times, first at %s", model.unsure, model.unsure_why);
      errors++;
    end
    $display("%0d errors in %0d cycles", errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    finished = 1;
    $finish;
  endfunction

  function automatic void fail(string msg);
    if (finished) return;
    $display("ERROR cycle %0d [%s]: %s", cycle, test_name, msg);
    errors++;
    if (errors >= max_errors) finish_bench();
  endfunction

  function automatic void expect_that(bit ok, string msg);
    if (!ok) fail(msg);
  endfunction

  // BANK WRITES
  // Every kept lane is matched to its bank write by data, at the word address
  // that the model walked to. Writes before the first reset and during a reset
  // are not judged.
  localparam int LANE_LOST_EDGES = 64;

  // ONE-CYCLE WALK
  // A context that takes beats in two consecutive cycles walks the second
  // cycle's beats from the state that the first left. Pairs are counted by
  // beats in each cycle and by the dimensions that wrap in the first, the
  // second or both. Dimension 2 wraps only at a window's last beat, after which
  // the context takes no step, so its pair is a late beat in the next cycle
  // and it cannot wrap in both.
  typedef struct {
    logic [7:0] tag;
    longint     start;             // walk index of the cycle's first beat
    int         beats;
    bit         direct;            // every beat bound at context match
  } walk_cycle_t;

  walk_cycle_t   walk_last[int];   // by window, the previous cycle's
  int            walk_pairs[4][4];
  int            walk_wraps[3][3]; // by dimension, then first, second or both
  int            walk_late_pairs = 0;

  function automatic bit walk_wraps_dimension(int id, int dimension, longint start, int beats);
    desc_t  d;
    longint span;
    int     k;
    d = model.all[id].desc;
    k = d.code - 3;
    span = 1;
    for (int i = 0; i <= dimension; i++) span *= d.count[i];
    return ((start + beats) >> k) / span > (start >> k) / span;
  endfunction

  function automatic void walk_pair(int id, walk_cycle_t first, walk_cycle_t second);
    walk_pairs[first.beats - 1][second.beats - 1]++;
    for (int dimension = 0; dimension < 3; dimension++) begin
      bit wrap_first;
      bit wrap_second;
      wrap_first = walk_wraps_dimension(id, dimension, first.start, first.beats);
      wrap_second = walk_wraps_dimension(id, dimension, second.start, second.beats);
      if (wrap_first && wrap_second) walk_wraps[dimension][2]++;
      else if (wrap_first) walk_wraps[dimension][0]++;
      else if (wrap_second) walk_wraps[dimension][1]++;
    end
  endfunction

  // The model's lanes of this cycle: expected bank writes and walk pairs.
  function automatic void track_lanes();
    walk_cycle_t now[int];
    logic [7:0]  late_tags[$];
    while (model.landings.size() != 0) begin
      lane_landing_t land;
      bit            second;
      string         what;
      land = model.landings.pop_front();
      if (land.walk < 0) begin
        late_tags.push_back(land.tag);
        continue;
      end
      if (!now.exists(land.id)) now[land.id] = '{land.tag, land.walk, 0, 1};
      now[land.id].beats++;
      if (!land.present) now[land.id].direct = 0;
      second = land.present && walk_last.exists(land.id) && walk_last[land.id].direct;
      what = $sformatf("tag %02h beat %0d%s", land.tag, land.walk,
                       second ? ", second of two consecutive cycles of its context," : "");
      if (land.kind != LAND_NEVER) banks.expect_element(-1, land.addr, land.data, land.kind == LAND_MUST, $realtime, what);
    end
    foreach (now[id]) begin
      if (now[id].direct && walk_last.exists(id) && walk_last[id].direct) walk_pair(id, walk_last[id], now[id]);
    end
    foreach (walk_last[id]) begin
      bit late;
      late = 0;
      foreach (late_tags[i]) if (late_tags[i] == walk_last[id].tag) late = 1;
      if (!late || !walk_last[id].direct) continue;
      if (walk_last[id].start + walk_last[id].beats != model.all[id].total) continue;
      walk_wraps[2][0]++;
      walk_late_pairs++;
    end
    walk_last = now;
  endfunction

  function automatic void check_bank_writes();
    agu_bank_scoreboard_pkg::element_t lost;
    while (agu_bank_write_pkg::writes.size() != 0) begin
      agu_bank_write_pkg::bank_write_t w;
      agu_bank_scoreboard_pkg::element_t e;
      bit found;
      int edges;
      w = agu_bank_write_pkg::writes.pop_front();
      if (w.bank < 0) begin
        fail($sformatf("bank probe at %s names no bank", w.path));
        continue;
      end
      if (!reset_seen || core_rst_n !== 1'b1) continue;
      if (!w.known) begin
        fail($sformatf("bank %0d write with unknown pins", w.bank));
        continue;
      end
      if (banks.take(w, e, found, edges)) continue;
      if (found) fail($sformatf("%s written at word %0d, expected word %0d", e.what, w.row * 8 + w.bank, e.address));
      else fail($sformatf("bank %0d row %0d write of %016h matches no lane", w.bank, w.row, w.data));
    end
    while (banks.overdue($realtime, LANE_LOST_EDGES, lost)) fail($sformatf("%s never reached its bank", lost.what));
  endfunction

  // Fails unless every case of the one-cycle walk occurred in this run.
  function automatic void check_walk_cases();
    string missing;
    int    pairs;
    missing = "";
    pairs = 0;
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        pairs += walk_pairs[first][second];
        if (walk_pairs[first][second] == 0) missing = {missing, $sformatf(" %0d then %0d beats", first + 1, second + 1)};
      end
    end
    for (int dimension = 0; dimension < 3; dimension++) begin
      if (walk_wraps[dimension][0] == 0) missing = {missing, $sformatf(" dimension %0d wraps first", dimension)};
      if (walk_wraps[dimension][1] == 0) missing = {missing, $sformatf(" dimension %0d wraps second", dimension)};
      if (dimension < 2 && walk_wraps[dimension][2] == 0)
        missing = {missing, $sformatf(" dimension %0d wraps in both", dimension)};
    end
    $display("walk: %0d consecutive-cycle pairs, %0d with a late beat after the last", pairs, walk_late_pairs);
    if (missing != "") fail($sformatf("walk cases not exercised:%s", missing));
  endfunction

  // MONITOR
  typedef struct {
    logic [9:0] row;
    longint     t;
  } read_req_t;

  typedef struct {
    logic [9:0]   row;
    logic [127:0] data;
    longint       t_req;
    longint       t_rsp;
  } read_rsp_t;

  typedef struct {
    longint     at;
    logic [7:0] tag;
  } arm_check_t;

  bit           cfg_pend = 0;
  bit           cfg_pend_write;
  logic [9:0]   cfg_pend_addr;
  logic [31:0]  cfg_pend_wdata;
  longint       cfg_pend_req;
  read_req_t    rd_pending[$];
  read_rsp_t    rd_done[$];
  arm_check_t   arm_checks[$];
  bit           rsp_stalled = 0;
  logic [127:0] rsp_held;
  bit           verbose   = 0;
  bit           unknown_seen[int];
  logic         last_done;
  bit           done_wrong = 0;
  bit           err_wrong  = 0;
  logic         last_err;
  longint       beats_kept = 0;

  always @(posedge core_clk) begin
    string why;
    cycle++;
    if (cycle > max_cycles) begin
      fail("watchdog");
      finish_bench();
    end
    if (core_rst_n !== 1'b1) begin
      banks.excuse(-1);
      reset_seen = 1;
      model.reset();
      model.ingress('0, xin_tag, xin_data);
      track_lanes();
      check_bank_writes();
      rd_pending.delete();
      arm_checks.delete();
      rsp_stalled = 0;
    end else begin
      model.ingress(xin_valid, xin_tag, xin_data);
      track_lanes();
      check_bank_writes();
      if (verbose && xin_valid != 0) begin
        for (int s = 0; s < 8; s++)
          if (xin_valid[s]) $display("%0d beat stream %0d tag %02h data %016h", cycle, s, xin_tag[8*s +: 8], xin_data[64*s +: 64]);
      end

      // configuration port
      if ($isunknown({cfg_rsp_valid, rd_req_ready, rd_rsp_valid, stat_done, stat_err})) fail("unknown value on a control output");
      if (cfg_rsp_valid === 1'b1) begin
        if ($isunknown({cfg_rsp_err, cfg_rsp_rdata}) && !unknown_seen.exists(cfg_pend_addr)) begin
          unknown_seen[cfg_pend_addr] = 1;
          fail($sformatf("unknown bits in the response to 0x%03h: %08h", cfg_pend_addr * 4, cfg_rsp_rdata));
        end
        if (!cfg_pend) begin
          fail("configuration response without a request");
        end else begin
          if (verbose)
            $display("%0d cfg %s 0x%03h %08h -> err %0b rdata %08h (request %0d)", cycle, cfg_pend_write ? "write" : "read",
                     cfg_pend_addr * 4, cfg_pend_wdata, cfg_rsp_err, cfg_rsp_rdata, cfg_pend_req);
          if (!model.cfg_access(cfg_pend_write, cfg_pend_addr, cfg_pend_wdata, cfg_rsp_err, cfg_rsp_rdata, cfg_pend_req, why)) fail(why);
          if (cfg_pend_write && cfg_pend_addr == REG_ARM && !cfg_rsp_err) arm_checks.push_back('{at: cycle + 2, tag: cfg_pend_wdata[7:0]});
          cfg_pend = 0;
        end
      end
      if (cfg_req_valid === 1'b1) begin
        if (cfg_pend) fail("two configuration requests outstanding");
        cfg_pend       = 1;
        cfg_pend_write = cfg_req_write;
        cfg_pend_addr  = cfg_req_addr;
        cfg_pend_wdata = cfg_req_wdata;
        cfg_pend_req   = cycle;
      end

      // status outputs
      if (verbose && (stat_done !== last_done || stat_err !== last_err)) $display("%0d stat_done %b stat_err %b", cycle, stat_done, stat_err);
      last_done = stat_done;
      last_err  = stat_err;
      // a mismatch is reported when it starts
      if (model.settled() && model.unsure == 0) begin
        if (stat_done !== model.done() && !done_wrong) fail($sformatf("stat_done %b, expected %b", stat_done, model.done()));
        done_wrong = stat_done !== model.done();
        if (model.error_may() == 0 && stat_err !== (model.error_must() != 0) && !err_wrong)
          fail($sformatf("stat_err %b with ERROR %02h", stat_err, model.error_must()));
        err_wrong = model.error_may() == 0 && stat_err !== (model.error_must() != 0);
      end else begin
        done_wrong = 0;
        err_wrong  = 0;
      end
      if (stat_done === 1'b1 && model.beat_in_flight()) fail("stat_done high while a kept beat has not landed");
      while (arm_checks.size() != 0 && arm_checks[0].at <= cycle) begin
        if (stat_done === 1'b1 && model.window_map()[arm_checks[0].tag])
          fail($sformatf("stat_done still high two cycles after the arm of tag %02h", arm_checks[0].tag));
        void'(arm_checks.pop_front());
      end

      // read port
      if (verbose && (rd_req_valid || rd_rsp_valid === 1'b1))
        $display("%0d port req %b/%b row %0d rsp %b/%b %032h", cycle, rd_req_valid, rd_req_ready, rd_req_addr, rd_rsp_valid,
                 rd_rsp_ready, rd_rsp_data);
      if (rd_rsp_valid === 1'b1 && rd_rsp_ready) begin
        if (rd_pending.size() == 0) begin
          fail("read response without a request");
        end else begin
          read_req_t r;
          r = rd_pending.pop_front();
          rd_done.push_back('{row: r.row, data: rd_rsp_data, t_req: r.t, t_rsp: cycle});
          if (verbose) $display("%0d read row %0d -> %032h (request %0d)", cycle, r.row, rd_rsp_data, r.t);
        end
      end
      if (rsp_stalled && rd_rsp_valid !== 1'b1) fail("read response withdrawn while rd_rsp_ready was low");
      else if (rsp_stalled && rd_rsp_data !== rsp_held)
        fail($sformatf("read response data changed while stalled: %032h, then %032h", rsp_held, rd_rsp_data));
      rsp_stalled = rd_rsp_valid === 1'b1 && !rd_rsp_ready;
      rsp_held    = rd_rsp_data;
      if (rd_req_valid && rd_req_ready === 1'b1) rd_pending.push_back('{row: rd_req_addr, t: cycle});
    end
  end

  // PLANS
  class plan;
    logic [7:0]  tag;
    logic [31:0] words[4];
    desc_t       desc;
    bit          good;
    longint      total;
    longint      sent;
    longint      start_at;
    longint      first;
    longint      last;
    longint      rsp;
    longint      after;           // last beat of the window whose context it took
    int          ctx;
    int          salt;
    bit          armed;
    bit          done;
    bit          dropped;

    function logic [63:0] beat(longint n);
      return {16'(salt), tag, 40'(n)};
    endfunction
  endclass

  // BENCH
  // Drivers and tests are methods of one object, so each is compiled once.
  class tile_bench;

    // RANDOM NUMBERS
    // A generator of our own keeps the stimulus equal in both simulators.
    longint unsigned rng = 64'h9e37_79b9_7f4a_7c15;

    function automatic longint unsigned rnd64();
      rng ^= rng << 13;
      rng ^= rng >> 7;
      rng ^= rng << 17;
      return rng;
    endfunction

    typedef longint unsigned u64_t;

    function automatic int urange(int lo, int hi);
      return lo + int'(rnd64() % u64_t'(hi - lo + 1));
    endfunction

    function automatic bit chance(int pct);
      return urange(0, 99) < pct;
    endfunction

    // DRIVERS
    // Drivers run a little after a rising edge, and the tile samples at the next.
    task automatic tick(int n = 1);
      repeat (n) begin
        @(posedge core_clk);
        #(skew_ns);
      end
    endtask

    task automatic wait_cycle(longint t);
      while (cycle < t) tick();
    endtask

    int  salt_next = 1;
    plan pool[$];
    int  expect_more = 0;

    function automatic plan mkplan(logic [7:0] tag, int base, int code, int c0, int s0, int c1 = 1, int s1 = 0,
                                   int c2 = 1, int s2 = 0);
      plan p;
      p          = new();
      p.tag      = tag;
      p.words[0] = desc_word(base, code, 0, 0, 0);
      p.words[1] = desc_word(0, code, c0, s0, 1);
      p.words[2] = desc_word(0, code, c1, s1, 2);
      p.words[3] = desc_word(0, code, c2, s2, 3);
      p.desc     = desc_decode(p.words[0], p.words[1], p.words[2], p.words[3]);
      p.good     = desc_good(p.desc);
      p.total    = desc_beats(p.desc);
      p.sent     = 0;
      p.start_at = -1;
      p.first    = -1;
      p.last     = -1;
      p.after    = -1;
      p.ctx      = -1;
      p.salt     = salt_next++;
      return p;
    endfunction

    // Reserved bits are stored and have no effect.
    function automatic void add_reserved(plan p);
      p.words[0][31:11] = 21'(rnd64());
      p.words[2][31:28] = 4'(rnd64());
      p.words[3][31:28] = 4'(rnd64());
    endfunction

    function automatic plan rand_plan(logic [7:0] tag, int max_beats);
      int code;
      int c[3];
      int s[3];
      int beats;
      code = urange(0, 9) < 5 ? 3 : urange(3, 6);
      beats = 1 << (code - 3);
      for (int i = 0; i < 3; i++) begin
        int room;
        room = max_beats / beats;
        if (room < 1) room = 1;
        c[i] = (i == 0) ? urange(1, room > 64 ? 64 : room) : (chance(50) ? 1 : urange(1, room > 8 ? 8 : room));
        beats *= c[i];
        case (urange(0, 5))
          0: s[i] = 1;
          1: s[i] = -1;
          2: s[i] = urange(-40, 40);
          3: s[i] = urange(-32768, 32767);
          4: s[i] = chance(50) ? -32768 : 32767;
          default: s[i] = urange(2, 300);
        endcase
      end
      return mkplan(tag, urange(0, WORDS - 1), code, c[0], s[0], c[1], s[1], c[2], s[2]);
    endfunction

    // CONTEXT BOOKING
    // The bench's own reading of the compiler rules: which plan may send when.
    bit     ctx_busy[CONTEXTS];
    longint ctx_free_at[CONTEXTS];
    plan    waiting_plans[$];
    int     reuse_gap = REUSE_GAP;
    int     pause_left = 0;

    function automatic void book_clear();
      for (int c = 0; c < CONTEXTS; c++) begin
        ctx_busy[c]    = 0;
        ctx_free_at[c] = 0;
      end
      waiting_plans.delete();
    endfunction

    function automatic void book_start(plan p, int c, longint free_at);
      longint t;
      p.ctx       = c;
      ctx_busy[c] = 1;
      t           = p.rsp + ARM_GAP;
      if (free_at > t) t = free_at;
      p.start_at  = t;
      if (!p.good) book_done(p, t);
    endfunction

    function automatic void book_arm(plan p, longint rsp);
      int c;
      p.rsp   = rsp;
      p.armed = 1;
      c       = -1;
      for (int i = 0; i < CONTEXTS; i++) if (!ctx_busy[i] && (c < 0 || ctx_free_at[i] < ctx_free_at[c])) c = i;
      if (c >= 0) book_start(p, c, ctx_free_at[c]);
      else waiting_plans.push_back(p);
    endfunction

    function automatic void book_done(plan p, longint last);
      int c;
      p.done = 1;
      p.last = last;
      c      = p.ctx;
      if (c < 0) begin
        foreach (waiting_plans[i]) if (waiting_plans[i] == p) begin
          waiting_plans.delete(i);
          break;
        end
        return;
      end
      p.ctx = -1;
      if (waiting_plans.size() != 0) begin
        plan q;
        q       = waiting_plans.pop_front();
        q.after = last;
        book_start(q, c, last + reuse_gap);
      end else begin
        ctx_busy[c]    = 0;
        ctx_free_at[c] = last + reuse_gap;
      end
    endfunction

    // A plan closed by the tile.
    function automatic void book_drop(plan p, longint t);
      p.dropped = 1;
      book_done(p, t);
    endfunction

    // INGRESS
    logic [7:0] foreign_tags[$] = '{8'h70, 8'h71, 8'h72, 8'h7c, 8'h7f, 8'hf0, 8'hf3, 8'hf9, 8'hfe, 8'hff};

    function automatic bit is_foreign(logic [7:0] tag);
      foreach (foreign_tags[i]) if (foreign_tags[i] == tag) return 1;
      return 0;
    endfunction

    function automatic logic [7:0] idle_tag();
      if (pool.size() != 0 && chance(50)) return pool[urange(0, pool.size() - 1)].tag;
      return 8'(rnd64());
    endfunction

    task automatic drive(logic [7:0] valid, logic [63:0] tags, logic [511:0] data);
      next_xin_valid = valid;
      next_xin_tag   = tags;
      next_xin_data  = data;
      tick();
      next_xin_valid = '0;
      for (int s = 0; s < 8; s++) begin
        next_xin_tag[8*s +: 8]   = idle_tag();
        next_xin_data[64*s +: 64] = rnd64();
      end
    endtask

    task automatic idle(int n = 1);
      repeat (n) drive('0, next_xin_tag, next_xin_data);
    endtask

    function automatic void note_beats(plan p, int n, longint t);
      if (p.sent == 0 && n != 0) p.first = t;
      p.sent += n;
      beats_kept += n;
      if (p.sent >= p.total && !p.done) book_done(p, t);
    endfunction

    // One cycle with the given plan on each stream (null: a foreign beat or nothing).
    task automatic send_streams(plan by_stream[8], int foreign_pct = 30);
      logic [7:0]   valid;
      logic [63:0]  tags;
      logic [511:0] data;
      plan          keys[$];
      int           counts[$];
      longint       t;
      t = cycle + 1;
      for (int s = 0; s < 8; s++) begin
        tags[8*s +: 8]   = idle_tag();
        data[64*s +: 64] = rnd64();
        valid[s]         = 0;
        if (by_stream[s] != null) begin
          plan p;
          int  k;
          p = by_stream[s];
          k = -1;
          foreach (keys[i]) if (keys[i] == p) k = i;
          if (k < 0) begin
            keys.push_back(p);
            counts.push_back(0);
            k = keys.size() - 1;
          end
          valid[s]         = 1;
          tags[8*s +: 8]   = p.tag;
          data[64*s +: 64] = p.beat(p.sent + counts[k]);
          counts[k]++;
        end else if (chance(foreign_pct)) begin
          valid[s]       = 1;
          tags[8*s +: 8] = foreign_tags[urange(0, foreign_tags.size() - 1)];
        end
      end
      foreach (keys[i]) note_beats(keys[i], counts[i], t);
      drive(valid, tags, data);
    endtask

    function automatic void no_streams(output plan by_stream[8]);
      for (int s = 0; s < 8; s++) by_stream[s] = null;
    endfunction

    // One cycle from the pool: up to max_lanes beats in distinct banks.
    task automatic drive_pool(int min_lanes, int max_lanes, int foreign_pct, bit greedy);
      plan          cands[$];
      int           take[$];
      bit           blocked[$];
      int           order[$];
      int           left[$];
      int           used[$];
      logic [7:0]   banks;
      logic [7:0]   valid;
      logic [63:0]  tags;
      logic [511:0] data;
      logic [7:0]   smask;
      int           want;
      int           n;
      int           lane;
      bit           progress;
      longint       t;

      t = cycle + 1;
      foreach (pool[i]) begin
        plan p;
        p = pool[i];
        if (!p.armed || p.done || p.dropped || p.start_at < 0 || p.start_at > t || !p.good) continue;
        if (p.sent == 0) cands.push_front(p);
        else cands.insert(urange(0, cands.size()), p);
      end
      want  = urange(min_lanes, max_lanes);
      banks = '0;
      n     = 0;
      foreach (cands[i]) begin
        take.push_back(0);
        blocked.push_back(0);
      end
      do begin
        progress = 0;
        foreach (cands[i]) begin
          int a;
          if (n == want) break;
          while (!blocked[i] && n < want && cands[i].sent + take[i] < cands[i].total) begin
            a = desc_addr(cands[i].desc, cands[i].sent + take[i]);
            if (banks[a % 8]) begin
              blocked[i] = 1;
            end else begin
              banks[a % 8] = 1;
              take[i]++;
              n++;
              progress = 1;
            end
            if (!greedy) break;
          end
        end
      end while (progress && n < want);

      // lanes in stream order, each plan's beats in walk order
      foreach (take[i]) left.push_back(take[i]);
      repeat (n) begin
        int i;
        do i = urange(0, cands.size() - 1); while (left[i] == 0);
        order.push_back(i);
        left[i]--;
      end
      smask = '0;
      while ($countones(smask) < n) smask[urange(0, 7)] = 1'b1;
      foreach (cands[i]) used.push_back(0);
      lane = 0;
      for (int s = 0; s < 8; s++) begin
        tags[8*s +: 8]   = idle_tag();
        data[64*s +: 64] = rnd64();
        valid[s]         = 0;
        if (smask[s]) begin
          int i;
          i                = order[lane++];
          valid[s]         = 1;
          tags[8*s +: 8]   = cands[i].tag;
          data[64*s +: 64] = cands[i].beat(cands[i].sent + used[i]);
          used[i]++;
        end else if (chance(foreign_pct)) begin
          valid[s]       = 1;
          tags[8*s +: 8] = foreign_tags[urange(0, foreign_tags.size() - 1)];
        end
      end
      foreach (cands[i]) begin
        if (take[i] == 0) continue;
        note_beats(cands[i], take[i], t);

        // A window started inside the reuse gap may stage its first beat; idle
        // cycles let that row replay before its next beats.
        if (cands[i].first == t && cands[i].after >= 0 && reuse_gap < REUSE_GAP) pause_left = 8;
      end
      drive(valid, tags, data);
    endtask

    function automatic bit pool_busy();
      if (expect_more > 0) return 1;
      foreach (pool[i]) if (!pool[i].done && !pool[i].dropped) return 1;
      return 0;
    endfunction

    task automatic pump(int min_lanes = 1, int max_lanes = 4, int foreign_pct = 30, int idle_pct = 0, bit greedy = 0);
      while (pool_busy()) begin
        if (pause_left > 0) begin
          pause_left--;
          idle();
        end else if (chance(idle_pct)) idle();
        else drive_pool(min_lanes, max_lanes, foreign_pct, greedy);
      end
    endtask

    // CONFIGURATION
    semaphore cfg_lock = new(1);

    task automatic cfg(bit write, logic [9:0] addr, logic [31:0] wdata, output bit err, output logic [31:0] rdata,
                       output longint rsp);
      int waited;
      cfg_lock.get();
      next_cfg_req_valid = 1'b1;
      next_cfg_req_write = write;
      next_cfg_req_addr  = addr;
      next_cfg_req_wdata = wdata;
      tick();
      next_cfg_req_valid = 1'b0;
      next_cfg_req_write = 1'(rnd64());
      next_cfg_req_addr  = 10'(rnd64());
      next_cfg_req_wdata = 32'(rnd64());
      waited        = 0;
      while (cfg_rsp_valid !== 1'b1) begin
        tick();
        if (++waited > 500) begin
          fail($sformatf("no response to the configuration access at 0x%03h", addr * 4));
          finish_bench();
        end
      end
      err   = cfg_rsp_err;
      rdata = cfg_rsp_rdata;
      tick();
      rsp   = cycle;
      cfg_lock.put();
    endtask

    task automatic cfg_rd(logic [9:0] addr, output logic [31:0] rdata);
      bit     err;
      longint rsp;
      cfg(0, addr, 0, err, rdata, rsp);
    endtask

    task automatic cfg_wr(logic [9:0] addr, logic [31:0] wdata, output bit err);
      logic [31:0] rdata;
      longint      rsp;
      cfg(1, addr, wdata, err, rdata, rsp);
    endtask

    task automatic write_desc(int slot, logic [31:0] words[4]);
      bit err;
      for (int w = 0; w < 4; w++) begin
        cfg_wr(10'(4 * slot + w), words[w], err);
        expect_that(!err, $sformatf("descriptor write to slot %0d refused", slot));
      end
    endtask

    task automatic arm_plan(plan p, output bit err);
      logic [31:0] rdata;
      longint      rsp;
      cfg(1, REG_ARM, {24'h0, p.tag}, err, rdata, rsp);
      if (!err) book_arm(p, rsp);
    endtask

    task automatic setup(plan p, bit expect_refused = 0);
      bit err;
      write_desc(p.tag[6:0], p.words);
      arm_plan(p, err);
      expect_that(err == expect_refused, $sformatf("arm of tag %02h: err %0b", p.tag, err));
      if (!err) pool.push_back(p);
    endtask

    task automatic read_error(output logic [31:0] value);
      cfg_rd(REG_ERROR, value);
    endtask

    task automatic expect_error(logic [7:0] flags, logic [7:0] tag = 0, bit tag_valid = 0);
      logic [31:0] value;
      settle();
      cfg_rd(REG_ERROR, value);
      expect_that(value == 32'(flags), $sformatf("ERROR %02h, expected %02h", value, flags));
      if (tag_valid) begin
        cfg_rd(REG_ERROR_TAG, value);
        expect_that(value == {23'b0, 1'b1, tag}, $sformatf("ERROR_TAG %03h, expected %03h", value, {1'b1, tag}));
      end
      expect_that(stat_err === (flags != 0), $sformatf("stat_err %b with ERROR %02h", stat_err, flags));
    endtask

    task automatic clear_errors();
      logic [31:0] value;
      bit          err;
      settle();
      cfg_rd(REG_ERROR, value);
      cfg_wr(REG_ERROR, 32'hff, err);
      cfg_rd(REG_ERROR, value);
      expect_that(value == 0, $sformatf("ERROR %02h after clearing", value));
      cfg_rd(REG_ERROR_TAG, value);
      expect_that(value[31:8] == 0, $sformatf("ERROR_TAG %03h after clearing", value));
    endtask

    // READ PORT
    int rsp_stall_pct = 0;

    task automatic stall_loop();
      forever begin
        tick();
        next_rd_rsp_ready = !chance(rsp_stall_pct);
      end
    endtask

    // With give_up, a request not taken within that many cycles is withdrawn.
    task automatic read_rows(logic [9:0] rows[$], int gap_pct = 0, int give_up = 0);
      foreach (rows[i]) begin
        bit ready;
        int waited;
        while (chance(gap_pct)) begin
          next_rd_req_valid = 1'b0;
          next_rd_req_addr  = 10'(rnd64());
          tick();
        end
        next_rd_req_valid = 1'b1;
        next_rd_req_addr  = rows[i];
        waited       = 0;
        do begin
          ready = rd_req_ready === 1'b1;
          tick();
          waited++;
        end while (!ready && !(give_up > 0 && waited >= give_up));
        if (!ready) break;
      end
      next_rd_req_valid = 1'b0;
      next_rd_req_addr  = 10'(rnd64());
    endtask

    task automatic wait_reads();
      int waited;
      waited = 0;
      while (rd_pending.size() != 0) begin
        tick();
        if (++waited > 5000) begin
          fail($sformatf("%0d read responses missing", rd_pending.size()));
          rd_pending.delete();
        end
      end
    endtask

    function automatic void check_reads();
      string why;
      foreach (rd_done[i]) begin
        if (!model.read_ok(rd_done[i].row, rd_done[i].data, rd_done[i].t_req, rd_done[i].t_rsp, why))
          fail($sformatf("read of row %0d requested at %0d, answered at %0d: %s", rd_done[i].row, rd_done[i].t_req,
                         rd_done[i].t_rsp, why));
      end
      rd_done.delete();
    endfunction

    // CHECK POINTS
    task automatic settle();
      int waited;
      waited = 0;
      while (!model.settled()) begin
        idle();
        if (++waited > 3000) begin
          fail("the model did not settle");
          break;
        end
      end
      idle(2);
    endtask

    task automatic check_regs();
      logic [31:0] value;
      settle();
      cfg_rd(REG_ERROR, value);
      cfg_rd(REG_ERROR_TAG, value);
      cfg_rd(REG_STATUS, value);
      cfg_rd(REG_ARM, value);
      for (int j = 0; j < 8; j++) cfg_rd(10'(REG_MAP + j), value);
    endtask

    task automatic check_memory(int stall_pct = 20);
      logic [9:0] rows[$];
      int         saved;
      settle();
      saved         = rsp_stall_pct;
      rsp_stall_pct = stall_pct;
      for (int r = 0; r < 1024; r++) rows.push_back(10'(r));
      read_rows(rows, 5);
      wait_reads();
      rsp_stall_pct = saved;
      check_reads();
      model.trim_history();
    endtask

    // Rows that hold a plan's words.
    task automatic check_plan(plan p);
      bit         seen[1024];
      logic [9:0] rows[$];
      settle();
      for (longint n = 0; n < p.total && n < 4096; n++) seen[desc_addr(p.desc, n) / 2] = 1;
      for (int r = 0; r < 1024; r++) if (seen[r]) rows.push_back(10'(r));
      read_rows(rows);
      wait_reads();
      check_reads();
    endtask

    function automatic void expect_checked(plan p);
      for (longint n = 0; n < p.total && n < 4096; n++)
        expect_that(model.mem_check(desc_addr(p.desc, n)),
                    $sformatf("word %0d of tag %02h is not checkable", desc_addr(p.desc, n), p.tag));
    endfunction

    bit polling = 0;

    // Legal traffic never stages a beat and never sets a flag.
    task automatic poll(bit stage_free);
      logic [31:0] value;
      while (polling) begin
        cfg_rd(REG_STATUS, value);
        if (stage_free) expect_that(value[22:16] == 0, $sformatf("%0d staged rows under legal traffic", value[22:16]));
        tick(urange(1, 8));
        cfg_rd(REG_ERROR, value);
        expect_that(value == 0, $sformatf("ERROR %02h under legal traffic", value));
        tick(urange(1, 8));
      end
    endtask

    task automatic start_after(plan p);
      wait_cycle(p.start_at - 1);
    endtask

    // The rest of a plan, up to four beats a cycle on the lowest streams.
    task automatic finish(plan p);
      plan row[8];
      while (!p.done) begin
        no_streams(row);
        for (int s = 0; s < 4 && p.sent + s < p.total; s++) row[s] = p;
        send_streams(row);
      end
    endtask

    task automatic single(plan p);
      plan row[8];
      no_streams(row);
      row[urange(0, 7)] = p;
      send_streams(row);
    endtask

    task automatic expect_staged(int rows, string when);
      logic [31:0] value;
      settle();
      cfg_rd(REG_STATUS, value);
      expect_that(value[22:16] == rows, $sformatf("%0d staged rows %s, expected %0d", value[22:16], when, rows));
    endtask

    task automatic reset_tile(int cycles);
      next_core_rst_n = 1'b0;
      tick(cycles);
      next_core_rst_n = 1'b1;
      book_clear();
      pool.delete();
    endtask

    // TESTS
    task automatic test_basic();
      plan         ps[$];
      logic [31:0] value;

      // one window at a time, four beats a cycle where the banks allow
      ps.push_back(mkplan(8'h01, 5, 3, 1, 0));
      ps.push_back(mkplan(8'h82, 0, 3, 2, -1));
      ps.push_back(mkplan(8'h03, 100, 3, 3, 3, 2, -100, 2, 700));
      ps.push_back(mkplan(8'h04, 2040, 4, 3, -2));
      ps.push_back(mkplan(8'h05, 300, 5, 17, 1, 3, 40));
      ps.push_back(mkplan(8'h86, 3, 6, 2, -1, 2, 5, 3, -300));
      ps.push_back(mkplan(8'h07, 1000, 4, 5, 0));
      ps.push_back(mkplan(8'h08, 7, 3, 3, -32768, 2, 32767));
      ps.push_back(mkplan(8'h09, 2047, 3, 4095, 1));
      ps.push_back(mkplan(8'h0a, 11, 3, 1, 0, 300, 7));
      ps.push_back(mkplan(8'h0b, 1500, 6, 1, 0, 1, 0, 5, 1));
      ps.push_back(mkplan(8'h8c, 1800, 5, 3, -7, 2, 1, 2, 3));
      foreach (ps[i]) begin
        if (i % 3 == 1) add_reserved(ps[i]);
        setup(ps[i]);
        pump(4, 4, 30);
        pool.delete();
        check_plan(ps[i]);
      end
      check_regs();
      check_memory();

      // descriptors read back, reserved bits included
      foreach (ps[i]) for (int w = 0; w < 4; w++) cfg_rd(10'(4 * ps[i].tag[6:0] + w), value);
      cfg_rd(10'(4 * 8'h60 + 1), value);

      // up to four windows at once over random streams
      for (int round = 0; round < 4; round++) begin
        ps.delete();
        for (int i = 0; i < 4; i++) ps.push_back(rand_plan(8'(8'h10 + 4 * round + i + (i[0] ? 8'h80 : 8'h00)), 150));
        foreach (ps[i]) setup(ps[i]);
        pump(1, 4, 40, 10);
        pool.delete();
      end
      check_regs();
      check_memory();
    endtask

    task automatic test_contexts();
      plan ps[$];

      // every context at once
      for (int i = 0; i < CONTEXTS; i++) ps.push_back(rand_plan(8'(8'h20 + i), 120));
      foreach (ps[i]) setup(ps[i]);
      polling = 1;
      fork
        begin
          pump(1, 4, 30);
          polling = 0;
        end
        poll(1);
      join
      pool.delete();
      check_regs();
      check_memory();

      // second dimensions of 24 or more in every context, some with a third
      ps.delete();
      ps.push_back(mkplan(8'h24, 0, 3, 2, 1, 300, 2));
      ps.push_back(mkplan(8'h25, 600, 3, 1, 0, 40, 3, 6, 20));
      ps.push_back(mkplan(8'ha6, 1000, 4, 3, 1, 30, 7));
      ps.push_back(mkplan(8'h27, 1500, 3, 3, 1, 100, 3, 2, 1));
      foreach (ps[i]) setup(ps[i]);
      polling = 1;
      fork
        begin
          pump(1, 4, 30);
          polling = 0;
        end
        poll(1);
      join
      pool.delete();
      check_regs();
      check_memory();

      // waiting windows start at the reuse gap, then one cycle inside it
      for (int pass = 0; pass < 2; pass++) begin
        reuse_gap = (pass == 0) ? REUSE_GAP : REUSE_GAP - 1;
        ps.delete();
        ps.push_back(mkplan(8'h30, 0, 3, 40, 1));
        ps.push_back(mkplan(8'h31, 300, 3, 80, 1));
        ps.push_back(mkplan(8'hb2, 600, 4, 60, 1));
        ps.push_back(mkplan(8'h33, 900, 5, 30, 1));
        ps.push_back(mkplan(8'h34, 1200, 3, 70, 1));
        ps.push_back(mkplan(8'h35, 1500, 3, 5, 3, 10, 16));
        ps.push_back(mkplan(8'hb6, 1800, 6, 4, 1));
        foreach (ps[i]) setup(ps[i]);
        check_regs();
        polling = 1;
        fork
          begin
            pump(1, 4, 30);
            polling = 0;
          end
          poll(pass == 0);
        join
        foreach (ps[i]) begin
          if (ps[i].after < 0) continue;
          expect_that(ps[i].first == ps[i].after + reuse_gap,
                      $sformatf("tag %02h started at %0d, %0d cycles after the retiring window", ps[i].tag, ps[i].first,
                                ps[i].first - ps[i].after));
        end
        pool.delete();
        check_regs();
        check_memory();
      end
      reuse_gap = REUSE_GAP;

      walk_directed();
      check_walk_cases();
    endtask

    // Beats per cycle in a sequence that holds every ordered pair of 1 to 4, over
    // a linear window of 3 by 2 by 7 words, then a late beat after the last.
    task automatic walk_directed();
      int  counts[$] = '{1, 1, 2, 1, 3, 1, 4, 2, 2, 3, 2, 4, 3, 3, 4, 4, 1, 1};
      plan p;
      plan row[8];
      p = mkplan(8'h3c, 64, 3, 3, 1, 2, 3, 7, 6);
      setup(p);
      start_after(p);
      foreach (counts[i]) begin
        no_streams(row);
        for (int s = 0; s < counts[i]; s++) row[s] = p;
        send_streams(row);
      end
      no_streams(row);
      row[0] = p;
      send_streams(row);
      pool.delete();
      expect_error(8'h40, p.tag, 1);
      clear_errors();
      check_plan(p);
    endtask

    task automatic test_staging();
      plan w[4];
      plan a;
      plan b;
      plan row[8];
      logic [31:0] value;

      // four long windows on banks 0, 1, 2 and 7; A on banks 3 and 4, B on 5 and 6
      w[0] = mkplan(8'h40, 0, 3, 40, 8);
      w[1] = mkplan(8'h41, 1, 3, 60, 8);
      w[2] = mkplan(8'hc2, 2, 3, 60, 8);
      w[3] = mkplan(8'h43, 7, 3, 60, 8);
      a    = mkplan(8'h44, 1027, 3, 2, 1, 20, 8);
      b    = mkplan(8'hc5, 1029, 3, 2, 1, 20, 8);
      for (int i = 0; i < 4; i++) setup(w[i]);
      setup(a);
      setup(b);
      check_regs();
      wait_cycle(w[3].start_at);

      // bound windows first, then rows holding lanes of both A and B
      repeat (3) begin
        no_streams(row);
        for (int i = 0; i < 4; i++) row[4 + i] = w[i];
        send_streams(row, 0);
      end
      repeat (5) begin
        no_streams(row);
        row[0] = a;
        row[1] = a;
        row[2] = b;
        row[3] = b;
        send_streams(row);
      end
      repeat (2) begin
        no_streams(row);
        row[0] = b;
        row[1] = a;
        row[2] = b;
        row[3] = a;
        send_streams(row);
      end
      repeat (3) begin
        no_streams(row);
        row[5] = a;
        row[6] = a;
        send_streams(row);
      end
      repeat (2) begin
        no_streams(row);
        row[1] = b;
        send_streams(row);
      end
      check_regs();
      cfg_rd(REG_STATUS, value);
      expect_that(value[22:16] == 12, $sformatf("%0d staged rows, expected 12", value[22:16]));
      cfg_rd(REG_ARM, value);
      expect_that(value[3:0] == 2, $sformatf("%0d windows waiting, expected 2", value[3:0]));

      // W0 retires and A binds; the tile stays busy, so A's next beats stage behind its rows
      while (!w[0].done) begin
        no_streams(row);
        row[2] = w[0];
        row[6] = w[1];
        send_streams(row);
      end
      expect_that(a.start_at == w[0].last + REUSE_GAP, "A does not follow W0");
      while (cycle + 1 < a.start_at) begin
        no_streams(row);
        row[3] = w[2];
        row[4] = w[3];
        send_streams(row);
      end
      repeat (3) begin
        no_streams(row);
        row[0] = w[2];
        row[4] = a;
        row[7] = a;
        send_streams(row);
      end
      idle(24);
      check_regs();
      cfg_rd(REG_STATUS, value);
      expect_that(value[22:16] == 9, $sformatf("%0d staged rows after A's replay, expected 9", value[22:16]));

      // the rest of A, then W1 retires and B binds
      while (!a.done) begin
        no_streams(row);
        row[1] = a;
        row[2] = a;
        send_streams(row);
      end
      while (!w[1].done) begin
        no_streams(row);
        row[7] = w[1];
        send_streams(row);
      end
      pump(1, 4, 30);
      pool.delete();
      check_regs();
      cfg_rd(REG_STATUS, value);
      expect_that(value[22:16] == 0, $sformatf("%0d staged rows after the drain", value[22:16]));
      check_memory();

      staging_ring();
      staging_patterns();
    endtask

    // Rows are taken in circular order from a reset, so the row numbers below
    // are known. Each window stages one beat a cycle unless it shares rows.
    task automatic staging_ring();
      plan w[4];
      plan a;
      plan b;
      plan c;
      plan d;
      plan e;
      plan g;
      plan h;
      plan row[8];

      reset_tile(10);
      idle(4);
      for (int i = 0; i < 4; i++) begin
        w[i] = mkplan(8'(8'h50 + i), 64 * i, 3, 40, 1);
        setup(w[i]);
      end

      // A alone in rows 0 to 62 but row 40, B alone in rows 40 and 63
      a = mkplan(8'h54, 256, 3, 80, 1);
      b = mkplan(8'hd5, 400, 3, 20, 1);
      setup(a);
      setup(b);
      for (int r = 0; r < STAGE_ROWS; r++) single((r == 40 || r == 63) ? b : a);
      expect_staged(64, "with A and B in every row");
      expect_error(8'h00);
      finish(w[0]);
      expect_staged(2, "after the replay of A");

      // B's row 40 is now the oldest in use, so C has forty rows
      c = mkplan(8'h56, 500, 3, 60, 1);
      setup(c);
      repeat (40) single(c);
      expect_staged(42, "with C in forty rows");
      expect_error(8'h00);
      single(c);
      book_drop(c, cycle);
      expect_error(8'h10, c.tag, 1);
      expect_staged(2, "after the close of C");
      clear_errors();
      finish(w[1]);
      expect_staged(0, "after the replay of B");

      // D and E share every row from row 40 on, E in the second slot
      d = mkplan(8'h57, 600, 3, 100, 1);
      e = mkplan(8'hd8, 800, 3, 100, 1);
      setup(d);
      setup(e);
      for (int r = 0; r < STAGE_ROWS; r++) begin
        int lower;
        int upper;
        no_streams(row);
        lower      = urange(0, 6);
        upper      = urange(lower + 1, 7);
        row[lower] = (r == 0 || chance(50)) ? d : e;
        row[upper] = (row[lower] == d) ? e : d;
        send_streams(row);
      end
      expect_staged(64, "with D and E in every row");
      expect_error(8'h00);
      single(d);
      book_drop(d, cycle);
      expect_error(8'h10, d.tag, 1);
      expect_staged(64, "after the close of D");
      clear_errors();
      finish(w[2]);
      expect_staged(0, "after the replay of E");

      // G takes every row again, and H finds none
      g = mkplan(8'h59, 1000, 3, 100, 1);
      h = mkplan(8'h5a, 1200, 3, 10, 1);
      setup(g);
      setup(h);
      repeat (STAGE_ROWS) single(g);
      expect_staged(64, "with G in every row");
      expect_error(8'h00);
      single(h);
      book_drop(h, cycle);
      expect_error(8'h10, h.tag, 1);
      clear_errors();
      finish(w[3]);
      expect_staged(0, "after the replay of G");
      pump(1, 4, 30);
      pool.delete();
      check_regs();
      check_memory();
    endtask

    // Waiting windows A and B stage their first beats in the lane orders below,
    // W being beats of a bound window. A third window Z then finds both staging
    // slots taken.
    task automatic staging_patterns();
      string patterns[$] = '{"AA", "AB", "ABA", "AAB", "ABAB", "ABBA", "AABB", "AWA", "AWWA", "ABWA", "WAA",
                             "WAB", "WABA", "WAWA", "WAAB", "WWAA", "WWAB", "WBA"};
      plan   w[4];
      plan   fill[$];
      plan   a;
      plan   b;
      plan   z;
      plan   row[8];

      reset_tile(10);
      idle(4);
      for (int i = 0; i < 4; i++) begin
        w[i] = mkplan(8'(8'h60 + i), 256 * i, 3, 60, 1);
        setup(w[i]);
      end
      start_after(w[3]);

      foreach (patterns[k]) begin
        string      pattern;
        logic [7:0] streams;
        int         lane;
        bit         has_b;

        // Z is armed first, second or last, and waiting fillers move all three up
        a = mkplan(8'(8'h10 + k), 1024 + 16 * k, 3, 16, 1);
        b = mkplan(8'(8'ha8 + k), 1536 + 16 * k, 3, 16, 1);
        z = mkplan(8'(8'h40 + k), 1900, 3, 16, 1);
        case (k % 3)
          0: begin
            setup(z);
            setup(a);
            setup(b);
          end
          1: begin
            setup(a);
            setup(z);
            setup(b);
          end
          default: begin
            setup(a);
            setup(b);
            setup(z);
          end
        endcase

        pattern = patterns[k];
        has_b   = 0;
        streams = '0;
        while ($countones(streams) < pattern.len()) streams[urange(0, 7)] = 1'b1;
        no_streams(row);
        lane = 0;
        for (int s = 0; s < 8; s++) begin
          if (!streams[s]) continue;
          case (pattern[lane])
            "A": row[s] = a;
            "B": row[s] = b;
            default: row[s] = w[k % 4];
          endcase
          if (pattern[lane] == "B") has_b = 1;
          lane++;
        end
        send_streams(row);
        if (!has_b) single(b);
        expect_error(8'h00);
        expect_staged(has_b ? 1 : 2, $sformatf("after the lanes %s", pattern));

        // Z again on each lane, below it beats of A and B
        for (int lane_z = 0; lane_z < 4; lane_z++) begin
          if (lane_z != 0) begin
            z = mkplan(z.tag, 1900, 3, 16, 1);
            setup(z);
          end
          no_streams(row);
          for (int s = 0; s < lane_z; s++) row[s] = s[0] ? b : a;
          row[urange(lane_z, 7)] = z;
          send_streams(row);
          book_drop(z, cycle);
          expect_error(8'h20, z.tag, 1);
          clear_errors();
        end

        // five streams close A, then B
        no_streams(row);
        for (int s = 0; s < 5; s++) row[s] = a;
        send_streams(row);
        book_drop(a, cycle);
        no_streams(row);
        for (int s = 0; s < 5; s++) row[s] = b;
        send_streams(row);
        book_drop(b, cycle);
        expect_error(8'h08, a.tag, 1);
        expect_staged(0, "after the close of A and B");
        clear_errors();

        if (k % 3 == 2 && fill.size() < 5) begin
          plan f;
          f = mkplan(8'(8'h58 + fill.size()), 1960 + 8 * fill.size(), 3, 8, 1);
          setup(f);
          fill.push_back(f);
        end
      end
      pump(1, 4, 30);
      pool.delete();
      check_regs();
      check_memory();
    endtask

    task automatic test_errors();
      plan         ps[$];
      plan         x;
      plan         y;
      plan         z;
      plan         row[8];
      plan         g;
      plan         bad;
      bit          err;
      logic [31:0] value;
      logic [31:0] words[4];

      // ARM_REFUSED: slot never written
      x = mkplan(8'h33, 0, 3, 1, 0);
      arm_plan(x, err);
      expect_that(err, "arm of a slot never written was accepted");
      expect_error(8'h01);
      clear_errors();

      // ARM_REFUSED: tag armed, tag xor 0x80 armed, eight waiting
      for (int i = 0; i < 12; i++) ps.push_back(mkplan(8'(8'h10 + i), 64 * i, 3, 20, 1));
      for (int i = 0; i < 12; i++) setup(ps[i]);
      x = mkplan(8'h10, 0, 3, 1, 0);
      arm_plan(x, err);
      expect_that(err, "arm of a bound tag was accepted");
      x = mkplan(8'h90, 0, 3, 1, 0);
      arm_plan(x, err);
      expect_that(err, "arm of a bound tag xor 0x80 was accepted");
      x = mkplan(8'h14, 0, 3, 1, 0);
      arm_plan(x, err);
      expect_that(err, "arm of a waiting tag was accepted");
      x = mkplan(8'h94, 0, 3, 1, 0);
      arm_plan(x, err);
      expect_that(err, "arm of a waiting tag xor 0x80 was accepted");
      x = mkplan(8'h1c, 2000, 3, 4, 1);
      write_desc(8'h1c, x.words);
      arm_plan(x, err);
      expect_that(err, "a ninth waiting window was accepted");
      check_regs();
      cfg_rd(REG_ARM, value);
      expect_that(value == 8, $sformatf("ARM reads %0d, expected 8 waiting", value));
      expect_error(8'h01);
      clear_errors();
      pump(1, 4, 30);
      pool.delete();
      check_memory();

      // CFG_REFUSED: slot in use, holding register kept, unmapped addresses
      x = mkplan(8'h10, 100, 3, 30, 1);
      setup(x);
      y = mkplan(8'h91, 200, 3, 30, 1);
      setup(y);
      cfg_wr(10'(4 * 8'h10), 32'h123, err);
      expect_that(err, "descriptor write to a bound slot accepted");
      cfg_wr(10'(4 * 8'h10 + 3), 32'h123, err);
      expect_that(err, "word 3 write to a bound slot accepted");
      cfg_wr(10'(4 * 8'h11 + 2), 32'h456, err);
      expect_that(err, "descriptor write to the slot of an armed tag xor 0x80 accepted");
      z = mkplan(8'h30, 700, 4, 6, -3);
      for (int w = 0; w < 3; w++) begin
        cfg_wr(10'(4 * 8'h30 + w), z.words[w], err);
        expect_that(!err, "descriptor write to a free slot refused");
      end
      cfg_wr(10'(4 * 8'h10 + 1), 32'hdead_beef, err);
      cfg_wr(10'(4 * 8'h30 + 3), z.words[3], err);
      for (int w = 0; w < 4; w++) cfg_rd(10'(4 * 8'h30 + w), value);
      arm_plan(z, err);
      expect_that(!err, "arm after the holding register test refused");
      pool.push_back(z);
      cfg_rd(10'h201, value);
      cfg_wr(10'h20c, 32'h1, err);
      cfg_rd(10'h213, value);
      cfg_wr(10'h3ff, 32'h1, err);
      cfg_rd(10'h3ff, value);
      cfg_rd(10'(4 * 8'h10), value);
      expect_error(8'h02);
      clear_errors();
      pump(1, 4, 30);
      pool.delete();
      check_memory();

      // DESC_BAD: each count zero, size codes 2, 7 and 15
      for (int i = 0; i < 6; i++) begin
        case (i)
          0: x = mkplan(8'h48, 0, 3, 0, 1);
          1: x = mkplan(8'h49, 0, 3, 1, 1, 0, 1);
          2: x = mkplan(8'hca, 0, 3, 1, 1, 1, 1, 0, 1);
          3: x = mkplan(8'h4b, 0, 2, 1, 1);
          4: x = mkplan(8'h4c, 0, 7, 1, 1);
          default: x = mkplan(8'h4d, 0, 15, 1, 1);
        endcase
        setup(x);
        pool.delete();
        check_regs();
        expect_error(8'h04, x.tag, 1);
        expect_that(stat_done === 1'b1, "stat_done low after a closed window");
        clear_errors();
      end

      // DESC_BAD while waiting: the next window binds after it
      ps.delete();
      for (int i = 0; i < 4; i++) ps.push_back(mkplan(8'(8'h50 + i), 100 * i, 3, 30, 1));
      foreach (ps[i]) setup(ps[i]);
      bad = mkplan(8'h54, 0, 3, 5, 1, 0, 1);
      setup(bad);
      g = mkplan(8'h55, 900, 3, 25, 1);
      setup(g);
      pump(1, 4, 30);
      pool.delete();
      expect_error(8'h04, 8'h54, 1);
      clear_errors();
      check_memory();

      // LANE_OVERFLOW: five streams of one window
      x = mkplan(8'h56, 0, 5, 10, 1);
      setup(x);
      start_after(x);
      no_streams(row);
      for (int s = 0; s < 4; s++) row[s] = x;
      send_streams(row);
      no_streams(row);
      for (int s = 0; s < 5; s++) row[s] = x;
      send_streams(row);
      book_drop(x, cycle);
      idle(12);
      no_streams(row);
      row[3] = x;
      send_streams(row);
      pool.delete();
      check_regs();
      expect_error(8'h08, 8'h56, 1);
      clear_errors();

      // LANE_OVERFLOW: three streams of Y and two of Z, Z's second is the fifth
      y = mkplan(8'h57, 0, 3, 12, 1);
      z = mkplan(8'h58, 500, 3, 12, 1);
      setup(y);
      setup(z);
      start_after(z);
      no_streams(row);
      row[1] = y;
      row[2] = y;
      row[3] = y;
      row[5] = z;
      row[7] = z;
      send_streams(row);
      book_drop(z, cycle);
      pump(1, 3, 0);
      pool.delete();
      check_regs();
      expect_error(8'h08, 8'h58, 1);
      check_plan(y);
      clear_errors();

      // STAGE_FULL: 65 staged cycles of one waiting window
      ps.delete();
      for (int i = 0; i < 4; i++) ps.push_back(mkplan(8'(8'h60 + i), i, 3, 30, 8));
      foreach (ps[i]) setup(ps[i]);
      x = mkplan(8'h64, 1024, 3, 100, 1);
      setup(x);
      repeat (STAGE_ROWS + 1) begin
        no_streams(row);
        row[urange(0, 7)] = x;
        send_streams(row);
      end
      book_drop(x, cycle);
      check_regs();
      cfg_rd(REG_STATUS, value);
      expect_that(value[22:16] == 0, $sformatf("%0d staged rows after the closing of a full staging", value[22:16]));
      expect_error(8'h10, 8'h64, 1);
      clear_errors();
      pump(1, 4, 30);
      pool.delete();
      check_memory();

      // STAGE_WINDOWS: a third waiting window stages a beat
      ps.delete();
      for (int i = 0; i < 4; i++) ps.push_back(mkplan(8'(8'h60 + i), i + 256, 3, 30, 8));
      foreach (ps[i]) setup(ps[i]);
      x = mkplan(8'h65, 1100, 3, 20, 1);
      y = mkplan(8'he6, 1300, 3, 20, 1);
      z = mkplan(8'h67, 1500, 3, 20, 1);
      setup(x);
      setup(y);
      setup(z);
      no_streams(row);
      row[2] = x;
      send_streams(row);
      no_streams(row);
      row[4] = y;
      send_streams(row);
      no_streams(row);
      row[0] = z;
      send_streams(row);
      book_drop(z, cycle);
      repeat (3) begin
        no_streams(row);
        row[1] = x;
        row[6] = y;
        send_streams(row);
      end
      check_regs();
      cfg_rd(REG_STATUS, value);
      expect_that(value[22:16] == 5, $sformatf("%0d staged rows, expected 5", value[22:16]));
      expect_error(8'h20, 8'h67, 1);
      clear_errors();
      pump(1, 4, 30);
      pool.delete();
      check_regs();
      check_memory();
      clear_errors();

      // LATE_BEAT one cycle after the last beat
      x = mkplan(8'h68, 40, 3, 3, 1);
      setup(x);
      start_after(x);
      repeat (3) begin
        no_streams(row);
        row[urange(0, 7)] = x;
        send_streams(row);
      end
      no_streams(row);
      row[4] = x;
      send_streams(row);
      pool.delete();
      expect_error(8'h40, 8'h68, 1);
      clear_errors();

      // no flag four or more cycles after
      x = mkplan(8'h69, 60, 3, 4, 1);
      setup(x);
      start_after(x);
      no_streams(row);
      for (int s = 0; s < 4; s++) row[2 * s] = x;
      send_streams(row);
      idle(3);
      no_streams(row);
      row[1] = x;
      send_streams(row);
      no_streams(row);
      row[6] = x;
      send_streams(row);
      idle(3);
      no_streams(row);
      row[0] = x;
      send_streams(row);
      pool.delete();
      expect_error(8'h00);
      check_plan(x);

      // a walk step beyond the last beat in one cycle
      x = mkplan(8'h6a, 80, 3, 2, 1);
      setup(x);
      start_after(x);
      no_streams(row);
      row[1] = x;
      row[2] = x;
      row[3] = x;
      send_streams(row);
      pool.delete();
      expect_error(8'h40, 8'h6a, 1);
      check_plan(x);
      clear_errors();

      // LATE_BEAT on the fourth lane one cycle after the last beat, while a
      // second window ends in the same cycle; each pair of the four contexts
      for (int a = 0; a < 3; a++) begin
        for (int b = a + 1; b < 4; b++) begin
          int other;
          other = (a != 0) ? 0 : (b != 1) ? 1 : 2;
          ps.delete();
          for (int i = 0; i < 4; i++) begin
            ps.push_back(mkplan(8'(8'h78 + i), 1600 + 34 * i, 3, 8, 1));
            setup(ps[i]);
          end
          start_after(ps[3]);
          foreach (ps[i]) begin
            if (i != a && i != b) continue;
            while (ps[i].total - ps[i].sent > 2) begin
              no_streams(row);
              for (int s = 0; s < 4 && ps[i].sent + s < ps[i].total - 2; s++) row[s] = ps[i];
              send_streams(row);
            end
          end
          no_streams(row);
          row[0] = ps[a];
          row[1] = ps[a];
          row[2] = ps[b];
          row[3] = ps[b];
          send_streams(row);
          no_streams(row);
          for (int s = 0; s < 3; s++) row[s] = ps[other];
          row[urange(3, 7)] = ps[a];
          send_streams(row);
          expect_error(8'h40, ps[a].tag, 1);
          clear_errors();
          foreach (ps[i]) finish(ps[i]);
          pool.delete();
          foreach (ps[i]) check_plan(ps[i]);
        end
      end

      // BANK_CONFLICT: the lower lane lands, the higher keeps the old word
      x = mkplan(8'h6b, 256, 3, 16, 1);
      setup(x);
      pump(4, 4, 0);
      pool.delete();
      y = mkplan(8'h6c, 256, 3, 4, 8);
      setup(y);
      start_after(y);
      no_streams(row);
      row[2] = y;
      row[5] = y;
      send_streams(row);
      no_streams(row);
      row[0] = y;
      send_streams(row);
      no_streams(row);
      row[7] = y;
      send_streams(row);
      pool.delete();
      expect_error(8'h80, 8'h6c, 1);
      expect_that(model.mem_check(264) && model.mem_word(264) == x.beat(8), "the dropped lane is not checked");
      check_plan(x);
      check_regs();
      clear_errors();

      // ERROR_TAG keeps the first window flag until ERROR is all clear
      x = mkplan(8'h6d, 400, 3, 2, 1);
      setup(x);
      start_after(x);
      no_streams(row);
      row[0] = x;
      row[1] = x;
      row[2] = x;
      send_streams(row);
      idle(30);
      y = mkplan(8'h6e, 0, 3, 8, 1);
      setup(y);
      start_after(y);
      no_streams(row);
      for (int s = 0; s < 5; s++) row[s + 3] = y;
      send_streams(row);
      book_drop(y, cycle);
      pool.delete();
      expect_error(8'h48, 8'h6d, 1);
      cfg_wr(REG_ERROR, 32'h40, err);
      expect_error(8'h08, 8'h6d, 1);
      clear_errors();
      bad = mkplan(8'h6f, 0, 3, 0, 1);
      setup(bad);
      pool.delete();
      expect_error(8'h04, 8'h6f, 1);
      clear_errors();
      check_regs();
      check_memory();
    endtask

    task automatic test_rearm();
      plan         x;
      plan         xb;
      plan         row[8];
      bit          err;
      bit          accepted[int];
      longint      latency[int];
      logic [31:0] rdata;
      longint      rsp;
      longint      base_latency;
      longint      req;
      longint      last;
      int          first_accept;
      int          d;

      // a re-arm before the retire is refused
      x = mkplan(8'h31, 0, 3, 30, 1);
      setup(x);
      start_after(x);
      repeat (10) begin
        no_streams(row);
        row[2] = x;
        send_streams(row);
      end
      xb = mkplan(8'h31, 0, 3, 30, 1);
      arm_plan(xb, err);
      expect_that(err, "re-arm before the retire accepted");
      pump(1, 4, 30);
      pool.delete();
      expect_error(8'h01);
      clear_errors();
      check_plan(x);

      // arm latency with nothing retiring
      x = mkplan(8'h32, 100, 3, 4, 1);
      write_desc(8'h32, x.words);
      req = cycle + 1;
      cfg(1, REG_ARM, 32'h32, err, rdata, rsp);
      base_latency = rsp - req;
      book_arm(x, rsp);
      pool.push_back(x);
      pump(4, 4, 0);
      pool.delete();
      settle();

      // an arm request at each offset from the last beat
      first_accept = 99;
      for (d = -4; d <= 9; d++) begin
        x = mkplan(8'h32, 100, 3, 4, 1);
        arm_plan(x, err);
        pool.push_back(x);
        last = x.start_at + 6;
        fork
          begin
            wait_cycle(last - 1);
            no_streams(row);
            for (int s = 0; s < 4; s++) row[2 * s + 1] = x;
            send_streams(row);
          end
          begin
            wait_cycle(last + d - 1);
            req = cycle + 1;
            cfg(1, REG_ARM, 32'h32, err, rdata, rsp);
          end
        join
        accepted[d] = !err;
        latency[d]  = rsp - req;
        if (!err) begin
          if (first_accept == 99) first_accept = d;
          xb = mkplan(8'h32, 100, 3, 4, 1);
          book_arm(xb, rsp);
          pool.push_back(xb);
          check_regs();
          expect_that(model.window_map()[8'h32], "tag not armed after the re-arm");
          pump(2, 4, 30);
          check_plan(xb);
          expect_checked(xb);
        end else begin
          expect_error(8'h01);
        end
        pool.delete();
        clear_errors();
      end
      $display("arm latency %0d cycles with nothing retiring", base_latency);
      for (d = -4; d <= 9; d++) $display("arm %0d cycles after the last beat: %s, latency %0d", d, accepted[d] ? string'("accepted") : string'("refused"),
                                         latency[d]);
      expect_that(first_accept < 99, "no re-arm accepted");
      for (d = first_accept; d <= 9; d++)
        expect_that(accepted[d], $sformatf("re-arm at %0d refused after one at %0d was accepted", d, first_accept));

      // the first accepted offset is the retire cycle when the sweep also saw a refusal
      if (first_accept > -4 && first_accept < 99) begin
        expect_that(latency[first_accept] >= base_latency + 3,
                    $sformatf("re-arm in the retire cycle answered in %0d cycles, not held three", latency[first_accept]));
        for (d = first_accept + 1; d <= 9; d++) begin
          expect_that(latency[d] <= latency[d - 1], "hold-off grows with the distance from the retire");
          if (d >= first_accept + 4) expect_that(latency[d] == base_latency, $sformatf("re-arm %0d cycles after the retire still held", d));
        end
      end

      // orphan lanes of a retired or closed window are never taken by the new arming
      for (int variant = 0; variant < 2; variant++) begin
        for (int gap = 2; gap <= 5; gap++) begin
          longint close_at;
          int     count;
          count = (variant == 0) ? 4 : 40;
          x     = mkplan(8'h34, 300, 3, count, 1);
          write_desc(8'h34, x.words);
          arm_plan(x, err);
          pool.push_back(x);
          start_after(x);

          // variant 0 retires with four beats, variant 1 closes on a fifth stream
          no_streams(row);
          for (int s = 0; s < 4 + variant; s++) row[s + 2 - variant] = x;
          send_streams(row);
          close_at = cycle;
          if (variant == 1) book_drop(x, close_at);
          for (int k = 1; k < gap; k++) begin
            logic [511:0] data;
            data                   = '0;
            data[64*(k % 8) +: 64] = 64'hdead_0000_0000_0000 | 64'(k);
            drive(8'(1 << (k % 8)), {8{8'h34}}, data);
          end
          req = cycle + 1;
          cfg(1, REG_ARM, 32'h34, err, rdata, rsp);
          if (!err) begin
            xb = mkplan(8'h34, 300, 3, count, 1);
            book_arm(xb, rsp);
            if (xb.start_at < close_at + 12) xb.start_at = close_at + 12;
            pool.push_back(xb);
            pump(1, 4, 30);
            check_plan(xb);
            expect_checked(xb);
          end else begin
            $display("orphan case %0d: arm %0d cycles after the %s refused", variant, gap, variant ? "close" : "retire");
          end
          pool.delete();
          settle();
          clear_errors();
        end
      end

      // the sweep again for a waiting window closed by a fifth stream, once
      // with four windows bound and once with five more waiting below it
      for (int depth = 0; depth < 2; depth++) begin
        plan busy[$];
        longint close_at;

        for (int i = 0; i < 4 + 5 * depth; i++) begin
          busy.push_back(mkplan(8'(8'h40 + i), 1024 + 16 * i, 3, 8, 1));
          setup(busy[i]);
        end
        x = mkplan(8'h36, 1200, 3, 30, 1);
        write_desc(8'h36, x.words);
        accepted.delete();
        latency.delete();
        first_accept = 99;
        for (d = -3; d <= 8; d++) begin
          x = mkplan(8'h36, 1200, 3, 30, 1);
          arm_plan(x, err);
          expect_that(!err, "arm of the window to close refused");
          close_at = cycle + 8;
          fork
            begin
              wait_cycle(close_at - 1);
              no_streams(row);
              for (int s = 0; s < 5; s++) row[s] = x;
              send_streams(row);
            end
            begin
              wait_cycle(close_at + d - 1);
              req = cycle + 1;
              cfg(1, REG_ARM, 32'h36, err, rdata, rsp);
            end
          join
          book_drop(x, close_at);
          accepted[d] = !err;
          latency[d]  = rsp - req;
          if (!err) begin
            if (first_accept == 99) first_accept = d;
            xb = mkplan(8'h36, 1200, 3, 30, 1);
            book_arm(xb, rsp);
            idle(ARM_GAP + 2);
            no_streams(row);
            for (int s = 0; s < 5; s++) row[s] = xb;
            send_streams(row);
            book_drop(xb, cycle);
          end
          settle();
          clear_errors();
        end
        for (d = -3; d <= 8; d++) $display("arm %0d cycles after the close at depth %0d: %s, latency %0d", d, depth,
                                           accepted[d] ? string'("accepted") : string'("refused"), latency[d]);
        expect_that(first_accept < 99, "no re-arm after the close accepted");
        for (d = first_accept; d <= 8; d++)
          expect_that(accepted[d], $sformatf("re-arm at %0d refused after one at %0d was accepted", d, first_accept));
        if (first_accept > -3 && first_accept < 99) begin
          expect_that(latency[first_accept] >= base_latency + 3,
                      $sformatf("re-arm in the close cycle answered in %0d cycles, not held three", latency[first_accept]));
          for (d = first_accept + 1; d <= 8; d++) begin
            expect_that(latency[d] <= latency[d - 1], "hold-off grows with the distance from the close");
            if (d >= first_accept + 4) expect_that(latency[d] == base_latency, $sformatf("re-arm %0d cycles after the close still held", d));
          end
        end

        // the bound windows retire and the waiting ones follow
        pool = busy;
        pump(1, 4, 30);
        pool.delete();
        settle();
      end
      check_regs();
      check_memory();
    endtask

    task automatic test_readport();
      plan         f;
      plan         ps[$];
      logic [9:0]  rows[$];
      logic [31:0] value;

      rsp_stall_pct = 30;

      // fill every word while reads run back to back
      f = mkplan(8'h41, 0, 3, 2048, 1);
      setup(f);
      for (int i = 0; i < 300; i++) rows.push_back(10'(rnd64()));
      fork
        pump(4, 4, 20);
        read_rows(rows);
      join
      pool.delete();
      wait_reads();
      settle();
      check_reads();
      check_memory(50);

      // overwrite parts while reading
      for (int round = 0; round < 3; round++) begin
        ps.delete();
        for (int i = 0; i < 4; i++) ps.push_back(rand_plan(8'(8'h42 + 4 * round + i), 300));
        foreach (ps[i]) setup(ps[i]);
        rows.delete();
        for (int i = 0; i < 400; i++) rows.push_back(10'(rnd64()));
        rsp_stall_pct = 20 * round;
        fork
          pump(2, 4, 20);
          read_rows(rows, 10 * round);
        join
        pool.delete();
        wait_reads();
        settle();
        check_reads();
      end

      // long stalls fill the skid buffers
      rows.delete();
      for (int i = 0; i < 64; i++) rows.push_back(10'(rnd64()));
      fork
        read_rows(rows);
        begin
          repeat (8) begin
            rsp_stall_pct = 100;
            tick(urange(5, 25));
            rsp_stall_pct = 0;
            tick(urange(1, 4));
          end
        end
      join
      rsp_stall_pct = 0;
      wait_reads();
      check_reads();
      check_memory(60);
      cfg_rd(REG_STATUS, value);
    endtask

    task automatic test_reset();
      plan         ps[$];
      plan         a;
      plan         row[8];
      plan         kept;
      bit          err;
      logic [31:0] value;
      logic [9:0]  rows[$];

      // landing memory to keep through the resets
      kept = mkplan(8'h01, 1024, 3, 512, 1);
      setup(kept);
      pump(4, 4, 0);
      pool.delete();
      settle();

      for (int pass = 0; pass < 3; pass++) begin
        // traffic, a staged window and outstanding reads
        ps.delete();
        for (int i = 0; i < 4; i++) ps.push_back(mkplan(8'(8'h10 + i), 256 * i, 3, 200, 1));
        foreach (ps[i]) setup(ps[i]);
        a = mkplan(8'h14, 0, 3, 50, 1);
        setup(a);
        no_streams(row);
        row[0] = a;
        send_streams(row);
        repeat (20) drive_pool(1, 3, 30, 0);
        rows.delete();
        for (int i = 0; i < 6; i++) rows.push_back(10'(512 + urange(0, 255)));
        rsp_stall_pct = 100;
        read_rows(rows, 0, 12);
        repeat (5) drive_pool(1, 4, 30, 0);

        // core reset in mid-traffic
        next_core_rst_n = 1'b0;
        repeat (8) drive_pool(1, 4, 30, 0);
        rsp_stall_pct = 10;
        book_clear();
        pool.delete();

        // an access in the first cycle after the reset (or the one after)
        rows.delete();
        for (int i = 0; i < 4; i++) rows.push_back(10'(512 + urange(0, 255)));
        if (pass == 1) begin
          next_core_rst_n = 1'b1;
          idle();
        end
        fork
          begin
            next_core_rst_n = 1'b1;
            if (pass == 2) cfg_wr(10'(4 * 8'h10), 32'h0, err);
            else cfg_rd(10'(4 * 8'h11 + 1), value);
          end
          read_rows(rows);
        join
        if (pass != 2) expect_that(value == 0, $sformatf("descriptor read %08h after reset", value));
        wait_reads();
        check_reads();
        check_regs();

        // descriptors are invalid until written again
        a = mkplan(8'h12, 0, 3, 4, 1);
        arm_plan(a, err);
        expect_that(err, "arm of a slot written only before the reset accepted");
        expect_error(8'h01);
        clear_errors();
        a = mkplan(8'h12, 600 + 8 * pass, 3, 40, 1);
        setup(a);
        pump(1, 4, 30);
        pool.delete();
        check_plan(a);
      end
      check_regs();
      check_memory();
    endtask

    // Random windows within the compiler rules, with reads and polls.
    task automatic test_random(int windows, bit workload);
      logic [31:0] value;
      bit          err;
      longint      first_beat;
      longint      last_beat;
      longint      beats_before;

      expect_more = windows;
      rsp_stall_pct = workload ? 0 : urange(0, 40);
      polling = 1;
      beats_before = beats_kept;
      fork
        // arms, one slot at a time
        begin
          while (expect_more > 0) begin
            plan        p;
            logic [7:0] tag;
            bit         free;
            int         live;
            live = 0;
            foreach (pool[i]) if (!pool[i].done && !pool[i].dropped) live++;
            if (waiting_plans.size() >= 4 || live >= CONTEXTS + 3) begin
              tick();
              continue;
            end
            // A descriptor write next to the retire of the slot's window may be
            // refused, so a slot is taken again only 20 cycles after its last beat.
            do begin
              tag  = 8'(urange(1, 255));
              free = !is_foreign(tag);
              foreach (pool[i]) if (pool[i].tag[6:0] == tag[6:0] && (!pool[i].done || pool[i].last >= cycle - 20)) free = 0;
            end while (!free);
            p = workload ? mkplan(tag, urange(0, WORDS - 1), chance(50) ? 3 : 5, 64, 1, 4, 64) : rand_plan(tag, 200);
            if (chance(20)) add_reserved(p);
            write_desc(tag[6:0], p.words);
            pool.push_back(p);
            arm_plan(p, err);
            expect_that(!err, $sformatf("arm of tag %02h refused", tag));
            expect_more--;
            if (!workload && chance(30)) cfg_rd(10'(urange(0, 511)), value);
          end
        end
        // beats
        begin
          while (pool_busy()) begin
            if (workload || !chance(15)) drive_pool(workload ? 4 : 1, 4, workload ? 50 : 30, workload);
            else idle();
          end
          polling = 0;
        end
        poll(1);
        // reads
        if (!workload) begin
          logic [9:0] rows[$];
          for (int i = 0; i < 1500; i++) rows.push_back(10'(rnd64()));
          read_rows(rows, 30);
        end
      join
      first_beat = 1 << 30;
      last_beat  = 0;
      foreach (pool[i]) begin
        if (pool[i].first < first_beat) first_beat = pool[i].first;
        if (pool[i].last > last_beat) last_beat = pool[i].last;
      end
      pool.delete();
      wait_reads();
      settle();
      check_reads();
      check_regs();
      check_memory();
      if (workload) begin
        $display("FIGURE cycles %0d", last_beat - first_beat + 1);
        $display("FIGURE elements_per_cycle %0.3f", real'(beats_kept - beats_before) / real'(last_beat - first_beat + 1));
      end
    endtask

    task automatic run(string name);
      next_core_rst_n = 1'b0;
      tick(10);
      next_core_rst_n = 1'b1;
      book_clear();
      idle(4);
      case (name)
        "basic":    test_basic();
        "contexts": test_contexts();
        "staging":  test_staging();
        "errors":   test_errors();
        "rearm":    test_rearm();
        "readport": test_readport();
        "reset":    test_reset();
        "random":   test_random(40, 0);
        "workload": test_random(48, 1);
        default:    fail($sformatf("unknown test %s", name));
      endcase
      settle();
    endtask

  endclass

  // MAIN
  tile_bench bench = new();

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("period_ns=%f", banks.period_ns));
    agu_bank_write_pkg::enabled = 1;
    bench.rng ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    repeat (4) void'(bench.rnd64());
    $display("test %s seed %0d", test_name, seed);

    fork
      bench.stall_loop();
    join_none
    bench.run(test_name);
    finish_bench();
  end

endmodule
