ECO 1: IRQ_ENABLE bit 8 enables the exchange end onto irq, with the bench and reference model cases.

--- a/model/agu_model_pkg.sv
+++ b/model/agu_model_pkg.sv
@@ -1246,4 +1246,53 @@
 
   endclass
 
+  // GROUP INTERRUPT
+  //
+  // IRQ_ENABLE and the exchange-end term of irq, as seen at the group's pins.
+  // core_edge() once a cycle with sync_req and cfg_clk_out after the edge, then
+  // write() for an IRQ_ENABLE write whose response rose at that edge, and
+  // cfg_reset() while cfg_rst_n is low. A core reset keeps the register.
+  class agu_irq_model;
+
+    logic [8:0] enable;
+    bit         end_seen;            // the exchange end as the cfg half holds it
+    bit         end_term;            // the exchange-end term of irq
+    bit         sync_last;
+    logic       clock_last;
+
+    function new();
+      end_seen   = 0;
+      sync_last  = 0;
+      clock_last = 1'b0;
+      cfg_reset();
+    endfunction
+
+    function void cfg_reset();
+      enable   = '0;
+      end_term = 0;
+    endfunction
+
+    function void write(logic [31:0] data);
+      enable = data[8:0];
+    endfunction
+
+    function logic [31:0] read();
+      return {23'h0, enable};
+    endfunction
+
+    function bit tile_term(logic [7:0] stat_err);
+      return |(enable[7:0] & stat_err);
+    endfunction
+
+    // The exchange end is taken at falling edges of cfg_clk and reaches irq at
+    // the next rising edge, with the enable as it stood before that edge.
+    function void core_edge(bit sync_req, logic cfg_clk_out);
+      if (cfg_clk_out === 1'b1 && clock_last === 1'b0) end_term = enable[8] && end_seen;
+      else if (cfg_clk_out === 1'b0 && clock_last === 1'b1) end_seen = sync_last;
+      sync_last  = sync_req;
+      clock_last = cfg_clk_out;
+    endfunction
+
+  endclass
+
 endpackage
--- a/rtl/agu_axi_slave.sv
+++ b/rtl/agu_axi_slave.sv
@@ -24,6 +24,7 @@
 
   // INTERRUPT
   input  logic [7:0]  stat_err,           // core_clk registers
+  input  logic        exch_end,           // core_clk register
   output logic        irq,
 
   // BRIDGE
@@ -54,7 +55,7 @@
   logic [15:2] addr_q;
   logic [31:0] wdata_q;
   logic        strobe_full_q;
-  logic [7:0]  irq_enable_q;
+  logic [8:0]  irq_enable_q;
   logic        group;
   logic        at_status;
   logic        at_close;
@@ -98,7 +99,7 @@
       answer_resp = SLVERR;
     end else if (state_q == ACCEPT && at_irq_enable) begin
       answer = 1'b1;
-      answer_rdata = write_q ? '0 : {24'b0, irq_enable_q};
+      answer_rdata = write_q ? '0 : {23'b0, irq_enable_q};
     end else if (state_q == WAIT && fwd_done) begin
       answer = 1'b1;
       answer_rdata = fwd_rdata;
@@ -189,7 +190,7 @@
     if (!cfg_rst_n)
       irq_enable_q <= '0;
     else if (state_q == ACCEPT && at_irq_enable && write_q && !refuse)
-      irq_enable_q <= wdata_q[7:0];
+      irq_enable_q <= wdata_q[8:0];
   end
 
   // INTERRUPT
@@ -197,7 +198,7 @@
     if (!cfg_rst_n)
       irq <= 1'b0;
     else
-      irq <= |(irq_enable_q & stat_err);
+      irq <= |(irq_enable_q & {exch_end, stat_err});
   end
 
 endmodule
--- a/rtl/agu_bridge_core.sv
+++ b/rtl/agu_bridge_core.sv
@@ -17,6 +17,7 @@
   output logic [31:0]  ack_rdata,
   output logic         ack_err,
   output logic [7:0]   status_err,
+  output logic         status_end,
 
   // STATIONS
   output logic [7:0]   tile_req_valid,    // one bit for each tile
