The half copy of the core reset holds until a half edge has taken it (design review F17), and the
resets run of the testbench checks short core resets inside an align event. Applied by flow/eco.mk
to a copy of rtl/ and tb/.

diff --git a/rtl/cms_clocking.sv b/rtl/cms_clocking.sv
index 990c27d..06598e5 100644
--- a/rtl/cms_clocking.sv
+++ b/rtl/cms_clocking.sv
@@ -7,6 +7,7 @@ module cms_clocking (
   input  logic scan_clk,
   input  logic test_mode,
   input  logic scan_en,
+  input  logic rot_odd,
   input  logic rot_next_odd,
   input  logic rot_lead_odd,
   input  logic core_rst_n,
@@ -78,10 +79,11 @@ module cms_clocking (
 
   // Half copy. It is a core register that changes only on odd edges, so no half-clock register
   // reads it on the edge where it changes, and it follows the synchronizer directly so that the
-  // PHY ports stop as soon as the half clock allows.
+  // PHY ports stop as soon as the half clock allows. It falls only where rot is even, after a half
+  // edge has taken it, because an align event can hold the half clock low through a short reset.
   always_ff @(posedge root_clk) begin
     if (rot_next_odd) begin
-      half_rst <= core_rst_sync;
+      half_rst <= core_rst_sync | (half_rst & rot_odd);
     end
   end
 
diff --git a/rtl/lucca_cms.sv b/rtl/lucca_cms.sv
index b03c352..85f5fad 100644
--- a/rtl/lucca_cms.sv
+++ b/rtl/lucca_cms.sv
@@ -243,6 +243,7 @@ module lucca_cms
     .scan_clk     (scan_clk),
     .test_mode    (test_mode),
     .scan_en      (scan_en),
+    .rot_odd      (rot[0]),
     .rot_next_odd (rot_slot[0]),
     .rot_lead_odd (rot_lead[0]),
     .core_rst_n   (core_rst_n),
diff --git a/tb/lucca_cms_tb.sv b/tb/lucca_cms_tb.sv
index ac888de..8ed29ec 100644
--- a/tb/lucca_cms_tb.sv
+++ b/tb/lucca_cms_tb.sv
@@ -2836,6 +2836,19 @@ module lucca_cms_tb;
       row0.clear_log();
       row1.clear_log();
     end
+
+    // Short resets in the hold of a sync pulse. A reset with the rows zeroed comes first, so that every nonzero
+    // count carries tag 0 and rows_clean is allowed.
+    core_rst_n = 1'b0;
+    steps(6);
+    core_rst_n = 1'b1;
+    while (!lanes_released) begin
+      @(tick);
+    end
+    rows_kept_in_reset = 1'b1;
+    rotations(6);
+    kept_counts(1'b1);
+    short_resets_in_hold();
   endtask
 
   // Writes to counters 0 to 15 since the log began: the scrub keeps each count of tag 0 with tag 0, and
@@ -2868,6 +2881,209 @@ module lucca_cms_tb;
     $display("resets: core reset of %0d edges, %0d writes to counters 0 to 15 of both rows after it", low_edges, seen);
   endfunction
 
+  // Counts of tag 0 on counters 0 to 15 of both rows, also written into the rows as a PHY could when 'poke' is set
+  function automatic void kept_counts(input bit poke);
+    for (int address = 0; address < 16; address++) begin
+      if (poke) begin
+        row0.poke(21'(address), {4'h0, 32'(5000 + address)});
+        row1.poke(21'(address), {4'h0, 32'(5000 + address)});
+      end
+      model.set_counter(0, 21'(address), epoch, 32'(5000 + address));
+      model.set_counter(1, 21'(address), epoch, 32'(5000 + address));
+    end
+  endfunction
+
+  // A key of length 1 on counter 0 of both rows, and a second key in its rotation on the same lane, which is dropped
+  task automatic kept_key(input int lane);
+    kept_counts(1'b0);
+    send(lane, rotation + 2, 0, key_on_both_counters(21'h0), 16'd1);
+    send(lane, rotation + 2, 2, random_key(), short_length());
+    drain();
+  endtask
+
+  // Writes of the restarted walk go to addresses 0, 1, 2 and on, with tag 0 and every count of tag 0 kept
+  function automatic void check_walk_writes(input string label);
+    logic [20:0] address;
+    logic [35:0] old;
+    logic [35:0] word;
+    logic [35:0] expected;
+    int count;
+    for (int row = 0; row < 2; row++) begin
+      count = row == 0 ? row0.logged_address.size() : row1.logged_address.size();
+      if (count < 16) begin
+        fail("interface, Scrub", $sformatf("%s: %0d scrub writes in row %0d from the second half edge after core reset to edge F + 96",
+             label, count, row));
+        return;
+      end
+      for (int i = 0; i < count; i++) begin
+        address = row == 0 ? row0.logged_address[i] : row1.logged_address[i];
+        old = row == 0 ? row0.logged_old[i] : row1.logged_old[i];
+        word = row == 0 ? row0.logged_data[i] : row1.logged_data[i];
+        expected = {4'h0, old[35:32] == 4'h0 ? old[31:0] : 32'h0};
+        if (address != 21'(i)) begin
+          fail("interface, Scrub", $sformatf("%s: write %0d of row %0d after core reset goes to address %0d with tag %0d, expected address %0d of the walk restarted at 0",
+               label, i, row, address, word[35:32], i));
+          return;
+        end
+        if (word != expected) begin
+          fail("interface, Scrub", $sformatf("%s: write %0d of row %0d after core reset puts %h over %h at address %0d, expected %h (tag 0, a count of tag 0 kept)",
+               label, i, row, word, old, address, expected));
+          return;
+        end
+      end
+    end
+  endfunction
+
+  // core_rst_n low on 'lows' edges from 'first_low'. From the second half edge at or after the reset takes effect
+  // to edge F + 96, four rotations after the latest possible release, every PHY read must belong to the walk
+  // restarted at 0.
+  task automatic short_reset(input int lows, input longint first_low, input string label);
+    longint take_edge;
+    longint log_edge;
+    int rises;
+    bit clock_before;
+    bit read_failed;
+    logic [20:0] next_read;
+    take_edge = first_low + 1;
+    log_edge = -1;
+    rises = 0;
+    read_failed = 1'b0;
+    next_read = 21'h0;
+    while (edge_count < first_low - 1) begin
+      @(tick);
+    end
+    core_rst_n = 1'b0;
+    clock_before = qdr0_clk;
+    while (core_reset_end_edge < take_edge || edge_count < core_reset_end_edge + 96) begin
+      @(tick);
+      if (edge_count == first_low + lows - 1) begin
+        core_rst_n = 1'b1;
+      end
+      if (edge_count == take_edge && core_reset_begin_edge != take_edge) begin
+        fail("bench", $sformatf("%s: the core reset takes effect at core edge %0d, aimed at %0d", label, core_reset_begin_edge, take_edge));
+      end
+
+      // A reset in the hold can end the event before S + 19, and the count then restarts at a value of 0 mod 4
+      // that the clocks cannot tell, so the bench forgets the count until a later pulse.
+      if (edge_count == take_edge && align_active && align_hold) begin
+        rot_known = 1'b0;
+        align_active = 1'b0;
+        align_end = -1000000;
+      end
+
+      // half edges at or after the reset takes effect
+      if (qdr0_clk && !clock_before && edge_count >= take_edge) begin
+        rises++;
+        if (rises == 1) begin
+          log_edge = edge_count + 1;
+          if (edge_count > sync_edge + 19) begin
+            fail("interface, Sync and align events", $sformatf("%s: the divided clocks rise again at S + %0d, expected by S + 19", label, edge_count - sync_edge));
+          end
+        end else if ((qdr0_rd_en || qdr1_rd_en) && !read_failed) begin
+          if (!qdr0_rd_en || !qdr1_rd_en || qdr0_rd_addr != next_read || qdr1_rd_addr != next_read) begin
+            fail("interface, Resets", $sformatf("%s: rows 0 and 1 read %s and %s from the half edge at core edge %0d, expected %0d of the scrub walk restarted by the core reset at core edge %0d",
+                 label, qdr0_rd_en ? $sformatf("%0d", qdr0_rd_addr) : "nothing", qdr1_rd_en ? $sformatf("%0d", qdr1_rd_addr) : "nothing",
+                 edge_count, next_read, take_edge));
+            read_failed = 1'b1;
+          end
+          next_read++;
+        end
+      end
+      clock_before = qdr0_clk;
+
+      // writes from the second of those half edges on
+      if (edge_count == log_edge) begin
+        row0.clear_log();
+        row1.clear_log();
+        row0.log_writes = 1'b1;
+        row1.log_writes = 1'b1;
+      end
+      if (edge_count > take_edge + 400) begin
+        fail("interface, Resets", $sformatf("%s: the core reset does not end within 400 core edges", label));
+        break;
+      end
+    end
+    row0.log_writes = 1'b0;
+    row1.log_writes = 1'b0;
+    check_walk_writes(label);
+  endtask
+
+  // THRESHOLD, the seeds and the counters read their reset values after the release
+  task automatic check_reset_registers(input string label);
+    logic [31:0] value;
+    string changed;
+    axi_read(REG_THRESHOLD, value);
+    if (value != 32'hFFFF_FFFF) begin
+      fail("interface, Registers", $sformatf("%s: THRESHOLD reads %h after core reset, expected ffffffff", label, value));
+    end
+    changed = "";
+    for (int h = 0; h < 6; h++) begin
+      axi_read(REG_SEED0 + 12'(4 * h), value);
+      if (value != 32'h0) begin
+        changed = {changed, $sformatf(", SEED%0d %h", h, value)};
+      end
+    end
+    if (changed != "") begin
+      fail("interface, Registers", $sformatf("%s: seeds not 0 after core reset%s", label, changed));
+    end
+    for (int c = 0; c < COUNTERS; c++) begin
+      axi_read(REG_CORRECTED + 12'(4 * c), value);
+      if (value != 32'h0) begin
+        fail("interface, Registers", $sformatf("%s: %s reads %0d after core reset, expected 0", label, counter_name(c), value));
+      end
+    end
+    axi_read(REG_STATUS, value);
+  endtask
+
+  // Short core resets while a misaligned sync pulse holds the count, so that the reset ends before the half clock
+  // restarts, at every count of the pulse and with two and three low samples. At count 13 the pulse is aligned and
+  // the half clock runs through the reset. The rows must hold the kept counts and be kept through core reset.
+  task automatic short_resets_in_hold();
+    int count;
+    int lows;
+    int clears_before;
+    longint pulse_edge;
+    string label;
+    for (int trial = 0; trial < 32; trial++) begin
+      count = (13 + trial / 2) % 16;
+      lows = 2 + trial % 2;
+      if (count == 13) begin
+        label = $sformatf("aligned sync, core_rst_n low on %0d edges", lows);
+      end else begin
+        label = $sformatf("sync at count %0d, core_rst_n low on %0d edges", count, lows);
+      end
+
+      // the last reset left tag 0 and the kept counts, and the dropped key gives DROPPED a count
+      kept_key(trial % LANES);
+      kept_counts(1'b1);
+
+      // tag 1 with a threshold and seeds written, and no keys from here on, so every slot scrubs
+      axi_write(REG_THRESHOLD, 32'h1000);
+      for (int h = 0; h < HASHES; h++) begin
+        axi_write(REG_SEED0 + 12'(4 * h), $urandom() | 32'h1);
+      end
+      clears_before = clears_taken;
+      axi_write(REG_CTRL, CTRL_ROWS_CLEAN | CTRL_CLEAR);
+      while (clears_taken == clears_before) begin
+        @(tick);
+      end
+      rotations(2);
+
+      // the low samples fall in the hold, which lasts from edge S + 4 at the latest to S + 18
+      pulse_sync(count);
+      pulse_edge = edge_count + 1;
+      short_reset(lows, pulse_edge + 5 + (count + lows) % 10, label);
+      check_reset_registers(label);
+      if (!rot_known) begin
+        pulse_sync(-1);
+        while (!rot_known) begin
+          @(tick);
+        end
+      end
+    end
+    kept_key(0);
+  endtask
+
   // In shift every divider is bypassed, so each divided clock follows scan_clk
   function automatic void check_scan_clocks();
     if (pclk !== {LANES{scan_clk}} || axi_clk !== scan_clk || qdr0_clk !== scan_clk || qdr1_clk !== scan_clk) begin
