diff -ru a/rtl/css_axis_in.sv b/rtl/css_axis_in.sv
--- a/rtl/css_axis_in.sv	2026-12-25 02:11:41.263268573 +0000
+++ b/rtl/css_axis_in.sv	2026-12-25 02:11:47.134743896 +0000
@@ -30,6 +30,7 @@
   output logic        front_end,
   output logic [53:0] front_rgb,
   output logic [15:0] framing_errors,
+  output logic        framing_errors_rise,
   output logic        upset
 );
 
@@ -349,6 +350,7 @@
 
   assign load_grant = grant_q;
   assign framing_errors = state.errors;
+  assign framing_errors_rise = count_error && state.errors != 16'hFFFF;
 
   // Credits never exceed what was handed out
   always_ff @(posedge clk) begin
diff -ru a/rtl/css_engine.sv b/rtl/css_engine.sv
--- a/rtl/css_engine.sv	2026-12-25 02:11:41.263441137 +0000
+++ b/rtl/css_engine.sv	2026-12-25 02:11:47.137546182 +0000
@@ -57,6 +57,7 @@
 
   logic                            loop_clk;
   logic                            loop_enable;
+  logic                            disagreement;
   logic [2:0][15:0]                weight;
   logic                            retire;
   logic                            accept;
@@ -102,7 +103,10 @@
 
   // Clock gate
   // Reset and a disagreement between copies also open the gate, so that both are acted on while the ring is idle.
-  assign loop_enable = busy || in_valid || reset || upset;
+  // The gate samples its enable well ahead of the gated registers' edge, so it opens on the disagreement itself
+  // as well as on the registered flag: an upset in an idle engine is then corrected at the first edge that the
+  // gate passes.
+  assign loop_enable = busy || in_valid || reset || upset || disagreement;
 
   css_clock_gate u_clock_gate (
     .clk        (clk),
@@ -225,11 +229,15 @@
   assign busy = |valid_q;
 
   // Registered in the unit, so that the flag leaves it from a flop
+  // The flag runs on the gated clock, so that it is raised at the edge that corrects the copies and once only.
   if (CONFIG_TMR) begin : upset_flag
-    always_ff @(posedge clk) begin
-      upset <= |valid_upset || |step_upset || slot_upset;
+    assign disagreement = |valid_upset || |step_upset || slot_upset;
+
+    always_ff @(posedge loop_clk) begin
+      upset <= disagreement;
     end
   end else begin : no_upset_flag
+    assign disagreement = 1'b0;
     assign upset = 1'b0;
   end
 
diff -ru a/rtl/css_status_sync.sv b/rtl/css_status_sync.sv
--- a/rtl/css_status_sync.sv	2026-12-25 02:11:41.263621004 +0000
+++ b/rtl/css_status_sync.sv	2026-12-25 02:13:32.387908728 +0000
@@ -3,7 +3,9 @@
 // acknowledge is seen low, then raises the request. The fabric side copies the held
 // register when it sees the request rise and acknowledges it. Transfers repeat without
 // pause. After a compute reset the compute side waits a guard time before it loads
-// the held register, so the fabric side has seen the old request fall.
+// the held register, so the fabric side has seen the old request fall. Each count has a
+// pending flag that is set when the count rises and travels with the next snapshot, and
+// the fabric side raises its interrupt events from those flags.
 module css_status_sync
   import css_product_pkg::*;
 (
@@ -11,7 +13,9 @@
   input  logic        reset,
   input  logic [31:0] stripes,
   input  logic [15:0] framing_errors,
+  input  logic        framing_errors_rise,
   input  logic [15:0] compute_upsets,
+  input  logic        compute_upsets_rise,
   output logic        upset_compute,
 
   input  logic        hclk,
@@ -37,17 +41,18 @@
   logic request_next;
   logic acknowledge_seen;
   logic start;
-  logic [63:0] held;
+  logic [1:0] pending;
+  logic [1:0] pending_next;
+  logic [65:0] held;
   logic request_send;
-  logic [3:0] compute_upset_flags;
+  logic [4:0] compute_upset_flags;
   logic held_upset;
 
   logic request_seen;
   logic acknowledge;
-  logic received;
   logic copy;
   logic [63:0] fabric_snapshot;
-  logic [4:0] fabric_state_next;
+  logic [3:0] fabric_state_next;
   logic acknowledge_send;
   logic [2:0] fabric_upset_flags;
 
@@ -94,14 +99,28 @@
     .upset  (compute_upset_flags[2])
   );
 
+  // Pending flags, set by a rise of their count and cleared when the held register takes them
+  assign pending_next = {compute_upsets_rise, framing_errors_rise} | (pending & ~{2{start}});
+
+  css_tmr_reg #(
+    .WIDTH (2)
+  ) u_pending (
+    .clk    (clk),
+    .reset  (reset),
+    .enable (1'b1),
+    .d      (pending_next),
+    .q      (pending),
+    .upset  (compute_upset_flags[4])
+  );
+
   // Held snapshot, never reset
   css_tmr_reg #(
-    .WIDTH (64)
+    .WIDTH (66)
   ) u_held (
     .clk    (clk),
     .reset  (1'b0),
     .enable (start),
-    .d      ({compute_upsets, framing_errors, stripes}),
+    .d      ({pending, compute_upsets, framing_errors, stripes}),
     .q      (held),
     .upset  (held_upset)
   );
@@ -134,19 +153,20 @@
   assign copy = request_seen & ~acknowledge;
 
   assign fabric_state_next[0] = request_seen;
-  assign fabric_state_next[1] = received | copy;
+  assign fabric_state_next[1] = copy & held[65];
   assign fabric_state_next[2] = copy;
-  assign fabric_state_next[3] = copy & received & (held[47:32] > fabric_framing_errors);
-  assign fabric_state_next[4] = copy & received & (held[63:48] > fabric_compute_upsets);
+  assign fabric_state_next[3] = copy & held[64];
 
+  // Bit 1 held the first copy's mark in release 1.3, and the upset event takes its place, so that the other bits
+  // keep their names in the released layout
   css_tmr_reg #(
-    .WIDTH (5)
+    .WIDTH (4)
   ) u_fabric_state (
     .clk    (hclk),
     .reset  (hreset),
     .enable (1'b1),
     .d      (fabric_state_next),
-    .q      ({upsets_rose, framing_rose, updated, received, acknowledge}),
+    .q      ({framing_rose, updated, upsets_rose, acknowledge}),
     .upset  (fabric_upset_flags[1])
   );
 
@@ -157,7 +177,7 @@
     .clk    (hclk),
     .reset  (hreset),
     .enable (copy),
-    .d      (held),
+    .d      (held[63:0]),
     .q      (fabric_snapshot),
     .upset  (fabric_upset_flags[2])
   );