@@ -188,6 +189,7 @@
       ack_rdata <= rdata_next;
       ack_err <= err_next;
       status_err <= tile_err_next;
+      status_end <= rst_q && sync_req;
     end
   end
 
--- a/rtl/agu_group.sv
+++ b/rtl/agu_group.sv
@@ -131,6 +131,7 @@
   logic [7:0]        stat_done;
   logic [7:0]        stat_err;
   logic [7:0]        status_err;
+  logic              status_end;
   logic              closed;
 
   logic [7:0]        bridge_req_valid;
@@ -410,6 +411,7 @@
     .axi_rdata   (axi_rdata),
     .axi_rresp   (axi_rresp),
     .stat_err    (status_err),
+    .exch_end    (status_end),
     .irq         (irq),
     .fwd_valid   (fwd_valid),
     .fwd_group   (fwd_group),
@@ -465,6 +467,7 @@
     .ack_rdata      (link_rdata),
     .ack_err        (link_err),
     .status_err     (status_err),
+    .status_end     (status_end),
     .tile_req_valid (bridge_req_valid),
     .tile_req_write (bridge_req_write),
     .tile_req_addr  (bridge_req_addr),
@@ -696,8 +699,8 @@
   // The check waits for core_rst_n, since the registers are unknown before it.
   always @(posedge core_clk) begin
     if (core_rst_n && !$past(cfg_phase))
-      assert ({core_ready, core_linked, link_ack, link_rdata, link_err, status_err} ===
-              $past({core_ready, core_linked, link_ack, link_rdata, link_err, status_err}));
+      assert ({core_ready, core_linked, link_ack, link_rdata, link_err, status_err, status_end} ===
+              $past({core_ready, core_linked, link_ack, link_rdata, link_err, status_err, status_end}));
   end
 
   // Nor does the release stretch.
--- a/tb/agu_group_tb.sv
+++ b/tb/agu_group_tb.sv
@@ -310,7 +310,27 @@
   longint      cfg_quiet_until = -1;       // cfg outputs low up to this cycle after a hold
   bit          ready_watch = 0;
   longint      ready_edge = -1;            // edge that first raised an AXI ready while watched
-  logic [7:0]  irq_enable_shadow = '0;
+  logic [8:0]  irq_enable_shadow = '0;
+
+  // EXCHANGE END ON IRQ
+  agu_model_pkg::agu_irq_model irq_model = new();
+  logic        irq_sync_last = 1'b0;
+  logic        irq_bvalid_last = 1'b0;
+  bit          irq_high_last = 0;
+  bit          end_expect_last = 0;
+  longint      end_cause_edge = -1;
+  string       end_cause = "nothing";
+  bit          end_cause_sync = 0;
+  bit          end_cause_rising = 0;
+  bit          episode_open = 0;          // irq and the model disagree
+  bit          episode_by_model = 0;      // the model changed first
+  bit          episode_expect = 0;
+  bit          episode_reported = 0;
+  longint      episode_edge = 0;
+  longint      episode_cause_edge = 0;
+  string       episode_cause;
+  bit [1:0]    end_rise_phases = '0;      // bit 1: sync_req rose at a cfg_clk_out rising edge
+  bit [1:0]    end_fall_phases = '0;
 
   // RANDOM
   function automatic int unsigned next_random();
@@ -836,7 +856,7 @@
                      expect_response));
     end
     if (!aborted && response == OKAY && strobe == 4'hf && address[15:2] == IRQ_ENABLE[15:2]) begin
-      irq_enable_shadow = data[7:0];
+      irq_enable_shadow = data[8:0];
     end
   endtask
 
@@ -1284,10 +1304,6 @@
                                                    cycle < last_beat_edge + 8)) begin
       fail($sformatf("sync_req high before the last landing (last beat sampled at cycle %0d)", last_beat_edge));
     end
