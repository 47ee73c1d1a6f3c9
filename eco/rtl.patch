# ============================================================================
# rtl.patch : CODING register and forced raw coding
# ============================================================================
diff -ru a/rtl/lce_compressor.v b/rtl/lce_compressor.v
--- a/rtl/lce_compressor.v	2026-12-20 20:35:22.875249546 +0000
+++ b/rtl/lce_compressor.v	2026-12-20 20:35:23.080331900 +0000
@@ -8,6 +8,7 @@
     input  wire         clk,
     input  wire         reset,
     input  wire         scan_en,
+    input  wire         store_raw,
 
     input  wire         line_valid,
     input  wire [511:0] line_data,
@@ -116,6 +117,7 @@
         .clk        (clk),
         .reset      (reset),
         .scan_en    (scan_en),
+        .store_raw  (store_raw),
         .in_valid   (c_valid),
         .in_data    (c_data),
         .in_tags    (c_tags),
diff -ru a/rtl/lce_length_scan.v b/rtl/lce_length_scan.v
--- a/rtl/lce_length_scan.v	2026-12-20 20:35:22.875733951 +0000
+++ b/rtl/lce_length_scan.v	2026-12-20 20:35:23.079876522 +0000
@@ -8,6 +8,7 @@
     input  wire         clk,
     input  wire         reset,
     input  wire         scan_en,
+    input  wire         store_raw,
 
     input  wire         in_valid,
     input  wire [511:0] in_data,
@@ -87,8 +88,8 @@
         // line format
         fmt1     = (plen <= 10'd224);
         fmt2     = (plen <= 10'd480);
-        raw      = ~fmt2;
-        format_c = fmt1 ? 2'd1 : fmt2 ? 2'd2 : 2'd0;
+        raw      = ~fmt2 | store_raw;
+        format_c = raw ? 2'd0 : fmt1 ? 2'd1 : 2'd2;
 
         // Send a raw line through the packer with word 0 as the header, no
         // code for word 0 and words 1 to 15 as literals. It then comes out
diff -ru a/rtl/lce_regfile.v b/rtl/lce_regfile.v
--- a/rtl/lce_regfile.v	2026-12-20 20:35:22.875878826 +0000
+++ b/rtl/lce_regfile.v	2026-12-20 20:35:23.079404762 +0000
@@ -19,6 +19,7 @@
     output reg  [6:0]  watermark_high,
     output reg  [6:0]  watermark_low,
     output reg  [15:0] idle_timeout,
+    output reg         store_raw,
 
     input  wire        status_empty,
     input  wire [6:0]  slots_in_use,
@@ -47,6 +48,7 @@
     localparam [7:0]  INDEX_HITS         = 8'd8;
     localparam [7:0]  INDEX_MISSES       = 8'd9;
     localparam [7:0]  INDEX_DRAINED      = 8'd10;
+    localparam [7:0]  INDEX_CODING       = 8'd11;
 
     localparam [31:0] ID_VALUE           = 32'h4C43_0001;
     localparam [6:0]  HIGH_RESET         = 7'd48;
@@ -65,6 +67,7 @@
     wire write_watermark = access_write & (req_addr == INDEX_WATERMARK);
     wire write_timeout   = access_write & (req_addr == INDEX_IDLE_TIMEOUT);
     wire write_errors    = access_write & (req_addr == INDEX_ERRORS);
+    wire write_coding    = access_write & (req_addr == INDEX_CODING);
 
     wire flush_request   = write_control & req_wdata[0];
 
@@ -105,6 +108,19 @@
     end
 
     // ========================================================================
+    // Coding control
+    // ========================================================================
+
+    // Only the core reset and a write of CODING change store_raw, so that a
+    // flush or a ring reset leaves the lane storing raw lines.
+    always @(posedge clk) begin
+        if (reset)
+            store_raw <= 1'b0;
+        else if (write_coding)
+            store_raw <= req_wdata[0];
+    end
+
+    // ========================================================================
     // Sticky errors
     // ========================================================================
 
@@ -233,6 +249,7 @@
             INDEX_HITS:         read_data = hits;
             INDEX_MISSES:       read_data = misses;
             INDEX_DRAINED:      read_data = drained;
+            INDEX_CODING:       read_data = {31'd0, store_raw};
             default:            read_status = STATUS_UNMAPPED;
         endcase
     end
diff -ru a/rtl/meknes_lce.v b/rtl/meknes_lce.v
--- a/rtl/meknes_lce.v	2026-12-20 20:35:22.876329687 +0000
+++ b/rtl/meknes_lce.v	2026-12-20 20:35:23.081207283 +0000
@@ -187,6 +187,7 @@
 
     wire         flush_start;
     wire         timeout_enable;
+    wire         store_raw;
     wire [6:0]   watermark_high;
     wire [6:0]   watermark_low;
     wire [15:0]  idle_timeout;
@@ -240,6 +241,7 @@
         .clk           (core_clk),
         .reset         (core_reset),
         .scan_en       (scan_en),
+        .store_raw     (store_raw),
         .line_valid    (line_valid),
         .line_data     (line_data),
         .line_addr     (line_addr),
@@ -516,6 +518,7 @@
         .watermark_high (watermark_high),
         .watermark_low  (watermark_low),
         .idle_timeout   (idle_timeout),
+        .store_raw      (store_raw),
         .status_empty   (status_empty),
         .slots_in_use   (slots_in_use),
         .drain_urgent   (drain_urgent),
