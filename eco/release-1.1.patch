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