-    if (powered && irq === 1'b1 &&
-        (irq_must_be_low || (irq_enable_shadow == 0 && cycle > irq_enable_changed + 8))) begin
-      fail($sformatf("irq high with no enabled error (enable 0x%02h since cycle %0d)", irq_enable_shadow, irq_enable_changed));
-    end
 
     // Once through the synchronizer, a core reset holds the read and AXI readies low.
     if (core_reset_low && cycle >= core_reset_fall + 8) begin
@@ -1302,6 +1318,130 @@
     end
   endtask
 
+  // IRQ MONITOR
+  // Sampled at the falling edge of core_clk, so every value is the one its pins took at the
+  // rising edge numbered cycle. The model gives the exchange-end term exactly. A tile's error
+  // term is timed only loosely, so irq high is judged only while no enabled tile can be
+  // flagged, while irq low is judged whenever the exchange-end term holds it high.
+  always @(negedge core_clk) monitor_irq();
+
+  function automatic bit tile_irq_quiet();
+    return irq_must_be_low || (irq_enable_shadow[7:0] == 0 && cycle > irq_enable_changed + 8);
+  endfunction
+
+  task automatic monitor_irq();
+    bit expected;
+    bit high;
+    bit judged;
+    bit mismatch;
+    bit sync;
+
+    // causes of a change of the exchange-end term
+    sync = (sync_req === 1'b1);
+    irq_model.core_edge(sync, cfg_clk_out);
+    if (sync != irq_sync_last) begin
+      end_cause_edge = cycle;
+      end_cause_sync = 1;
+      end_cause_rising = (cfg_clk_out === 1'b1);
+      end_cause = sync ? "sync_req rose" : "sync_req fell";
+      end_cause = {end_cause, end_cause_rising ? string'(" at a cfg_clk_out rising edge") :
+                   string'(" at a cfg_clk_out falling edge")};
+      if (core_reset_low) end_cause = {end_cause, " (core reset)"};
+    end
+    if (axi_bvalid === 1'b1 && irq_bvalid_last !== 1'b1 && cfg_rst_n === 1'b1 && write_track.size() != 0) begin
+      access_t access;
+      access = write_track[0];
+      if (access.address[15:2] == IRQ_ENABLE[15:2] && access.strobe == 4'hf && axi_bresp === OKAY) begin
+        if (irq_model.enable[8] != access.data[8]) begin
+          end_cause_edge = cycle;
+          end_cause_sync = 0;
+          end_cause = $sformatf("the write response of IRQ_ENABLE = 0x%03h", access.data[8:0]);
+        end
+        irq_model.write(access.data);
+      end
+
+      // the arm that ends the exchange has lowered irq by its own write response
+      if (!access.address[15] && access.address[11:0] == ARM && access.strobe == 4'hf && powered &&
+          cycle > cfg_quiet_until && tile_irq_quiet() && irq === 1'b1) begin
+        fail($sformatf("irq high at the write response of an arm to tile %0d (IRQ_ENABLE 0x%03h, sync_req fell %0d cycles before)",
+                       access.address[14:12], irq_model.enable, cycle - end_cause_edge));
+      end
+    end
+    irq_sync_last = sync;
+    irq_bvalid_last = axi_bvalid;
+    if (cfg_rst_n !== 1'b1) irq_model.cfg_reset();
+
+    expected = irq_model.end_term;
+    high = (irq === 1'b1);
+    judged = powered && cfg_rst_n === 1'b1 && cycle > cfg_quiet_until;
+    mismatch = judged && ((high && !expected && tile_irq_quiet()) || (!high && expected));
+    if (!judged) episode_open = 0;
+
+    if (mismatch && !episode_open) begin
+      episode_open = 1;
+      episode_reported = 0;
+      episode_edge = cycle;
+      episode_by_model = (expected != end_expect_last);
+      episode_expect = expected;
+      episode_cause = end_cause;
+      episode_cause_edge = end_cause_edge;
+    end else if (!mismatch && episode_open) begin
+      episode_open = 0;
+      if (!episode_reported) report_irq_episode(expected, high);
+    end else if (episode_open && !episode_reported && cycle > episode_edge + 20) begin
+      episode_reported = 1;
+      if (episode_by_model) begin
+        fail($sformatf("irq did not %s within 20 cycles after %s, expected %0d cycles after it",
+                       episode_expect ? "rise" : "fall", episode_cause, episode_edge - episode_cause_edge));
+      end else if (high) begin
+        fail($sformatf("irq high with no enabled error and no enabled exchange end (IRQ_ENABLE 0x%03h, sync_req %b, since cycle %0d)",
+                       irq_model.enable, sync_req, episode_edge));
+      end else begin
+        fail($sformatf("irq low with IRQ_ENABLE[8] set and the exchange ended (sync_req %b, since cycle %0d)",
+                       sync_req, episode_edge));
+      end
+    end
+
+    // exact changes, for the log and the phase count
+    if (judged && !mismatch && !episode_open && expected != end_expect_last && high == expected && high != irq_high_last) begin
+      $display("irq: %s %0d cycles after %s", high ? "rose" : "fell", cycle - end_cause_edge, end_cause);
+      if (end_cause_sync && high) end_rise_phases[end_cause_rising] = 1;
+      if (end_cause_sync && !high) end_fall_phases[end_cause_rising] = 1;
+    end
+    end_expect_last = expected;
+    irq_high_last = high;
+  endtask
+
+  function automatic void report_irq_episode(bit expected, bit high);
+    string change;
+    if (episode_by_model && high == episode_expect) begin
+      change = high ? "rose" : "fell";
+      fail($sformatf("irq %s %0d cycles after %s, expected %0d", change, cycle - episode_cause_edge, episode_cause,
+                     episode_edge - episode_cause_edge));
+    end else if (episode_by_model) begin
+      fail($sformatf("irq did not %s after %s, expected %0d cycles after it", episode_expect ? "rise" : "fall",
+                     episode_cause, episode_edge - episode_cause_edge));
+    end else if (expected != episode_expect && end_cause_edge <= episode_edge) begin
+      change = episode_expect ? "fell" : "rose";
+      fail($sformatf("irq %s %0d cycles after %s, expected %0d", change, episode_edge - end_cause_edge, end_cause,
+                     cycle - end_cause_edge));
+    end else if (!episode_expect) begin
+      fail($sformatf("irq high with no enabled error and no enabled exchange end (IRQ_ENABLE 0x%03h, sync_req %b, cycles %0d to %0d)",
+                     irq_model.enable, sync_req, episode_edge, cycle - 1));
+    end else begin
+      fail($sformatf("irq low with IRQ_ENABLE[8] set and the exchange ended (cycles %0d to %0d)", episode_edge, cycle - 1));
+    end
+  endfunction
+
+  // IRQ_ENABLE as the model holds it
+  task automatic expect_irq_enable(string when);
+    logic [31:0] data;
+    axi_read(IRQ_ENABLE, data, OKAY);
+    if (data !== irq_model.read()) begin
+      fail($sformatf("IRQ_ENABLE read 0x%08h %s, expected 0x%08h", data, when, irq_model.read()));
+    end
+  endtask
+
   // RESETS
   task automatic power_on_reset();
     core_rst_n = 1'b0;
@@ -1757,6 +1897,35 @@
     span = last_beat_edge - first_beat_edge + 1;
     if (landed_checked != 32 * span) fail("cfgreset: the exchange did not land in full across the cfg resets");
 
+    // a cfg reset with irq held high by the exchange end
+    axi_write(IRQ_ENABLE, 32'h100, OKAY);
+    wait_cycles(8);
+    if (irq !== 1'b1) fail("irq low at the exchange end with IRQ_ENABLE[8] set");
+    assert_cfg_reset();
+    wait_cycles(16);
+    release_cfg_reset();
+    begin
+      longint rise;
+      int accepts;
+      rise = cycle;
+      accepts = ar_accepts;
+      expect_irq_enable("after a cfg reset");
+      if (ar_accepts == accepts || last_ar_accept - rise > 24) begin
+        fail($sformatf("first read after the cfg reset accepted %0d cycles after cfg_rst_n rose", last_ar_accept - rise));
+      end
+    end
+    repeat (40) begin
+      @(negedge core_clk);
+      if (sync_req !== 1'b1) begin
+        fail("sync_req fell at a cfg reset");
+        break;
+      end
+      if (irq !== 1'b0) begin
+        fail("irq high after a cfg reset with sync_req still high");
+        break;
+      end
+    end
+
     // the shortest cfg reset, two cfg_clk cycles, still clears IRQ_ENABLE
     axi_write(IRQ_ENABLE, 32'h3c, OKAY);
     assert_cfg_reset();
@@ -1779,6 +1948,41 @@
     // data that must stay in the landing memory through the reset
     run_exchange(2, 200, 1024, 1, elements, span);
 
+    // A core reset keeps IRQ_ENABLE and lowers sync_req, and irq follows sync_req. The second
+    // reset starts one cycle later against cfg_clk_out, so sync_req falls at the other phase.
+    axi_write(IRQ_ENABLE, 32'h1ff, OKAY);
+    wait_cycles(8);
+    if (irq !== 1'b1) fail("irq low at the exchange end with IRQ_ENABLE[8] set");
+    end_fall_phases = '0;
+    for (int delay = 0; delay < 2; delay++) begin
+      if (delay > 0) begin
+        close_exchange();
+        wait_sync(40);
+        wait_cycles(8);
+        if (irq !== 1'b1) fail("irq low at the exchange end after a core reset with IRQ_ENABLE[8] kept");
+      end
+      @(posedge cfg_clk_out);
+      repeat (delay) @(posedge core_clk);
+      assert_core_reset();
+      wait_cycles(8);
+      accepts = ar_accepts;
+      fork
+        expect_irq_enable("after a core reset");
+      join_none
+      wait_cycles(4);
+      release_core_reset();
+      while (ar_accepts == accepts && cycle < core_reset_rise + 60) @(posedge core_clk);
+      if (ar_accepts == accepts || last_ar_accept > core_reset_rise + 24) begin
+        fail("IRQ_ENABLE read offered during the core reset not accepted within 24 cycles after it");
+      end
+      wait_cycles(30);
+      if (sync_req !== 1'b0 || irq !== 1'b0) begin
+        fail($sformatf("sync_req %b irq %b after a core reset, with the exchange not closed", sync_req, irq));
+      end
+    end
+    $display("corereset: irq falls seen after sync_req fell at phases %b (bit 1 rising)", end_fall_phases);
+    axi_write(IRQ_ENABLE, 32'hff, OKAY);
+
     exchange_id++;
     legal_plan(0, 400, 0);
     begin_count(exchange_id);
@@ -1880,7 +2084,9 @@
     end
 
     // both resets together, released at one edge, one after the other, or before the divider stops
-    joint_reset(0, 20, 0, 0);
+    close_exchange();
+    wait_sync(40);
+    joint_reset(0, 20, 0, 0, 1);
     joint_reset(1, 12, 0, 1);
     joint_reset(0, 12, 0, 20);
     joint_reset(0, 12, 30, 0);
@@ -1896,21 +2102,22 @@
   // `edges` edges. Each pin rises its lag in edges after the first one to rise. A read of
   // IRQ_ENABLE waits from the start, so the first AXI ready shows when the cfg domain is out of
   // reset and the core half is idle.
-  task automatic joint_reset(int cfg_lead, int edges, int core_lag, int cfg_lag);
+  task automatic joint_reset(int cfg_lead, int edges, int core_lag, int cfg_lag, bit ended = 0);
     longint first_high;
     int     held_expected;
     longint exit_low;
     longint exit_high;
 
-    axi_write(IRQ_ENABLE, 32'h0000_005a, OKAY);
+    axi_write(IRQ_ENABLE, 32'h0000_015a, OKAY);
     wait_cycles(10);
+    if (ended && irq !== 1'b1) fail("irq low at the exchange end with IRQ_ENABLE[8] set, before the joint reset");
     @(negedge core_clk);
     lower_cfg_reset();
     repeat (cfg_lead) @(negedge core_clk);
     lower_core_reset();
     divider_held_edges = 0;
     fork
-      axi_expect(IRQ_ENABLE, 32'h0);
+      expect_irq_enable("after the joint reset");
       begin
         repeat (edges) @(negedge core_clk);
         first_high = cycle + 1;
@@ -2019,6 +2226,72 @@
     release_core_reset();
     wait_cycles(100);
     axi_expect(GROUP_STATUS, 32'h0000_00ff, 32'h0003_ffff);
+
+    // EXCHANGE END ON IRQ
+    // The last beat moves by one cycle between the first two exchanges, so that sync_req rises
+    // at both phases of cfg_clk_out.
+    end_rise_phases = '0;
+    axi_write(IRQ_ENABLE, 32'h100, OKAY);
+    end_exchange_at(0);
+    if (irq !== 1'b1) fail("irq low at the exchange end with IRQ_ENABLE[8] set");
+
+    // the handler clears bit 8, then sets it again before the next arm
+    axi_write(IRQ_ENABLE, 32'h000, OKAY);
+    wait_cycles(6);
+    if (irq !== 1'b0) fail("irq high after IRQ_ENABLE[8] was cleared");
+    axi_write(IRQ_ENABLE, 32'h100, OKAY);
+    wait_cycles(6);
+    if (irq !== 1'b1) fail("irq low after IRQ_ENABLE[8] was set again with sync_req high");
+
+    // the next arm lowers sync_req and irq
+    end_exchange_at(1);
+    if (irq !== 1'b1) fail("irq low at the exchange end with IRQ_ENABLE[8] set");
+    if (end_rise_phases == 2'b00) begin
+      fail("exchange end: no irq rise checked after a rise of sync_req");
+    end else if (end_rise_phases != 2'b11) begin
+      fail($sformatf("exchange end: irq rise checked only after sync_req rose at a cfg_clk_out %s edge",
+                     end_rise_phases[1] ? string'("rising") : string'("falling")));
+    end
+
+    // bit 8 set after the next arm's response waits for the following exchange end
+    axi_write(IRQ_ENABLE, 32'h000, OKAY);
+    end_exchange_at(1, 1);
+    if (irq !== 1'b1) fail("irq low at the exchange end with IRQ_ENABLE[8] set after the arm");
+
+    // with bit 8 clear the exchange end leaves irq low
+    axi_write(IRQ_ENABLE, 32'h0ff, OKAY);
+    end_exchange_at(0);
+    if (irq !== 1'b0) fail("irq high at the exchange end with IRQ_ENABLE[8] clear");
+    $display("sync: irq rises seen after sync_req rose at phases %b, falls at phases %b (bit 1 rising)",
+             end_rise_phases, end_fall_phases);
+  endtask
+
+  // One window of eight beats in tile 0, armed and closed before its beats, which start `delay`
+  // cycles after a rising edge of cfg_clk_out, so that the last landing raises sync_req.
+  task automatic end_exchange_at(int delay, bit enable_after_arm = 0);
+    exchange_window w;
+    exchange_id++;
+    plan.delete();
+    w = new_window(8'h45, 0, 1, 0, 8, 8'h01);
+    make_linear(16'h700, 3, 8, w.desc[0]);
+    build_schedule(8);
+    begin_count(exchange_id);
+    write_plan_descriptors();
+    arm(0, w.tag);
+    if (irq !== 1'b0) fail("irq high after the arm's write response");
+    if (enable_after_arm) begin
+      axi_write(IRQ_ENABLE, 32'h100, OKAY);
+      wait_cycles(6);
+      if (irq !== 1'b0) fail("irq high after IRQ_ENABLE[8] was set with the exchange not ended");
+    end
+    close_exchange();
+    @(posedge cfg_clk_out);
+    repeat (delay) @(posedge core_clk);
+    @(negedge core_clk);
+    schedule_now = 1;
+    wait_schedule_done();
+    wait_sync(40);
+    wait_cycles(8);
   endtask
 
   // ERRORS THROUGH AXI
@@ -2076,8 +2349,8 @@
     axi_write(IRQ_ENABLE, 32'hff, SLVERR, 4'h7);
     axi_write(IRQ_ENABLE, 32'hff, SLVERR, 4'h0);
     axi_write(IRQ_ENABLE, 32'hff, SLVERR, 4'he);
-    axi_expect(IRQ_ENABLE, 32'h5a);
-    axi_expect(IRQ_ENABLE | 16'h3, 32'h5a);
+    axi_expect(IRQ_ENABLE, 32'h15a);
+    axi_expect(IRQ_ENABLE | 16'h3, 32'h15a);
     axi_write(EXCH_CLOSE, 32'h1, SLVERR, 4'h1);
     axi_write(GROUP_STATUS, 32'hffff_ffff, SLVERR);
     axi_expect(EXCH_CLOSE, 32'h0, 32'hffff_ffff, SLVERR);
@@ -2090,7 +2363,7 @@
         axi_write(unmapped[i], 32'hffff_ffff, SLVERR);
       end
     end
-    axi_expect(IRQ_ENABLE, 32'h5a);
+    axi_expect(IRQ_ENABLE, 32'h15a);
     make_linear(16'h020, 3, 4, desc);
     for (int word = 0; word < 3; word++) axi_write(desc_address(0, 9, word), desc[word], OKAY);
     axi_write(desc_address(0, 9, 3), desc[3], SLVERR, 4'he);
@@ -2301,6 +2574,45 @@
     close_exchange();
     wait_sync(40);
     read_back_all();
+
+    // a tile error and the exchange end hold irq together
+    irq_must_be_low = 0;
+    axi_write(tile_address(3, 12'h850), 32'h1, SLVERR);
+    set_irq_enable_end(9'h108);
+    if (irq !== 1'b1) fail("irq low with tile 3 flagged and enabled and the exchange end enabled");
+    clear_errors(3);
+    irq_stays_high(20, "tile 3's error was cleared with the exchange end still enabled");
+    irq_must_be_low = 1;
+    set_irq_enable_end(9'h008);
+    if (irq !== 1'b0) fail("irq high with tile 3's error cleared and IRQ_ENABLE[8] clear");
+    irq_must_be_low = 0;
+    axi_write(tile_address(3, 12'h850), 32'h1, SLVERR);
+    set_irq_enable_end(9'h108);
+    axi_write(IRQ_ENABLE, 32'h008, OKAY);
+    irq_stays_high(20, "IRQ_ENABLE[8] was cleared with tile 3's error enabled and flagged");
+    set_irq_enable_end(9'h108);
+    arm(3, 8'h7f, SLVERR);
+    irq_stays_high(20, "the arm lowered sync_req with tile 3's error enabled and flagged");
+    clear_errors(3);
+    wait_cycles(12);
+    if (irq !== 1'b0) fail("irq high after tile 3's flags were cleared, the exchange no longer ended");
+    irq_must_be_low = 1;
+    set_irq_enable(8'h00);
+  endtask
+
+  task automatic set_irq_enable_end(logic [8:0] enable);
+    axi_write(IRQ_ENABLE, {23'h0, enable}, OKAY);
+    wait_cycles(12);
+  endtask
+
+  task automatic irq_stays_high(int cycles, string when);
+    repeat (cycles) begin
+      @(negedge core_clk);
+      if (irq !== 1'b1) begin
+        fail($sformatf("irq fell when %s", when));
+        break;
+      end
+    end
   endtask
 
   // While one exchange runs, the next one's descriptors are written to free slots, with status reads,
@@ -2312,7 +2624,16 @@
     longint span;
     int order [8][$];
     irq_must_be_low = 1;
-    axi_write(IRQ_ENABLE, 32'hff, OKAY);
+
+    // IRQ_ENABLE bits 8:0 read back as written, bits 31:9 read 0
+    begin
+      logic [31:0] values [5];
+      values = '{32'hffff_ffff, 32'hffff_fe00, 32'h0000_0100, 32'h5555_55aa, 32'h0000_00ff};
+      foreach (values[i]) begin
+        axi_write(IRQ_ENABLE, values[i], OKAY);
+        expect_irq_enable($sformatf("after writing 0x%08h", values[i]));
+      end
+    end
 
     legal_plan(0, 320, 1024);
     next_plan = plan;