diff -ru a/rtl/css_top.sv b/rtl/css_top.sv
--- a/rtl/css_top.sv	2026-12-25 02:11:41.263796403 +0000
+++ b/rtl/css_top.sv	2026-12-25 02:11:47.136830409 +0000
@@ -97,6 +97,7 @@
   logic                     front_in_end;
   logic [53:0]              front_in_rgb;
   logic [15:0]              framing_errors;
+  logic                     framing_errors_rise;
   logic                     input_upset;
   logic                     front_out_valid;
   logic                     front_flushed;
@@ -156,6 +157,7 @@
   logic                     compute_upset;
   logic [15:0]              compute_upsets;
   logic [15:0]              compute_upsets_next;
+  logic                     compute_upsets_rise;
   logic                     counter_upset;
   logic                     upsets_counted;
 
@@ -224,7 +226,9 @@
     .reset                 (core_reset),
     .stripes               (stripes),
     .framing_errors        (framing_errors),
+    .framing_errors_rise   (framing_errors_rise),
     .compute_upsets        (compute_upsets),
+    .compute_upsets_rise   (compute_upsets_rise),
     .upset_compute         (status_upset_compute),
     .hclk                  (hclk),
     .hreset                (hreset),
@@ -325,6 +329,7 @@
     .front_end      (front_in_end),
     .front_rgb      (front_in_rgb),
     .framing_errors (framing_errors),
+    .framing_errors_rise (framing_errors_rise),
     .upset          (input_upset)
   );
 
@@ -545,7 +550,8 @@
   end
 
   assign compute_upset = upsets_counted && (|stream_upsets || |control_upsets || |engine_upsets);
-  assign compute_upsets_next = compute_upset && compute_upsets != 16'hFFFF ? compute_upsets + 16'd1 : compute_upsets;
+  assign compute_upsets_rise = compute_upset && compute_upsets != 16'hFFFF;
+  assign compute_upsets_next = compute_upsets_rise ? compute_upsets + 16'd1 : compute_upsets;
 
   css_tmr_reg #(
     .WIDTH (16)
