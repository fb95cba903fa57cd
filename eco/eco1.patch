ECO 1: IRQ_ENABLE bit 8 enables the exchange end onto irq.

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
