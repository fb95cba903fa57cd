package agu_model_pkg;

  // REGISTER MAP, WORD ADDRESSES INSIDE A TILE
  localparam int REG_ARM       = 'h200;
  localparam int REG_MAP       = 'h204;
  localparam int REG_STATUS    = 'h210;
  localparam int REG_ERROR     = 'h211;
  localparam int REG_ERROR_TAG = 'h212;

  // ERROR BITS
  localparam int ARM_REFUSED   = 0;
  localparam int CFG_REFUSED   = 1;
  localparam int DESC_BAD      = 2;
  localparam int LANE_OVERFLOW = 3;
  localparam int STAGE_FULL    = 4;
  localparam int STAGE_WINDOWS = 5;
  localparam int LATE_BEAT     = 6;
  localparam int BANK_CONFLICT = 7;

  // SIZES AND TIMES, IN CYCLES AT THE TILE'S PORTS
  localparam int WORDS       = 2048;
  localparam int SLOTS       = 128;
  localparam int STAGE_ROWS  = 64;
  localparam int ARM_QUEUE   = 8;
  localparam int REUSE_GAP   = 6;
  localparam int QUIET       = 10;
  localparam int READ_SLACK  = 8;
  localparam int FOOTPRINT   = 4096;

  // Beats of a window whose context was free at its arm are taken as bound from
  // the third cycle after the arm response. At the group this is stricter than
  // the compiler rule, which counts from the AXI write response.
  localparam int ARM_GAP     = 3;

  // DESCRIPTOR
  typedef struct {
    int unsigned base;
    int unsigned count[3];
    int          stride[3];
    int unsigned code;
  } desc_t;

  function automatic desc_t desc_decode(logic [31:0] w0, logic [31:0] w1, logic [31:0] w2, logic [31:0] w3);
    desc_t d;
    logic [31:0] dims[3];
    dims = '{w1, w2, w3};
    d.base = w0[10:0];
    for (int i = 0; i < 3; i++) begin
      d.count[i]  = dims[i][11:0];
      d.stride[i] = int'(signed'(dims[i][27:12]));
    end
    d.code = w1[31:28];
    return d;
  endfunction

  function automatic bit desc_good(desc_t d);
    return d.count[0] != 0 && d.count[1] != 0 && d.count[2] != 0 && d.code >= 3 && d.code <= 6;
  endfunction

  function automatic longint desc_beats(desc_t d);
    if (!desc_good(d)) return 0;
    return (longint'(d.count[0]) * d.count[1] * d.count[2]) << (d.code - 3);
  endfunction

  // Word address of beat n of the walk.
  function automatic int desc_addr(desc_t d, longint n);
    int     k;
    longint element;
    longint i0, i1, i2;
    longint offset;
    k       = d.code - 3;
    element = n >> k;
    i0      = element % d.count[0];
    element = element / d.count[0];
    i1      = element % d.count[1];
    i2      = element / d.count[1];
    offset  = i0 * d.stride[0] + i1 * d.stride[1] + i2 * d.stride[2];
    return int'((longint'(d.base) + offset * (longint'(1) << k) + (n & ((1 << k) - 1))) & (WORDS - 1));
  endfunction

  function automatic logic [31:0] desc_word(int unsigned base, int unsigned code, int unsigned count, int stride, int unsigned word);
    if (word == 0) return 32'(base & 'h7ff);
    return {(word == 1) ? 4'(code) : 4'h0, 16'(stride), 12'(count)};
  endfunction

  // ONE WINDOW FROM ARM TO RETIRE OR CLOSE
  class agu_window;
    int          id;
    logic [7:0]  tag;
    desc_t       desc;
    bit          good;
    longint      total;
    longint      taken;        // next walk index
    int          state;        // 0 waiting, 1 bound, 2 retired, 3 closed
    longint      req;
    longint      rsp;
    longint      bind_from;
    longint      bind_at;
    int          ctx;
    bit          complete;
    longint      last_beat;
    int          idle_seen;
    bit          tainted;
    longint      end_lo;
    longint      end_hi;
    longint      replay_max;   // idle cycles since it could bind, so rows it may have replayed
  endclass

  // ONE STAGING ROW
  class agu_row;
    longint cycle;
    bit     written;       // surely written to the staging memory
    bit     held;          // still holds a lane
    longint freed_at;
    int     ids[$];
    bit     sure[$];
  endclass

  // ONE WINDOW FLAG, FOR ERROR_TAG
  class agu_event;
    longint     lo;
    longint     hi;
    int         flag;
    bit         must;
    logic [7:0] tags[$];
  endclass

  typedef struct {
    longint      t;
    logic [63:0] v;
    bit          sure;
    bit          staged;      // checkable once its window's rows have replayed
    int          id;
  } hist_t;

  typedef struct {
    int          stream;
    logic [7:0]  tag;
    logic [63:0] data;
    bit          late;
    bit          sure;
    int          id;
  } lane_t;

  typedef struct {
    int          id;
    int          addr;
    logic [63:0] data;
    bit          present;     // surely at the address stage
    bit          maybe;       // perhaps at the address stage
    bit          staged;
    bit          sure;
    bit          dropped;
    longint      walk;
  } step_t;

  // A kept lane as the bank probes will see it. A must lane is written at the
  // address stage, a may lane then or later, and a never lane is not written.
  typedef enum int {LAND_MUST, LAND_MAY, LAND_NEVER} land_kind_t;

  typedef struct {
    int          id;          // window, 0 for a late beat
    logic [7:0]  tag;
    longint      walk;        // walk index, -1 for a late beat
    bit          present;     // took a walk step of a bound context in this cycle
    int          addr;
    logic [63:0] data;
    land_kind_t  kind;
  } lane_landing_t;

  // ONE TILE
  //
  // reset() in each cycle with the core reset low, then ingress() once a cycle
  // with the xin values the tile samples (valid 0 in reset); now counts cycles.
  // cfg_access(request, cycle the tile sampled it, response) after ingress() of
  // the response cycle checks and applies an access, following the response
  // where the specification leaves the outcome free; expect_cfg() only predicts.
  // Queries, exact while settled(): done(), error_must(), error_may(),
  // window_map(), waiting(), bound(), staged_rows(), mem_word(), mem_check().
  // read_ok() checks a read response; trim_history() forgets older writes.
  // unsure counts traffic the model could not follow, unsure_why the first.
  class agu_tile_model;

    int          num_contexts;
    longint      now;
    int          unsure;
    string       unsure_why;

    // landing memory
    logic [63:0] mem[WORDS];
    bit          chk[WORDS];
    int          staged_by[WORDS];
    longint      hold_until[WORDS];
    hist_t       hist[WORDS][$];
    longint      last_kept;

    // descriptors
    logic [31:0] desc_mem[SLOTS][4];
    bit          desc_known[SLOTS][4];
    bit          desc_valid[SLOTS];
    logic [31:0] hold[3];
    bit          hold_known[3];

    // windows
    agu_window   all[int];
    agu_window   live[256];
    agu_window   waitq[$];
    agu_window   ctx_win[];
    longint      ctx_free_lo[];
    longint      ctx_free_hi[];
    int          end_kind[256];      // 0 none, 1 retired at a known beat, 2 retired or closed in an interval
    longint      end_lo[256];
    longint      end_hi[256];
    longint      last_seen[256];      // last beat of the tag while no window of it was armed
    int          next_id;

    // staging
    agu_row      rows[$];
    agu_row      recent[$];           // staged rows in write order, for the row ring
    longint      drained[int];        // when each window's staged rows had all replayed

    // errors
    logic [7:0]  err_must;
    logic [7:0]  err_may;
    agu_event    events[$];
    bit          tag_fixed;
    logic [7:0]  tag_value;

    longint      settle_at;
    longint      outputs_settle_at;   // after a flag or clear by an access, for stat_err alone

    // lanes of each ingress() call, for a bench that drains them
    lane_landing_t landings[$];

    // last expectation, for messages
    bit          exp_err;
    logic [31:0] exp_rdata;
    logic [31:0] exp_care;

    function new(int contexts = 4);
      num_contexts = contexts;
      now          = 0;
      next_id      = 1;
      ctx_win      = new[contexts];
      ctx_free_lo  = new[contexts];
      ctx_free_hi  = new[contexts];
      for (int a = 0; a < WORDS; a++) begin
        mem[a]        = 'x;
        chk[a]        = 0;
        staged_by[a]  = 0;
        hold_until[a] = 0;
        hist[a].push_back('{t: -1000, v: 'x, sure: 0, staged: 0, id: 0});
      end
      last_kept = -1000;
      clear_state();
    endfunction

    // RESET
    local function void clear_state();
      for (int s = 0; s < SLOTS; s++) begin
        desc_valid[s] = 0;
        for (int w = 0; w < 4; w++) desc_known[s][w] = 0;
      end
      for (int w = 0; w < 3; w++) hold_known[w] = 0;
      for (int t = 0; t < 256; t++) begin
        live[t]      = null;
        end_kind[t]  = 0;
        end_lo[t]    = 0;
        end_hi[t]    = 0;
        last_seen[t] = -1000;
      end
      for (int c = 0; c < num_contexts; c++) begin
        ctx_win[c]     = null;
        ctx_free_lo[c] = -1000;
        ctx_free_hi[c] = -1000;
      end
      waitq.delete();
      rows.delete();
      recent.delete();
      events.delete();
      err_must  = 0;
      err_may   = 0;
      tag_fixed = 0;
      tag_value = 0;
      unsure    = 0;
      settle_at = now + QUIET;
      outputs_settle_at = settle_at;
    endfunction

    function void reset();
      foreach (all[id]) begin
        if (all[id].state < 2 || all[id].end_hi >= now - QUIET) mark_footprint(all[id], now - QUIET, now + QUIET);
      end
      all.delete();
      last_kept = -1000;
      clear_state();
    endfunction

    // LANDING MEMORY
    local function bit window_settled(int id);
      if (!all.exists(id)) return 1;
      if (all[id].state == 3) return 1;
      return rows_of(all[id]) == 0 && !(all[id].state == 1 && now < all[id].bind_at);
    endfunction

    local function void write_word(int a, logic [63:0] v, agu_window w, bit staged, bit sure, longint t);
      int p;
      bit overtaken;
      p         = staged_by[a];
      overtaken = p != 0 && p != w.id && !window_settled(p);
      mem[a]    = v;
      chk[a]    = !w.tainted && t >= hold_until[a] && !overtaken;
      if (staged) staged_by[a] = w.id;
      hist[a].push_back('{t: t, v: v, sure: sure && chk[a] && !staged, staged: sure && chk[a] && staged, id: w.id});
    endfunction

    local function void mark_footprint(agu_window w, longint lo, longint hi);
      longint n;
      int     a;
      bit     seen[WORDS];
      w.tainted = 1;
      if (!w.good) return;
      n = (w.total > FOOTPRINT) ? FOOTPRINT : w.total;
      for (longint i = 0; i < n; i++) seen[desc_addr(w.desc, i)] = 1;
      if (w.total > FOOTPRINT) foreach (seen[x]) seen[x] = 1;
      for (a = 0; a < WORDS; a++) begin
        if (!seen[a]) continue;
        chk[a] = 0;
        if (hold_until[a] < hi + QUIET) hold_until[a] = hi + QUIET;
        for (int j = 0; j < hist[a].size(); j++) begin
          if (hist[a][j].id != w.id) continue;
          hist[a][j].staged = 0;
          if (hist[a][j].t >= lo - READ_SLACK) hist[a][j].sure = 0;
        end
        hist[a].push_back('{t: lo, v: mem[a], sure: 0, staged: 0, id: w.id});
      end
    endfunction

    function logic [63:0] mem_word(int a);
      return mem[a & (WORDS - 1)];
    endfunction

    function bit mem_check(int a);
      return chk[a & (WORDS - 1)];
    endfunction

    // A staged beat has landed once its window's rows were all replayed.
    local function bit replayed_before(hist_t h, longint t_req);
      if (!h.staged || !drained.exists(h.id)) return 0;
      return drained[h.id] >= h.t && drained[h.id] + QUIET + READ_SLACK <= t_req;
    endfunction

    // A read of row A, requested at t_req and answered at t_rsp, may return for
    // each word the value landed before the request or any written since.
    function bit read_ok(logic [9:0] row, logic [127:0] data, longint t_req, longint t_rsp, output string why);
      why = "";
      for (int half = 0; half < 2; half++) begin
        int          a;
        int          base;
        bit          any_unsure;
        bit          hit;
        logic [63:0] got;
        a    = 2 * row + half;
        got  = data[64*half +: 64];
        base = 0;
        for (int j = 0; j < hist[a].size(); j++) if (hist[a][j].t <= t_req - READ_SLACK) base = j;
        any_unsure = 0;
        hit        = 0;
        for (int j = base; j < hist[a].size(); j++) begin
          if (j > base && hist[a][j].t > t_rsp) break;
          if (!hist[a][j].sure && !replayed_before(hist[a][j], t_req)) any_unsure = 1;
          if (hist[a][j].v === got) hit = 1;
        end
        if (!any_unsure && !hit) begin
          why = $sformatf("word %0d (bank %0d row %0d) read %016h, expected %016h", a, a % 8, a / 8, got,
                          hist[a][hist[a].size() - 1].v);
          return 0;
        end
      end
      return 1;
    endfunction

    function void trim_history();
      for (int a = 0; a < WORDS; a++) begin
        while (hist[a].size() > 1) void'(hist[a].pop_front());
      end
    endfunction

    // STAGING
    local function int rows_of(agu_window w);
      int n;
      n = 0;
      foreach (rows[r]) begin
        for (int i = 0; i < rows[r].ids.size(); i++) begin
          if (rows[r].ids[i] == w.id) begin
            n++;
            break;
          end
        end
      end
      return n;
    endfunction

    // Rows that surely hold a lane of the window.
    local function int rows_sure_of(agu_window w);
      int n;
      n = 0;
      foreach (rows[r]) begin
        for (int i = 0; i < rows[r].ids.size(); i++) begin
          if (rows[r].ids[i] == w.id && rows[r].sure[i]) begin
            n++;
            break;
          end
        end
      end
      return n;
    endfunction

    local function void drop_lanes(agu_window w);
      agu_row keep[$];
      foreach (rows[r]) begin
        for (int i = rows[r].ids.size() - 1; i >= 0; i--) begin
          if (rows[r].ids[i] == w.id) begin
            rows[r].ids.delete(i);
            rows[r].sure.delete(i);
          end
        end
        if (rows[r].ids.size() != 0) begin
          keep.push_back(rows[r]);
        end else begin
          rows[r].held     = 0;
          rows[r].freed_at = now;
        end
      end
      rows = keep;
    endfunction

    // Rows replay one a cycle in cycles without lanes, so a bound window has
    // replayed at most replay_max of its rows.
    local function bit surely_staging(agu_window w, longint t);
      if (w.state == 0 || (w.state == 1 && t < w.bind_from)) return 1;
      return w.state == 1 && rows_sure_of(w) > w.replay_max;
    endfunction

    // A row with a lane that cannot have replayed yet. Only rows surely written
    // count toward its place in the window's replay order.
    local function bit row_surely_held(agu_row row, longint t);
      if (!row.held) return 0;
      for (int i = 0; i < row.ids.size(); i++) begin
        agu_window w;
        int        rank;
        if (!row.sure[i] || !all.exists(row.ids[i])) continue;
        w = all[row.ids[i]];
        if (w.state == 0 || (w.state == 1 && t < w.bind_from)) return 1;
        if (w.state != 1) continue;
        rank = 0;
        foreach (rows[r]) begin
          if (rows[r] == row) break;
          for (int k = 0; k < rows[r].ids.size(); k++) begin
            if (rows[r].ids[k] == w.id && rows[r].sure[k]) begin
              rank++;
              break;
            end
          end
        end
        if (w.replay_max <= rank) return 1;
      end
      return 0;
    endfunction

    // Rows are taken in circular order, so a new row needs the one written
    // STAGE_ROWS rows before it to be free. Rows that were perhaps never
    // written widen the choice of that row.
    local function void ring_full(longint t, output bit must, output bit may);
      int unknown;
      must    = 0;
      may     = 0;
      unknown = 0;
      foreach (recent[i]) if (!recent[i].written) unknown++;
      for (int k = STAGE_ROWS; k <= STAGE_ROWS + unknown && k <= recent.size(); k++) begin
        agu_row old;
        bit     held;
        old  = recent[recent.size() - k];
        held = row_surely_held(old, t);
        if (held && unknown == 0) must = 1;
        if (old.held || old.freed_at > t - QUIET) may = 1;
      end
      if (must) may = 0;
    endfunction

    local function void staging_windows(agu_window w, longint t, output int sure_count, output int any_count);
      int seen_any[int];
      int seen_sure[int];
      foreach (rows[r]) for (int i = 0; i < rows[r].ids.size(); i++) begin
        int id;
        id = rows[r].ids[i];
        if (id == w.id) continue;
        seen_any[id] = 1;
        if (rows[r].sure[i] && surely_staging(all[id], t)) seen_sure[id] = 1;
      end
      sure_count = seen_sure.num();
      any_count  = seen_any.num();
    endfunction

    // ERRORS
    local function void flag(int bit_index, bit must, bit window_flag, logic [7:0] tags[$], longint lo, longint hi);
      if (must) err_must[bit_index] = 1;
      else if (!err_must[bit_index]) err_may[bit_index] = 1;
      if (window_flag) begin
        agu_event e;
        e      = new();
        e.lo   = lo;
        e.hi   = hi;
        e.flag = bit_index;
        e.must = must;
        e.tags = tags;
        events.push_back(e);
      end
      if (settle_at < hi + QUIET) settle_at = hi + QUIET;
    endfunction

    local function void flag_plain(int bit_index, longint t);
      err_must[bit_index] = 1;
      if (outputs_settle_at < t + 3) outputs_settle_at = t + 3;
    endfunction

    local function void flag_tag(int bit_index, bit must, logic [7:0] tag, longint lo, longint hi);
      logic [7:0] tags[$];
      tags.push_back(tag);
      flag(bit_index, must, 1, tags, lo, hi);
    endfunction

    local function void lose_track(string why);
      if (unsure == 0) unsure_why = $sformatf("cycle %0d: %s", now, why);
      unsure++;
    endfunction

    // CONTEXTS
    local function void give_context(int c, longint lo, longint hi);
      agu_window w;
      ctx_win[c]     = null;
      ctx_free_lo[c] = lo;
      ctx_free_hi[c] = hi;
      if (waitq.size() == 0) return;
      w           = waitq.pop_front();
      w.state     = 1;
      w.ctx       = c;
      w.bind_from = lo + 1;
      w.bind_at   = hi + REUSE_GAP;
      ctx_win[c]  = w;
      if (settle_at < w.bind_at + QUIET) settle_at = w.bind_at + QUIET;
      if (!w.good) close(w, w.bind_from, w.bind_at, DESC_BAD, 1);
    endfunction

    local function void end_window(agu_window w, longint lo, longint hi, int kind);
      live[w.tag]     = null;
      end_kind[w.tag] = kind;
      end_lo[w.tag]   = lo;
      end_hi[w.tag]   = hi;
      w.end_lo        = lo;
      w.end_hi        = hi;
      if (settle_at < hi + QUIET) settle_at = hi + QUIET;
      foreach (waitq[i]) if (waitq[i] == w) begin
        waitq.delete(i);
        break;
      end
      if (w.ctx >= 0) begin
        int c;
        c     = w.ctx;
        w.ctx = -1;
        give_context(c, lo, hi);
      end
    endfunction

    local function void retire(agu_window w, longint lo, longint hi);
      drop_lanes(w);
      w.state = 2;
      end_window(w, lo, hi, (lo == hi) ? 1 : 2);
    endfunction

    local function void close(agu_window w, longint lo, longint hi, int bit_index, bit must);
      if (!must) begin
        lose_track($sformatf("window %02h may have closed (flag %0d)", w.tag, bit_index));
        mark_footprint(w, lo, hi);
        flag_tag(bit_index, 0, w.tag, lo, hi);
        return;
      end
      flag_tag(bit_index, 1, w.tag, lo, hi);
      mark_footprint(w, lo, hi);
      drop_lanes(w);
      w.state = 3;
      end_window(w, lo, hi, 2);
    endfunction

    // INGRESS
    function void ingress(logic [7:0] valid, logic [63:0] tags, logic [511:0] data);
      lane_t  lanes[$];
      step_t  steps[$];
      longint t;
      int     before_all;
      int     before_sure;
      agu_row row;
      bit     idle;

      now++;
      t = now;

      // stream select
      for (int s = 0; s < 8; s++) begin
        lane_t      lane;
        logic [7:0] tag;
        if (valid[s] !== 1'b1) continue;
        tag            = tags[8*s +: 8];
        if (live[tag] == null) last_seen[tag] = t;
        lane.stream    = s;
        lane.tag       = tag;
        lane.data      = data[64*s +: 64];
        lane.id        = 0;
        if (live[tag] != null) begin
          lane.late = 0;
          lane.sure = 1;
          lane.id   = live[tag].id;
        end else if (end_kind[tag] == 1 && t == end_lo[tag] + 1) begin
          lane.late = 1;
          lane.sure = 1;
        end else if ((end_kind[tag] == 1 && t <= end_lo[tag] + 3) || (end_kind[tag] == 2 && t <= end_hi[tag] + REUSE_GAP)) begin
          lane.late = 1;
          lane.sure = 0;
        end else begin
          continue;
        end
        lanes.push_back(lane);
      end

      // lanes beyond the fourth
      before_all  = 0;
      before_sure = 0;
      for (int i = 0; i < lanes.size(); i++) begin
        bit dropped_sure;
        bit dropped_maybe;
        dropped_sure  = before_sure >= 4;
        dropped_maybe = !dropped_sure && before_all >= 4;
        before_all++;
        if (lanes[i].sure) before_sure++;
        if (!dropped_sure && !dropped_maybe) continue;
        if (!lanes[i].late && dropped_sure) begin
          agu_window w;
          w = all[lanes[i].id];
          if (w.state < 2) close(w, t, t, LANE_OVERFLOW, 1);
        end else if (!lanes[i].late) begin
          agu_window w;
          w = all[lanes[i].id];
          if (w.state < 2) close(w, t, t, LANE_OVERFLOW, 0);
        end else begin
          flag_tag(LANE_OVERFLOW, dropped_sure && lanes[i].sure, lanes[i].tag, t, t);
        end
        lanes[i].id   = -1;
        lanes[i].late = 1;
        lanes[i].sure = 0;
      end

      // context match and walk
      row = null;
      for (int i = 0; i < lanes.size() && i < 4; i++) begin
        agu_window w;
        step_t     step;
        bit        bound_sure;
        bit        staged_sure;
        if (lanes[i].id == -1) continue;
        if (lanes[i].late) begin
          flag_tag(LATE_BEAT, lanes[i].sure, lanes[i].tag, t, t + 2);
          landings.push_back('{0, lanes[i].tag, -1, 0, 0, lanes[i].data, LAND_NEVER});
          continue;
        end
        w = all[lanes[i].id];
        if (w.state == 3) begin
          // closed in this cycle; its lanes may still reach the address stage
          step.id      = w.id;
          step.addr    = desc_addr(w.desc, w.taken);
          step.data    = lanes[i].data;
          step.present = 0;
          step.maybe   = 1;
          step.staged  = 0;
          step.sure    = 0;
          step.dropped = 1;
          step.walk    = w.taken;
          w.taken++;
          steps.push_back(step);
          continue;
        end
        if (w.state == 2 || w.taken >= w.total) begin
          flag_tag(LATE_BEAT, 1, w.tag, t, t + 2);
          landings.push_back('{w.id, w.tag, -1, 0, 0, lanes[i].data, LAND_NEVER});
          continue;
        end
        bound_sure  = w.state == 1 && t >= w.bind_at && rows_of(w) == 0;
        staged_sure = surely_staging(w, t);
        if (!bound_sure) begin
          int sure_windows;
          int any_windows;
          if (rows_of(w) == 0) begin
            staging_windows(w, t, sure_windows, any_windows);
            if (sure_windows >= 2) begin
              close(w, t, t, STAGE_WINDOWS, staged_sure);
              if (w.state == 3) continue;
            end else if (any_windows >= 2) begin
              close(w, t, t, STAGE_WINDOWS, 0);
            end
          end
          if (row == null) begin
            bit full_must;
            bit full_may;
            ring_full(t, full_must, full_may);
            if (full_must) begin
              close(w, t, t, STAGE_FULL, staged_sure);
              if (w.state == 3) continue;
            end else if (full_may) begin
              close(w, t, t, STAGE_FULL, 0);
            end
            row          = new();
            row.cycle    = t;
            row.held     = 1;
            row.freed_at = -1000;
            rows.push_back(row);
            recent.push_back(row);
            if (recent.size() > 2 * STAGE_ROWS) void'(recent.pop_front());
          end
          row.ids.push_back(w.id);
          row.sure.push_back(staged_sure);
          if (staged_sure) row.written = 1;
        end
        step.id      = w.id;
        step.addr    = desc_addr(w.desc, w.taken);
        step.data    = lanes[i].data;
        step.present = bound_sure;
        step.maybe   = !bound_sure && !staged_sure;
        step.staged  = !bound_sure;
        step.sure    = 1;
        step.dropped = 0;
        step.walk    = w.taken;
        w.taken++;
        steps.push_back(step);
        if (w.taken == w.total) begin
          w.last_beat = t;
          if (bound_sure) retire(w, t, t);
          else w.complete = 1;
        end
      end

      // bank conflicts
      for (int j = 0; j < steps.size(); j++) begin
        if (!steps[j].present && !steps[j].maybe) continue;
        for (int i = 0; i < j; i++) begin
          if (!steps[i].present && !steps[i].maybe) continue;
          if (steps[i].addr % 8 != steps[j].addr % 8) continue;
          if (steps[i].present && steps[j].present) begin
            logic [7:0] pair[$];
            pair.push_back(all[steps[i].id].tag);
            pair.push_back(all[steps[j].id].tag);
            flag(BANK_CONFLICT, 1, 1, pair, t, t + 4);
            steps[j].dropped = 1;
          end else begin
            flag_tag(BANK_CONFLICT, 0, all[steps[j].id].tag, t, t + 4);
            steps[j].sure = 0;
          end
        end
      end

      // Staged lanes of one window replay together, so they meet at the banks
      // later; the flag's time is not known.
      for (int j = 0; j < steps.size(); j++) begin
        if (steps[j].present || steps[j].maybe || steps[j].dropped) continue;
        for (int i = 0; i < j; i++) begin
          if (steps[i].present || steps[i].maybe || steps[i].dropped) continue;
          if (steps[i].id != steps[j].id || steps[i].addr % 8 != steps[j].addr % 8) continue;
          flag_tag(BANK_CONFLICT, 0, all[steps[j].id].tag, t, t + 4);
          steps[j].sure = 0;
        end
      end

      // landing
      foreach (steps[j]) begin
        lane_landing_t land;
        land.id      = steps[j].id;
        land.tag     = all[steps[j].id].tag;
        land.walk    = steps[j].walk;
        land.present = steps[j].present;
        land.addr    = steps[j].addr;
        land.data    = steps[j].data;
        if (steps[j].present && steps[j].dropped) land.kind = LAND_NEVER;
        else if (steps[j].present && steps[j].sure) land.kind = LAND_MUST;
        else land.kind = LAND_MAY;
        landings.push_back(land);
        if (steps[j].dropped) continue;
        write_word(steps[j].addr, steps[j].data, all[steps[j].id], steps[j].staged, steps[j].sure, t);
        if (steps[j].present) last_kept = t;
      end
      if (lanes.size() != 0 && settle_at < t + QUIET) settle_at = t + QUIET;

      // replay, one row a cycle for the whole tile, in cycles without lanes;
      // the oldest bound window with rows takes each such cycle
      idle = lanes.size() == 0;
      begin
        agu_window first;
        first = null;
        foreach (all[id]) begin
          agu_window w;
          w = all[id];
          if (w.state != 1) continue;
          if (idle && t >= w.bind_from) w.replay_max++;
          if (rows_of(w) == 0) begin
            if (w.complete) retire(w, w.last_beat, t);
            continue;
          end
          if (first == null || w.bind_from < first.bind_from) first = w;
        end
        if (first != null && t > first.bind_at && idle) first.idle_seen++;
        if (first != null && first.idle_seen >= rows_of(first) + 4) begin
          drop_lanes(first);
          drained[first.id] = t;
          if (settle_at < t + QUIET) settle_at = t + QUIET;
          if (first.complete) retire(first, first.last_beat, t);
        end
      end
    endfunction

    // CONFIGURATION
    // Outcome of a test on a tag that retired or closed near the access:
    // 0 not armed, 1 armed, 2 free.
    local function int tag_armed(logic [7:0] tag, longint req, longint rsp);
      if (live[tag] != null) return 1;
      if (end_kind[tag] == 0) return 0;
      if (req >= end_hi[tag] + 4) return 0;
      return 2;
    endfunction

    local function int arm_outcome(logic [7:0] tag, longint req, longint rsp, output string cause);
      int a;
      int b;
      int recent;
      cause = "";
      if (!desc_valid[tag[6:0]]) begin
        cause = "slot not written since reset";
        return 1;
      end
      a = tag_armed(tag, req, rsp);
      b = tag_armed(tag ^ 8'h80, req, rsp);
      if (a == 1) begin
        cause = "tag armed";
        return 1;
      end
      if (b == 1) begin
        cause = "tag xor 0x80 armed";
        return 1;
      end
      recent = 0;
      foreach (all[id]) begin
        if (all[id].state == 1 && all[id].bind_at >= req - 1 && all[id].bind_from <= rsp + 1 && all[id].req < all[id].bind_from - 1) recent++;
      end
      if (waitq.size() >= ARM_QUEUE) begin
        cause = "eight windows waiting";
        return 1;
      end
      if (a == 2 || b == 2 || waitq.size() + recent >= ARM_QUEUE) begin
        cause = "retire or bind next to the arm";
        return 2;
      end
      return 0;
    endfunction

    local function void arm(logic [7:0] tag, longint req, longint rsp);
      agu_window w;
      int        c;
      int        s;
      w            = new();
      w.id         = next_id++;
      w.tag        = tag;
      s            = tag[6:0];
      w.desc       = desc_decode(desc_mem[s][0], desc_mem[s][1], desc_mem[s][2], desc_mem[s][3]);
      w.good       = desc_good(w.desc);
      w.total      = desc_beats(w.desc);
      w.taken      = 0;
      w.req        = req;
      w.rsp        = rsp;
      w.ctx        = -1;
      w.complete   = 0;
      w.tainted    = 0;
      w.end_lo     = -1000;
      w.end_hi     = -1000;
      w.replay_max = 0;
      for (int i = 0; i < 4; i++) if (!desc_known[s][i]) w.tainted = 1;
      if (w.tainted) lose_track($sformatf("tag %02h armed with descriptor words not written since reset", tag));
      if (last_seen[tag] >= req) begin
        w.tainted = 1;
        lose_track($sformatf("beat of tag %02h between its arm request and response", tag));
      end
      all[w.id] = w;
      live[tag] = w;
      if (settle_at < rsp + ARM_GAP + QUIET) settle_at = rsp + ARM_GAP + QUIET;
      c = -1;
      for (int i = 0; i < num_contexts; i++) begin
        if (ctx_win[i] == null && (c < 0 || ctx_free_hi[i] < ctx_free_hi[c])) c = i;
      end
      if (c < 0) begin
        w.state = 0;
        waitq.push_back(w);
        return;
      end
      w.state     = 1;
      w.ctx       = c;
      w.bind_from = req;
      w.bind_at   = (rsp + ARM_GAP > ctx_free_hi[c] + REUSE_GAP) ? rsp + ARM_GAP : ctx_free_hi[c] + REUSE_GAP;
      ctx_win[c]  = w;
      if (settle_at < w.bind_at + QUIET) settle_at = w.bind_at + QUIET;
      if (!w.good) close(w, w.bind_from, w.bind_at, DESC_BAD, 1);
    endfunction

    local function bit mapped(int addr);
      return addr < 'h200 || addr == REG_ARM || (addr >= REG_MAP && addr < REG_MAP + 8) ||
             addr == REG_STATUS || addr == REG_ERROR || addr == REG_ERROR_TAG;
    endfunction

    // A register read may sample the tile in any cycle from its request to its
    // response, so its value is fixed only when the traffic had settled by the
    // request. Flags and clears made by earlier accesses are already in place then.
    local function bit settled_since(longint req);
      return settled() && unsure == 0 && req >= settle_at;
    endfunction

    // Expected read data and the bits that the specification fixes now.
    local function void read_value(int addr, longint req, output logic [31:0] value, output logic [31:0] care,
                                   output string note);
      bit exact;
      exact = settled_since(req);
      value = 0;
      care  = exact ? '1 : '0;
      note  = "";
      if (addr < 'h200) begin
        int s;
        int w;
        s    = addr / 4;
        w    = addr % 4;
        care = '1;
        if (desc_valid[s]) begin
          value = desc_mem[s][w];
          if (!desc_known[s][w]) care = 0;
        end
      end else if (addr == REG_ARM) begin
        value = 32'(waitq.size());
      end else if (addr >= REG_MAP && addr < REG_MAP + 8) begin
        for (int b = 0; b < 32; b++) value[b] = live[32 * (addr - REG_MAP) + b] != null;
      end else if (addr == REG_STATUS) begin
        value[0]     = done();
        value[11:8]  = 4'(bound());
        value[22:16] = 7'(rows.size());
      end else if (addr == REG_ERROR) begin
        value = 32'(err_must);
        if (exact) care = ~32'(err_may);
      end else if (addr == REG_ERROR_TAG) begin
        // the tag field is not defined while bit 8 is clear
        if (exact) care = 32'hffff_ff00;
        if (tag_fixed) begin
          care  = exact ? '1 : '0;
          value = {23'b0, 1'b1, tag_value};
        end else if (events.size() != 0) begin
          logic [7:0] cands[$];
          bit         required;
          tag_candidates(cands, required);
          value = {23'b0, 1'b1, cands[0]};
          care  = 0;
          note  = "first window flag not fixed";
        end
      end
    endfunction

    // Candidate tags for ERROR_TAG, and whether a valid tag is required.
    local function void tag_candidates(output logic [7:0] cands[$], output bit required);
      longint first_hi;
      bit     any_must;
      any_must = 0;
      first_hi = 0;
      foreach (events[i]) if (events[i].must && (!any_must || events[i].hi < first_hi)) begin
        any_must = 1;
        first_hi = events[i].hi;
      end
      required = any_must;
      foreach (events[i]) begin
        if (any_must && events[i].lo > first_hi + QUIET) continue;
        for (int j = 0; j < events[i].tags.size(); j++) cands.push_back(events[i].tags[j]);
      end
    endfunction

    local function void error_cleared();
      if (err_must == 0 && err_may == 0) begin
        events.delete();
        tag_fixed = 0;
      end
    endfunction

    // Expected response to an access answered now; err_free marks an outcome the
    // specification leaves open, care the read data bits that are fixed.
    function void expect_cfg(bit write, logic [9:0] addr, logic [31:0] wdata, longint req, output bit err,
                             output logic [31:0] rdata, output logic [31:0] care, output bit err_free);
      int    a;
      string note;
      a        = addr;
      err      = 0;
      rdata    = 0;
      care     = '1;
      err_free = 0;
      if (!mapped(a)) begin
        err = 1;
      end else if (write && a < 'h200) begin
        int x;
        int y;
        x        = tag_armed(8'(a / 4), req, now);
        y        = tag_armed(8'((a / 4) | 'h80), req, now);
        err      = x == 1 || y == 1;
        err_free = !err && (x == 2 || y == 2);
      end else if (write && a == REG_ARM) begin
        int outcome;
        outcome  = arm_outcome(wdata[7:0], req, now, note);
        err      = outcome == 1;
        err_free = outcome == 2;
      end else if (write) begin
        err_free = a != REG_ERROR;
      end else begin
        read_value(a, req, rdata, care, note);
      end
    endfunction

    function bit cfg_access(bit write, logic [9:0] addr, logic [31:0] wdata, bit got_err, logic [31:0] got_rdata,
                            longint req, output string why);
      longint rsp;
      int     a;
      rsp       = now;
      a         = addr;
      why       = "";
      exp_err   = 0;
      exp_rdata = 0;
      exp_care  = '1;

      // unmapped addresses
      if (!mapped(a)) begin
        exp_err = 1;
        flag_plain(CFG_REFUSED, rsp);
        if (!got_err || got_rdata !== 0) begin
          why = $sformatf("unmapped %s at 0x%03h: err %0b rdata %08h, expected SLVERR and 0",
                          write ? "write" : "read", a * 4, got_err, got_rdata);
          return 0;
        end
        return 1;
      end

      // writes
      if (write) begin
        if (got_rdata !== 0) begin
          why = $sformatf("write at 0x%03h returned rdata %08h", a * 4, got_rdata);
          return 0;
        end
        if (a < 'h200) begin
          int s;
          int w;
          int x;
          int y;
          s = a / 4;
          w = a % 4;
          x = tag_armed(8'(s), req, rsp);
          y = tag_armed(8'(s | 'h80), req, rsp);
          if (x == 1 || y == 1) exp_err = 1;
          if ((x == 1 || y == 1) && !got_err) begin
            why = $sformatf("descriptor write to slot %0d word %0d accepted while its tag is armed", s, w);
            return 0;
          end
          if (x == 0 && y == 0 && got_err) begin
            why = $sformatf("descriptor write to free slot %0d word %0d refused", s, w);
            return 0;
          end
          if (got_err) begin
            flag_plain(CFG_REFUSED, rsp);
            return 1;
          end
          if (w < 3) begin
            hold[w]       = wdata;
            hold_known[w] = 1;
          end else begin
            for (int i = 0; i < 3; i++) begin
              desc_mem[s][i]   = hold[i];
              desc_known[s][i] = hold_known[i];
            end
            desc_mem[s][3]   = wdata;
            desc_known[s][3] = 1;
            desc_valid[s]    = 1;
          end
          return 1;
        end
        if (a == REG_ARM) begin
          string cause;
          int    outcome;
          outcome = arm_outcome(wdata[7:0], req, rsp, cause);
          exp_err = outcome == 1;
          if (outcome == 1 && !got_err) begin
            why = $sformatf("arm of tag %02h accepted, expected SLVERR (%s)", wdata[7:0], cause);
            return 0;
          end
          if (outcome == 0 && got_err) begin
            why = $sformatf("arm of tag %02h refused, expected OKAY", wdata[7:0]);
            return 0;
          end
          if (got_err) flag_plain(ARM_REFUSED, rsp);
          else arm(wdata[7:0], req, rsp);
          return 1;
        end
        if (a == REG_ERROR) begin
          if (got_err) begin
            why = "ERROR write refused";
            return 0;
          end
          err_must &= ~wdata[7:0];
          err_may  &= ~wdata[7:0];
          error_cleared();
          if (outputs_settle_at < rsp + 3) outputs_settle_at = rsp + 3;
          return 1;
        end
        // read-only registers: the specification does not say whether a write is refused
        if (got_err) flag_plain(CFG_REFUSED, rsp);
        return 1;
      end

      // reads
      begin
        logic [31:0] value;
        logic [31:0] care;
        string       note;
        read_value(a, req, value, care, note);
        exp_rdata = value;
        exp_care  = care;
        if (got_err) begin
          why = $sformatf("read at 0x%03h refused", a * 4);
          return 0;
        end
        if (((got_rdata ^ value) & care) != 0) begin
          why = $sformatf("read at 0x%03h: %08h, expected %08h (mask %08h)", a * 4, got_rdata, value, care);

          // follow the tile from here, so that one fault is reported once
          if (a == REG_ERROR) begin
            err_must = got_rdata[7:0];
            err_may  = 0;
          end
          if (a == REG_ERROR_TAG && got_rdata[8]) begin
            tag_fixed = 1;
            tag_value = got_rdata[7:0];
          end
          return 0;
        end
        if (a == REG_ERROR && care != 0) begin
          logic [7:0] found;
          found = got_rdata[7:0];
          for (int f = 0; f < 8; f++) begin
            if (err_may[f] && !found[f]) begin
              for (int i = events.size() - 1; i >= 0; i--) if (events[i].flag == f && !events[i].must) events.delete(i);
            end
          end
          err_must = found;
          err_may  = 0;
        end
        if (a == REG_ERROR_TAG && settled_since(req) && !tag_fixed) begin
          logic [7:0] cands[$];
          bit         required;
          bit         hit;
          tag_candidates(cands, required);
          if (cands.size() == 0 && got_rdata[8]) begin
            why = $sformatf("ERROR_TAG %03h valid with no window flag", got_rdata[8:0]);
            return 0;
          end
          if (required && !got_rdata[8]) begin
            why = "ERROR_TAG not valid after a window flag";
            return 0;
          end
          if (got_rdata[31:9] != 0) begin
            why = $sformatf("ERROR_TAG reserved bits %08h", got_rdata);
            return 0;
          end
          if (got_rdata[8]) begin
            hit = 0;
            foreach (cands[i]) if (cands[i] == got_rdata[7:0]) hit = 1;
            if (!hit) begin
              why = $sformatf("ERROR_TAG %02h, expected one of %p", got_rdata[7:0], cands);
              return 0;
            end
            tag_fixed = 1;
            tag_value = got_rdata[7:0];
          end else begin
            events.delete();
          end
        end
        return 1;
      end
    endfunction

    // QUERIES
    function bit settled();
      if (now < settle_at || now < outputs_settle_at) return 0;
      foreach (all[id]) if (all[id].state == 1 && rows_of(all[id]) != 0) return 0;
      return 1;
    endfunction

    function bit done();
      for (int t = 0; t < 256; t++) if (live[t] != null) return 0;
      return rows.size() == 0;
    endfunction

    function logic [255:0] window_map();
      logic [255:0] m;
      for (int t = 0; t < 256; t++) m[t] = live[t] != null;
      return m;
    endfunction

    function int waiting();
      return waitq.size();
    endfunction

    function int bound();
      int n;
      n = 0;
      foreach (ctx_win[c]) if (ctx_win[c] != null) n++;
      return n;
    endfunction

    function int staged_rows();
      return rows.size();
    endfunction

    function logic [7:0] error_must();
      return err_must;
    endfunction

    function logic [7:0] error_may();
      return err_may;
    endfunction

    // Kept beat in the tile's pipeline in this cycle: stat_done must be low.
    function bit beat_in_flight();
      return now <= last_kept + 5;
    endfunction

  endclass

  // GROUP INTERRUPT
  //
  // IRQ_ENABLE and the exchange-end term of irq, as seen at the group's pins.
  // core_edge() once a cycle with sync_req and cfg_clk_out after the edge, then
  // write() for an IRQ_ENABLE write whose response rose at that edge, and
  // cfg_reset() while cfg_rst_n is low. A core reset keeps the register.
  class agu_irq_model;

    logic [8:0] enable;
    bit         end_seen;            // the exchange end as the cfg half holds it
    bit         end_term;            // the exchange-end term of irq
    bit         sync_last;
    logic       clock_last;

    function new();
      end_seen   = 0;
      sync_last  = 0;
      clock_last = 1'b0;
      cfg_reset();
    endfunction

    function void cfg_reset();
      enable   = '0;
      end_term = 0;
    endfunction

    function void write(logic [31:0] data);
      enable = data[8:0];
    endfunction

    function logic [31:0] read();
      return {23'h0, enable};
    endfunction

    function bit tile_term(logic [7:0] stat_err);
      return |(enable[7:0] & stat_err);
    endfunction

    // The exchange end is taken at falling edges of cfg_clk and reaches irq at
    // the next rising edge, with the enable as it stood before that edge.
    function void core_edge(bit sync_req, logic cfg_clk_out);
      if (cfg_clk_out === 1'b1 && clock_last === 1'b0) end_term = enable[8] && end_seen;
      else if (cfg_clk_out === 1'b0 && clock_last === 1'b1) end_seen = sync_last;
      sync_last  = sync_req;
      clock_last = cfg_clk_out;
    endfunction

  endclass

endpackage
