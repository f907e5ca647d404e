The progress pulses of the half-clock logic are ignored in epoch_ctrl while the half copy of the core reset is set
(design review F21). Applied by flow/eco.mk after short_reset_hold.patch.

diff --git a/rtl/epoch_ctrl.sv b/rtl/epoch_ctrl.sv
index e19ab7d..aa70663 100644
--- a/rtl/epoch_ctrl.sv
+++ b/rtl/epoch_ctrl.sv
@@ -9,6 +9,7 @@ module epoch_ctrl
 (
   input  logic                         core_clk,
   input  logic                         core_rst,
+  input  logic                         half_rst,
   // A hold at count 15 during an align event would look like several rotation starts in rot, so
   // only the lead count is used
   /* verilator lint_off UNUSEDSIGNAL */
@@ -55,6 +56,9 @@ module epoch_ctrl
 
   logic                   rotation_end;
 
+  logic                   pass_start_now;
+  logic                   pass_done_now;
+  logic                   startup_done_now;
   logic                   pass_start_seen;
   logic                   pass_done_seen;
   logic                   startup_done_seen;
@@ -87,22 +91,28 @@ module epoch_ctrl
   assign rotation_end = rot_slot == 4'd0;
 
   // Progress events
-  // Each is taken once, whether the top passes it for one core cycle or for a whole half cycle.
+  // Each is taken once, whether the top passes it for one core cycle or for a whole half cycle. They are ignored
+  // while the half copy of the core reset is set, because an align event can hold the half clock through a short
+  // core reset, and the half registers then keep a pulse from before the reset until a half edge takes it.
+  assign pass_start_now = scrub_pass_start & ~half_rst;
+  assign pass_done_now = scrub_pass_done & ~half_rst;
+  assign startup_done_now = startup_done & ~half_rst;
+
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       pass_start_seen <= 1'b0;
       pass_done_seen <= 1'b0;
       startup_done_seen <= 1'b0;
     end else begin
-      pass_start_seen <= scrub_pass_start;
-      pass_done_seen <= scrub_pass_done;
-      startup_done_seen <= startup_done;
+      pass_start_seen <= pass_start_now;
+      pass_done_seen <= pass_done_now;
+      startup_done_seen <= startup_done_now;
     end
   end
 
-  assign pass_started = scrub_pass_start & ~pass_start_seen;
-  assign pass_finished = scrub_pass_done & ~pass_done_seen;
-  assign startup_finished = startup_done & ~startup_done_seen;
+  assign pass_started = pass_start_now & ~pass_start_seen;
+  assign pass_finished = pass_done_now & ~pass_done_seen;
+  assign startup_finished = startup_done_now & ~startup_done_seen;
 
   // Scrub age
   // age counts the clears since the newest point after which every counter has been rewritten,
diff --git a/rtl/lucca_cms.sv b/rtl/lucca_cms.sv
index 85f5fad..572147d 100644
--- a/rtl/lucca_cms.sv
+++ b/rtl/lucca_cms.sv
@@ -655,6 +655,7 @@ module lucca_cms
   epoch_ctrl u_epoch_ctrl (
     .core_clk           (root_clk),
     .core_rst           (core_rst),
+    .half_rst           (half_rst),
     .rot                (rot),
     .rot_slot           (rot_slot),
     .clear_request      (clear_request),
