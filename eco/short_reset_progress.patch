The progress pulses of the half-clock logic are ignored in epoch_ctrl while the half copy of the core reset is set,
and the start-up run of the testbench checks a short core reset inside an align event at the end of a start-up pass.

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
diff --git a/tb/lucca_cms_tb.sv b/tb/lucca_cms_tb.sv
index 8ed29ec..5e84245 100644
--- a/tb/lucca_cms_tb.sv
+++ b/tb/lucca_cms_tb.sv
@@ -2322,6 +2322,40 @@ module lucca_cms_tb;
     end
   endfunction
 
+  // A pulse sampled where rot becomes 0 in rotation P + 2^18 starts an align event, and core_rst_n low on its
+  // edges S + 6 and S + 7 gives a core reset that begins and ends while the event holds the half clock. No
+  // start-up pass finishes after that reset, so STATUS must read tag 0 and scrub age 15.
+  task automatic reset_at_startup_end();
+    logic [31:0] status;
+    longint pulse_edge;
+    string label;
+    label = "sync at count 0 of rotation P + 2^18, core_rst_n low on 2 edges";
+
+    // Aim the pulse by the rotation count. The pass's last reads leave the PHY ports a few half cycles after
+    // their slots, so just before the pulse the ports must still carry one of its last eight addresses.
+    until_rotation(startup_first + STARTUP_ROTATIONS - 1);
+    pulse_sync(0);
+    pulse_edge = edge_count + 1;
+    if (!qdr0_rd_en || !qdr1_rd_en || qdr0_rd_addr != qdr1_rd_addr || qdr0_rd_addr < 21'h1F_FFF8) begin
+      fail("bench", $sformatf("%s: rows 0 and 1 read %h and %h before the pulse, expected one of the start-up pass's last eight addresses",
+           label, qdr0_rd_addr, qdr1_rd_addr));
+    end
+    short_reset(2, pulse_edge + 6, label);
+
+    // STATUS after the release
+    axi_read(REG_STATUS, status);
+    if (status[7:4] != 4'h0 || status[12:8] != 5'd15) begin
+      fail("interface, Registers", $sformatf("%s: STATUS reads %h (tag %0d, scrub age %0d) after the core reset, expected tag 0 and scrub age 15 (15 after core reset, and no start-up pass finishes after it)",
+           label, status, status[7:4], status[12:8]));
+    end
+
+    // find the count again
+    pulse_sync(-1);
+    while (!rot_known || !lanes_released) begin
+      @(tick);
+    end
+  endtask
+
   // The start-up pass over rows with random and matching tags
   task automatic run_startup();
     logic [31:0] status;
@@ -2441,6 +2475,9 @@ module lucca_cms_tb;
     row1.clear_log();
     // counts stay unknown to the model until the pass ends
     tag_anchored = 1'b0;
+
+    // short core reset as the pass ends
+    reset_at_startup_end();
   endtask
 
   // Seeds staged, read back and applied at a clear, then threshold switches on every half edge
@@ -3426,7 +3463,7 @@ module lucca_cms_tb;
         run_clear_hold();
       end
       "startup": begin
-        watchdog_edges = 4400000;
+        watchdog_edges = 8800000;
         run_startup();
       end
       "seeds": begin
