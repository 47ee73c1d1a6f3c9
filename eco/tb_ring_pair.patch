# ============================================================================
# tb_ring_pair.patch : CODING register on the two-lane ring bench
# ============================================================================
diff -ruN a/tb/lce_tb_ring_pair.sv b/tb/lce_tb_ring_pair.sv
--- a/tb/lce_tb_ring_pair.sv	2026-12-21 01:36:33.322654094 +0000
+++ b/tb/lce_tb_ring_pair.sv	2026-12-21 01:36:33.325921229 +0000
@@ -22,6 +22,8 @@
   localparam bit [7:0] REG_WATERMARK    = 8'd2;
   localparam bit [7:0] REG_IDLE_TIMEOUT = 8'd3;
   localparam bit [7:0] REG_STATUS       = 8'd4;
+  localparam bit [7:0] REG_CODING       = 8'd11;
+  localparam bit [7:0] REG_UNMAPPED     = 8'd12;
 
   localparam bit [31:0] ID_VALUE           = 32'h4C43_0001;
   localparam bit [31:0] CONTROL_RESET      = 32'h0000_0002;
@@ -215,10 +217,12 @@
                              label, lane, index, value, expected, mask));
   endtask
 
-  task automatic check_both(bit [31:0] watermark [LANES], bit [31:0] idle_timeout [LANES], string label);
+  task automatic check_both(bit [31:0] watermark [LANES], bit [31:0] idle_timeout [LANES],
+                            bit [31:0] coding [LANES], string label);
     for (int lane = 0; lane < LANES; lane++) begin
       lane_check(lane, REG_WATERMARK, watermark[lane], 32'h7F7F, label);
       lane_check(lane, REG_IDLE_TIMEOUT, idle_timeout[lane], 32'hFFFF, label);
+      lane_check(lane, REG_CODING, coding[lane], 32'hFFFF_FFFF, {label, " CODING"});
     end
   endtask
 
@@ -229,6 +233,7 @@
   initial begin
     bit [31:0] watermark    [LANES];
     bit [31:0] idle_timeout [LANES];
+    bit [31:0] coding       [LANES];
     bit [31:0] word0;
     bit [31:0] word1;
     bit [31:0] value;
@@ -245,23 +250,37 @@
     for (int lane = 0; lane < LANES; lane++) begin
       watermark[lane]    = WATERMARK_RESET;
       idle_timeout[lane] = IDLE_TIMEOUT_RESET;
+      coding[lane]       = 32'h0;
       lane_check(lane, REG_ID, ID_VALUE, 32'hFFFF_FFFF, "reset");
       lane_check(lane, REG_CONTROL, CONTROL_RESET, 32'h3, "reset");
     end
-    check_both(watermark, idle_timeout, "reset");
+    check_both(watermark, idle_timeout, coding, "reset");
 
     // Lane 1 alone, then lane 0 alone
     watermark[1]    = 32'h0000_0A28;
     idle_timeout[1] = 32'h0000_1234;
     lane_write(1, REG_WATERMARK, watermark[1]);
     lane_write(1, REG_IDLE_TIMEOUT, idle_timeout[1]);
-    check_both(watermark, idle_timeout, "lane 1 written");
+    check_both(watermark, idle_timeout, coding, "lane 1 written");
 
     watermark[0]    = 32'h0000_0C3A;
     idle_timeout[0] = 32'h0000_0077;
     lane_write(0, REG_WATERMARK, watermark[0]);
     lane_write(0, REG_IDLE_TIMEOUT, idle_timeout[0]);
-    check_both(watermark, idle_timeout, "lane 0 written");
+    check_both(watermark, idle_timeout, coding, "lane 0 written");
+
+    // Forced raw coding on lane 0, then on lane 1, then off on lane 0
+    lane_write(0, REG_CODING, 32'hFFFF_FFFF);
+    coding[0] = 32'h1;
+    check_both(watermark, idle_timeout, coding, "lane 0 raw");
+
+    lane_write(1, REG_CODING, 32'h1);
+    coding[1] = 32'h1;
+    check_both(watermark, idle_timeout, coding, "lane 1 raw");
+
+    lane_write(0, REG_CODING, 32'hFFFF_FFFE);
+    coding[0] = 32'h0;
+    check_both(watermark, idle_timeout, coding, "lane 0 coded again");
 
     // Flush of lane 1 with the timeout of lane 0 disabled
     lane_write(0, REG_CONTROL, 32'h0);
@@ -271,18 +290,20 @@
     lane_check(0, REG_CONTROL, 32'h0, 32'h3, "lane 1 flushed");
     lane_check(1, REG_CONTROL, CONTROL_RESET, 32'h3, "lane 1 flushed");
     lane_check(1, REG_STATUS, 32'h1, 32'h3_7F01, "lane 1 flushed");
-    check_both(watermark, idle_timeout, "lane 1 flushed");
+    check_both(watermark, idle_timeout, coding, "lane 1 flushed");
 
-    // Unmapped index on lane 1
-    lane_access(1, 1'b0, 8'd11, 32'h0, STATUS_UNMAPPED, value);
+    // Unmapped index on lane 1, whose write must leave CODING set
+    lane_access(1, 1'b0, REG_UNMAPPED, 32'h0, STATUS_UNMAPPED, value);
     if (value != 0)
-      report_error($sformatf("lane 1: unmapped index 11 reads %h", value));
+      report_error($sformatf("lane 1: unmapped index %0d reads %h", REG_UNMAPPED, value));
+    lane_access(1, 1'b1, REG_UNMAPPED, 32'hFFFF_FFFE, STATUS_UNMAPPED, value);
+    check_both(watermark, idle_timeout, coding, "unmapped write");
 
     // A request past both lanes comes back to the master untaken
     ring_access(FRAME_WRITE, 6'd2, REG_WATERMARK, 32'h0000_0511, word0, word1, answered);
     if (!answered || word0 != {FRAME_WRITE, 6'd0, 2'b00, 14'b0, REG_WATERMARK} || word1 != 32'h0000_0511)
       report_error($sformatf("write with hops 2 came back as %0d %h %h", answered, word0, word1));
-    check_both(watermark, idle_timeout, "write past both lanes");
+    check_both(watermark, idle_timeout, coding, "write past both lanes");
 
     // Every request had one response
     if (ring.stray_frames != 0 || ring.frame_errors != 0 || ring.unknown_outputs != 0)
