--- a/rtl/duc.sv
+++ b/rtl/duc.sv
@@ -76,7 +76,9 @@
   );
 
   // The AHB root only takes the scan override; its second input never runs.
-  duc_clock_switch u_ahb_switch (
+  duc_clock_switch #(
+    .HAS_B (1'b0)
+  ) u_ahb_switch (
     .clk_a        (hclk),
     .clk_b        (1'b0),
     .clk_scan     (scan_clk),
--- a/rtl/duc_clock_switch.sv
+++ b/rtl/duc_clock_switch.sv
@@ -5,10 +5,14 @@
 // off for two of its own edges. Each input passes an ICG whose latch changes
 // only while that clock is low, so no pulse is ever cut short, and one AO211
 // (u_out) combines the two gated clocks with scan_clk under scan_mode.
-// arst_n clears the b side at once and asks for a like a select of a, so a
-// reset in any state hands over with the same break as a switch.
-// sel_b must stay put until sel_b_active has followed it.
-module duc_clock_switch (
+// arst_n asks for a like a select of a, so a reset in any state hands over
+// with the same break as a switch. Both enables change only on an edge of
+// their own clock while it runs, also in reset.
+// sel_b must stay put until sel_b_active has followed it. HAS_B = 0 builds
+// a root whose b input never runs, with the b side held off.
+module duc_clock_switch #(
+  parameter bit HAS_B = 1'b1
+) (
   input  logic clk_a,
   input  logic clk_b,
   input  logic clk_scan,
@@ -30,32 +34,76 @@
   logic a_request;
   logic b_request;
   logic reset_request;
+  logic a_clear_n;
 
   assign a_request = ~sel_b & ~b_enable;
   assign b_request = sel_b & ~a_enable;
   assign reset_request = ~arst_n & ~b_enable;
 
-  // Clock a domain. The a flops have no asynchronous reset on purpose: an
-  // a_enable set by arst_n can start an a pulse right behind b's last one.
-  // Reset reaches a only through the request, so a waits for two of its own
-  // edges after b's enable has fallen, and the a flops need no start value.
-  always_ff @(posedge clk_a) begin
-    a_stage0 <= a_request | reset_request;
-    a_enable <= a_stage0;
-  end
+  // Clock a domain. Reset reaches a through the request, so a waits for two
+  // of its own edges after b's enable has fallen. The clear holds a off while
+  // b is enabled in reset. After any reachable state a is off then already,
+  // so the clear changes nothing. It matters only at power-up, where every
+  // flop starts at random: it keeps the two enables from being set together
+  // before the first clock edge.
+  assign a_clear_n = arst_n | ~b_enable;
 
-  // Clock b domain. An asynchronous clear of b_enable cuts no pulse, because
-  // the ICG latch holds the enable while clk_b is high. Only a clear inside
-  // the latch's setup window before a rising clk_b can leave it metastable,
-  // as with any clock stopped by an asynchronous reset.
-  always_ff @(posedge clk_b or negedge arst_n) begin
-    if (!arst_n) begin
-      b_stage0 <= 1'b0;
-      b_enable <= 1'b0;
+  always_ff @(posedge clk_a or negedge a_clear_n) begin
+    if (!a_clear_n) begin
+      a_stage0 <= 1'b0;
+      a_enable <= 1'b0;
     end else begin
-      b_stage0 <= b_request;
-      b_enable <= b_stage0;
+      a_stage0 <= a_request | reset_request;
+      a_enable <= a_stage0;
+    end
+  end
+
+  // Clock b domain. arst_n clears only the first stage. b_enable then falls
+  // on the next clk_b edge, right after the ICG latch has closed, so that
+  // edge's pulse ends in full and the latch never sees its enable move near
+  // a rising edge. An asynchronous clear of b_enable by arst_n could land in
+  // the latch's setup and hold window and cut a pulse.
+  //
+  // A b input that has stopped, low, cannot clear its enable, and a would
+  // then stay off for good. The a side therefore counts six of its own edges
+  // in reset (a_wait) and then clears b_enable asynchronously. A running b
+  // input has cleared it after two of its edges, which is well before that,
+  // so the clear changes nothing, and with b stopped low the ICG latch is
+  // open and its output stays low.
+  logic [5:0] a_wait;
+  logic b_stop_n;
+
+  if (HAS_B) begin : g_b
+    always_ff @(posedge clk_a or posedge arst_n) begin
+      if (arst_n) begin
+        a_wait <= '0;
+      end else begin
+        a_wait <= {a_wait[4:0], 1'b1};
+      end
+    end
+
+    assign b_stop_n = ~a_wait[5];
+
+    always_ff @(posedge clk_b or negedge arst_n) begin
+      if (!arst_n) begin
+        b_stage0 <= 1'b0;
+      end else begin
+        b_stage0 <= b_request;
+      end
+    end
+
+    always_ff @(posedge clk_b or negedge b_stop_n) begin
+      if (!b_stop_n) begin
+        b_enable <= 1'b0;
+      end else begin
+        b_enable <= b_stage0;
+      end
     end
+  end else begin : g_no_b
+    assign a_wait = '0;
+    assign b_stop_n = 1'b1;
+    assign b_stage0 = 1'b0;
+    assign b_enable = 1'b0;
   end
 
   // Gated inputs, both off in scan mode
--- a/rtl/duc_regs.sv
+++ b/rtl/duc_regs.sv
@@ -92,6 +92,20 @@
   assign hreadyout = ready;
   assign hresp     = 1'b0;
 
+  // Reset levels
+  //
+  // ahb_rst_n and ahb_radio_rst_n fall asynchronously. The write strobes and
+  // the wait states see them only through these flops, so a fall inside the
+  // cycle that completes a write reaches every register behind them at one
+  // edge, and the write lands whole or not at all.
+  logic ahb_rst_level;
+  logic radio_rst_level;
+
+  always_ff @(posedge clk) begin
+    ahb_rst_level   <= ahb_rst_n;
+    radio_rst_level <= ahb_radio_rst_n;
+  end
+
   // Write strobes
   logic       write_done;
   logic       capture_carrier;
@@ -101,7 +115,7 @@
   logic [3:0] write_place;
   logic [3:0] write_cfg;
 
-  assign write_done      = data_done & capture_write & ahb_rst_n;
+  assign write_done      = data_done & capture_write & ahb_rst_level;
   assign capture_carrier = capture_addr[9:4] == CARRIER_BLOCK;
   assign capture_index   = capture_addr[3:2];
   assign write_ctrl      = write_done & (capture_addr == WORD_CTRL);
@@ -129,7 +143,7 @@
 
   // A write to CTRL or CFG_c also waits while the radio side is in reset,
   // because the copy it loads is held cleared until then.
-  assign next_wait = ~ahb_rst_n | (next_write & (next_is_ctrl | next_is_cfg) & (~ahb_radio_rst_n | next_target_busy));
+  assign next_wait = ~ahb_rst_level | (next_write & (next_is_ctrl | next_is_cfg) & (~radio_rst_level | next_target_busy));
 
   // Shadow registers, cleared by hresetn
   logic [3:0][11:0] place_first;
--- a/rtl/duc_sched.sv
+++ b/rtl/duc_sched.sv
@@ -289,10 +289,22 @@
 
   assign open_ready = next_valid && next_sent && horizon_diff <= 16'sd6144 && slot_free_any;
 
+  // Silent symbols are passed over only within HORIZON, like a sent one's
+  // admission. The compare is registered to keep the subtract out of the
+  // take path. The flag is set only while next_valid is and falls in the
+  // cycle after a take, and one cycle old it still holds for the same symbol,
+  // since the drain only moves forward. After a stop or a reset begins it can
+  // stay set for one cycle, in which the timing ignores a take.
+  logic in_horizon;
+
+  always_ff @(posedge clk) begin
+    in_horizon <= next_valid && !take && horizon_diff <= 16'sd6144;
+  end
+
   // The selection is also held in the cycle that decides the load, so that the
   // slot copies exactly the settings that made the decision. Otherwise a
   // transfer landing in that cycle could give the slot a count of 0.
-  assign take = (load_state == L_IDLE && next_valid && !next_sent) || (load_state == L_ASSIGN);
+  assign take = (load_state == L_IDLE && !next_sent && in_horizon) || (load_state == L_ASSIGN);
   assign opening = (load_state == L_IDLE) ? open_ready : (load_state != L_OPEN && load_state != L_QUEUE);
   assign pair_start = load_state == L_PAIR;
   assign create = load_state == L_PAIR && retry == 4'd0;
--- a/design.json
+++ b/design.json
@@ -98,7 +98,8 @@
       "+test=reset",
       "+test=hreset",
       "+test=settings",
-      "+test=split"
+      "+test=split",
+      "+test=counts"
     ]
   },
   "spec": "doc/plan.rst",
