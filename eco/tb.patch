# ============================================================================
# tb.patch : bench runs for the CODING register and store_raw
# ============================================================================
diff -ruN a/tb/meknes_lce_tb.sv b/tb/meknes_lce_tb.sv
--- a/tb/meknes_lce_tb.sv	2026-12-20 21:10:44.922616608 +0000
+++ b/tb/meknes_lce_tb.sv	2026-12-20 21:10:44.927682865 +0000
@@ -39,6 +39,7 @@
   localparam bit [7:0] REG_HITS         = 8'd8;
   localparam bit [7:0] REG_MISSES       = 8'd9;
   localparam bit [7:0] REG_DRAINED      = 8'd10;
+  localparam bit [7:0] REG_CODING       = 8'd11;
 
   localparam bit [31:0] ID_VALUE               = 32'h4C43_0001;
   localparam bit [31:0] CONTROL_RESET          = 32'h0000_0002;
@@ -74,6 +75,11 @@
   localparam int LINE_MEDIUM = 1;
   localparam int LINE_RAW    = 2;
 
+  // Coding that a drained line must show, kept with each eviction
+  localparam int CODING_FREE      = 0;
+  localparam int CODING_REFERENCE = 1;
+  localparam int CODING_RAW       = 2;
+
   // Return faults of the memory controller model
   localparam int FAULT_FORMAT = 1;
   localparam int FAULT_SHORT  = 2;
@@ -453,6 +459,81 @@
   endclass
 
   // ==========================================================================
+  // CODING writes
+  // ==========================================================================
+
+  // Each write's value of store_raw, with the ring edge at which its
+  // response word 0 left on ring_out. Entry 0 is the core reset.
+  realtime    coding_times  [$];
+  bit         coding_values [$];
+
+  // Raw coding is taken once a write of store_raw = 1 has been sent
+  bit         coding_raw_possible = 1'b0;
+  int         coding_expect       = CODING_FREE;
+
+  typedef struct {
+    bit [26:0] addr;
+    realtime   accepted;
+    bit        raw;
+    bit        reference;
+  } coding_seen_t;
+
+  coding_seen_t coding_seen [$];
+  int           coding_strict [2];
+  int           coding_either;
+
+  // A line accepted at or after the edge of a write's response takes that
+  // write's value. It may also take the next write's value, which can load
+  // before that write's response leaves. A write of the same value as the
+  // one before it therefore makes the interval before it strict.
+  function automatic void check_coding_boundary(string label);
+    int  write;
+    bit  value;
+    bit  next_value;
+    bit  allowed;
+    foreach (coding_seen[entry]) begin
+      write = 0;
+      for (int later = 1; later < coding_times.size(); later++)
+        if (coding_times[later] <= coding_seen[entry].accepted)
+          write = later;
+      value      = coding_values[write];
+      next_value = (write + 1 < coding_times.size()) ? coding_values[write + 1] : value;
+      allowed    = (coding_seen[entry].raw && (value || next_value)) ||
+                   (coding_seen[entry].reference && (!value || !next_value));
+      if (!allowed)
+        report_error($sformatf("%s: line %h accepted %0.3f ns after the response to CODING write %0d (store_raw %0d) left on ring_out, written %s",
+                               label, coding_seen[entry].addr, coding_seen[entry].accepted - coding_times[write], write, value,
+                               coding_seen[entry].raw ? "raw" : "with its reference coding"));
+      if (coding_seen[entry].raw != coding_seen[entry].reference) begin
+        if (value == next_value)
+          coding_strict[value]++;
+        else
+          coding_either++;
+      end
+    end
+    coding_seen.delete();
+  endfunction
+
+  // Longest time before a change's response by which a line accepted took
+  // the new value, from the lines not yet checked
+  function automatic realtime coding_lead();
+    int      write;
+    realtime lead;
+    lead = 0.0;
+    foreach (coding_seen[entry]) begin
+      write = 0;
+      for (int later = 1; later < coding_times.size(); later++)
+        if (coding_times[later] <= coding_seen[entry].accepted)
+          write = later;
+      if (coding_seen[entry].raw != coding_seen[entry].reference && write + 1 < coding_times.size() &&
+          coding_values[write + 1] != coding_values[write] && coding_seen[entry].raw == coding_values[write + 1] &&
+          coding_times[write + 1] - coding_seen[entry].accepted > lead)
+        lead = coding_times[write + 1] - coding_seen[entry].accepted;
+    end
+    return lead;
+  endfunction
+
+  // ==========================================================================
   // Scoreboard
   // ==========================================================================
 
@@ -463,6 +544,13 @@
   int         written_index [bit [26:0]];
   bit [1:0]   expect_format [bit [26:0]];
 
+  // Beat 0 time and expected coding of each version in history
+  realtime    history_time   [bit [26:0]][$];
+  int         history_coding [bit [26:0]][$];
+
+  // Last format each line was written with
+  bit [1:0]   drained_format [bit [26:0]];
+
   // Memory controller contents
   bit [1:0]   memory_format [bit [26:0]];
   bit [511:0] memory_image  [bit [26:0]];
@@ -486,6 +574,9 @@
     bit [511:0] expected_image;
     bit         tag_error;
     int         found;
+    bit         reference;
+    bit         raw;
+    coding_seen_t seen;
 
     value = line_codec::decompress(format, image, tag_error);
     found = -1;
@@ -501,12 +592,29 @@
     written_index[addr] = found;
 
     line_codec::compress(value, expected_format, expected_image);
-    if (format != expected_format || image != expected_image)
+    reference = format == expected_format && image == expected_image;
+    raw       = format == 2'd0 && image == value;
+    if (!reference && !(raw && coding_raw_possible))
       report_error($sformatf("mc_write line %h: format %0d image %h, expected format %0d image %h",
                              addr, format, image, expected_format, expected_image));
-    if (expect_format.exists(addr) && format != expect_format[addr])
+    else if (history_coding[addr][found] == CODING_REFERENCE && !reference)
+      report_error($sformatf("mc_write line %h: written raw, expected its reference coding, format %0d",
+                             addr, expected_format));
+    else if (history_coding[addr][found] == CODING_RAW && !raw)
+      report_error($sformatf("mc_write line %h: format %0d, expected raw with store_raw set",
+                             addr, format));
+    if (expect_format.exists(addr) && format != expect_format[addr] && !(raw && coding_raw_possible))
       report_error($sformatf("mc_write line %h: format %0d, the line's coded size gives %0d",
                              addr, format, expect_format[addr]));
+
+    if (coding_raw_possible) begin
+      seen.addr      = addr;
+      seen.accepted  = history_time[addr][found];
+      seen.raw       = raw;
+      seen.reference = reference;
+      coding_seen.push_back(seen);
+    end
+    drained_format[addr] = format;
   endfunction
 
   // ==========================================================================
@@ -519,6 +627,7 @@
     longint     start_edge;
     bit         bad_last;
     int         beat1_delay;
+    int         coding;
   } evict_item_t;
 
   typedef struct {
@@ -637,7 +746,16 @@
     fault_queue.delete();
     newest.delete();
     history.delete();
+    history_time.delete();
+    history_coding.delete();
     written_index.delete();
+
+    // The core reset clears store_raw
+    check_coding_boundary("core reset");
+    coding_times.delete();
+    coding_values.delete();
+    coding_times.push_back($realtime);
+    coding_values.push_back(1'b0);
     for (int id = 0; id < FETCH_IDS; id++) begin
       fetch_active[id]    = 1'b0;
       fetch_read_seen[id] = 1'b0;
@@ -762,6 +880,8 @@
         end else if (!evict_second_beat) begin
           newest[evict_queue[0].addr] = evict_queue[0].data;
           history[evict_queue[0].addr].push_back(evict_queue[0].data);
+          history_time[evict_queue[0].addr].push_back($realtime);
+          history_coding[evict_queue[0].addr].push_back(evict_queue[0].coding);
           if (!written_index.exists(evict_queue[0].addr))
             written_index[evict_queue[0].addr] = 0;
           evict_beat0_edge  = edge_count;
@@ -1031,6 +1151,7 @@
     item.start_edge  = edge_count + delay;
     item.bad_last    = bad_last;
     item.beat1_delay = beat1_delay;
+    item.coding      = coding_expect;
     evict_queue.push_back(item);
   endtask
 
@@ -1130,6 +1251,38 @@
       report_error($sformatf("%s: register %0d reads %h, expected %h under mask %h", label, index, value, expected, mask));
   endtask
 
+  // Edge at which the last response word 0 left on ring_out, one ring
+  // cycle before the master samples it
+  realtime response_left_time = 0.0;
+  bit      response_second    = 1'b0;
+
+  always @(posedge ring_clk) begin
+    if (!ring_rst_n || response_second) begin
+      response_second = 1'b0;
+    end else if (ring_out_valid === 1'b1) begin
+      response_second    = 1'b1;
+      response_left_time = $realtime - RING_PERIOD_NS;
+    end
+  end
+
+  // CODING accesses
+  task automatic coding_log(bit [31:0] data);
+    coding_times.push_back(response_left_time);
+    coding_values.push_back(data[0]);
+  endtask
+
+  task automatic coding_write(bit [31:0] data);
+    bit [31:0] value;
+    if (data[0])
+      coding_raw_possible = 1'b1;
+    register_access(1'b1, REG_CODING, data, STATUS_DONE, value);
+    coding_log(data);
+  endtask
+
+  task automatic coding_check(bit [31:0] expected, string label);
+    register_check(REG_CODING, expected, 32'hFFFF_FFFF, label);
+  endtask
+
   // Flush, then wait for the empty status
   task automatic flush_store(string label);
     bit [31:0] status;
@@ -1176,6 +1329,7 @@
     flush_store(label);
     wait_quiet({label, " flush"});
     check_memory(label);
+    check_coding_boundary(label);
     check_counters(label);
 
     if (ring.stray_frames != 0 || ring.frame_errors != 0 || ring.unknown_outputs != 0)
@@ -1240,28 +1394,25 @@
   // Run: workload
   // ==========================================================================
 
-  task automatic run_workload();
-    int        lines;
+  // Segments of 64 lines at strides 2, 4 and 1, in raw, format 1 and format
+  // 2 lines, with fetches of lines evicted 24 and 400 lines before and of
+  // lines never written
+  task automatic workload_stream(string label, bit [26:0] evict_base, bit [26:0] cold_base, int lines,
+                                 output real evict_cycles, output real fetch_cycles, output bit measured);
     int        window;
     int        stride;
+    int        reads_before;
     bit [26:0] evicted_addr [$];
     bit [26:0] addr;
-    real       evict_cycles;
-    real       fetch_cycles;
-
-    lines = 1200;
-    void'($value$plusargs("lines=%d", lines));
-    watchdog_edges   = 8 * lines + 6000;
-    set_stalls(0, 0);
-    latency_shortest = 16;
-    latency_longest  = 16;
-    recording        = 1'b1;
 
-    // Segments of 64 lines at strides 2, 4 and 1, in raw, format 1 and format 2 lines
     for (int line = 0; line < lines; line++) begin
       stride = (line / 64) % 3 == 0 ? 2 : (line / 64) % 3 == 1 ? 4 : 1;
-      evicted_addr.push_back(27'(27'h008_0000 + (line / 64) * 512 + (line % 64) * stride));
+      evicted_addr.push_back(27'(evict_base + (line / 64) * 512 + (line % 64) * stride));
     end
+    evict_line_edges.delete();
+    fill_line_edges.delete();
+    reads_before = reads_accepted;
+    recording    = 1'b1;
 
     forked = 0;
     fork
@@ -1279,9 +1430,9 @@
             @(posedge core_clk);
           stride = (line / 64) % 3 == 0 ? 2 : (line / 64) % 3 == 1 ? 4 : 1;
           case (line % 4)
-            0, 2:    addr = line >= 24 ? evicted_addr[line - 24] : 27'(27'h600_0000 + line * stride);
-            1:       addr = line >= 400 ? evicted_addr[line - 400] : 27'(27'h600_0000 + line * stride);
-            default: addr = 27'(27'h600_0000 + line * stride);
+            0, 2:    addr = line >= 24 ? evicted_addr[line - 24] : 27'(cold_base + line * stride);
+            1:       addr = line >= 400 ? evicted_addr[line - 400] : 27'(cold_base + line * stride);
+            default: addr = 27'(cold_base + line * stride);
           endcase
           fetch_line(addr);
         end
@@ -1290,28 +1441,116 @@
     join_none
     wait (forked == 2);
 
-    wait_quiet("workload");
+    wait_quiet(label);
     recording = 1'b0;
 
-    window = lines / 4;
+    window   = lines / 4;
+    measured = 1'b0;
     if (evict_line_edges.size() != lines || fill_line_edges.size() != lines) begin
-      report_error($sformatf("workload: %0d evictions and %0d fills recorded of %0d",
-                             evict_line_edges.size(), fill_line_edges.size(), lines));
+      report_error($sformatf("%s: %0d evictions and %0d fills recorded of %0d",
+                             label, evict_line_edges.size(), fill_line_edges.size(), lines));
     end else begin
+      measured     = 1'b1;
       evict_cycles = real'(evict_line_edges[lines - 1] - evict_line_edges[window]) / real'(lines - 1 - window);
       fetch_cycles = real'(fill_line_edges[lines - 1] - fill_line_edges[window]) / real'(lines - 1 - window);
-      $display("workload: %0d lines each way, %0d fetches served from memory", lines, reads_accepted);
-      $display("FIGURE evict_cycles_per_line %0.3f", evict_cycles);
-      $display("FIGURE fetch_cycles_per_line %0.3f", fetch_cycles);
+      $display("%s: %0d lines each way, %0d fetches served from memory, %0.3f eviction and %0.3f fetch cycles per line",
+               label, lines, reads_accepted - reads_before, evict_cycles, fetch_cycles);
       if (evict_cycles > 2.02 || fetch_cycles > 2.02)
-        report_error($sformatf("workload: %0.3f and %0.3f cycles per line, the lane carries a line every 2 cycles each way",
-                               evict_cycles, fetch_cycles));
+        report_error($sformatf("%s: %0.3f and %0.3f cycles per line, the lane carries a line every 2 cycles each way",
+                               label, evict_cycles, fetch_cycles));
+    end
+  endtask
+
+  // The same stream with store_raw set, from an empty store. Every line of
+  // it must be written once, raw, in two beats.
+  task automatic store_raw_stream(int lines, output real evict_cycles, output real fetch_cycles, output bit measured);
+    bit [26:0] addr;
+    int        beats_before;
+    int        raw_lines;
+    int        missing;
+    int        stride;
+
+    coding_write(32'h1);
+    coding_check(32'h1, "store_raw CODING");
+    coding_expect = CODING_RAW;
+    beats_before  = write_beat_edges.size();
+    workload_stream("store_raw", 27'h00C_0000, 27'h640_0000, lines, evict_cycles, fetch_cycles, measured);
+    coding_expect = CODING_FREE;
+    flush_store("store_raw");
+    wait_quiet("store_raw flush");
+
+    raw_lines = 0;
+    missing   = 0;
+    for (int line = 0; line < lines; line++) begin
+      stride = (line / 64) % 3 == 0 ? 2 : (line / 64) % 3 == 1 ? 4 : 1;
+      addr   = 27'(27'h00C_0000 + (line / 64) * 512 + (line % 64) * stride);
+      if (!writes_of_line.exists(addr) || writes_of_line[addr] != 1 || !drained_format.exists(addr))
+        missing++;
+      else if (drained_format[addr] == 2'd0)
+        raw_lines++;
+    end
+    $display("store_raw: %0d of %0d lines written once as format 0, %0d mc_write beats",
+             raw_lines, lines, write_beat_edges.size() - beats_before);
+    if (raw_lines != lines || missing != 0 || write_beat_edges.size() - beats_before != 2 * lines)
+      report_error($sformatf("store_raw: %0d of %0d lines written once as format 0, %0d not written once, %0d mc_write beats",
+                             raw_lines, lines, missing, write_beat_edges.size() - beats_before));
+  endtask
+
+  // The figures are the worse of the two streams, so that the limits judge
+  // both codings.
+  task automatic run_workload();
+    int  lines;
+    real evict_cycles [2];
+    real fetch_cycles [2];
+    bit  measured     [2];
+
+    lines = 1200;
+    void'($value$plusargs("lines=%d", lines));
+    watchdog_edges   = 16 * lines + 12000;
+    set_stalls(0, 0);
+    latency_shortest = 16;
+    latency_longest  = 16;
+
+    workload_stream("workload", 27'h008_0000, 27'h600_0000, lines, evict_cycles[0], fetch_cycles[0], measured[0]);
+    flush_store("workload");
+    wait_quiet("workload flush");
+    store_raw_stream(lines, evict_cycles[1], fetch_cycles[1], measured[1]);
+
+    if (measured[0] && measured[1]) begin
+      $display("FIGURE evict_cycles_per_line %0.3f", evict_cycles[0] > evict_cycles[1] ? evict_cycles[0] : evict_cycles[1]);
+      $display("FIGURE fetch_cycles_per_line %0.3f", fetch_cycles[0] > fetch_cycles[1] ? fetch_cycles[0] : fetch_cycles[1]);
     end
 
     finish_run("workload");
   endtask
 
   // ==========================================================================
+  // Run: store_raw
+  // ==========================================================================
+
+  task automatic run_store_raw();
+    int  lines;
+    real evict_cycles;
+    real fetch_cycles;
+    bit  measured;
+
+    lines = 1200;
+    void'($value$plusargs("lines=%d", lines));
+    watchdog_edges   = edge_count + 8 * lines + 6000;
+    set_stalls(0, 0);
+    latency_shortest = 16;
+    latency_longest  = 16;
+
+    store_raw_stream(lines, evict_cycles, fetch_cycles, measured);
+    if (measured) begin
+      $display("FIGURE evict_cycles_per_line %0.3f", evict_cycles);
+      $display("FIGURE fetch_cycles_per_line %0.3f", fetch_cycles);
+    end
+
+    finish_run("store_raw");
+  endtask
+
+  // ==========================================================================
   // Run: latency
   // ==========================================================================
 
@@ -1320,12 +1559,19 @@
     int        reads_before;
     int        latency;
     int        worst;
-    int        kinds [4] = '{LINE_RAW, LINE_SMALL, LINE_MEDIUM, LINE_RAW};
+    int        kinds [6] = '{LINE_RAW, LINE_SMALL, LINE_MEDIUM, LINE_RAW, LINE_SMALL, LINE_MEDIUM};
 
     watchdog_edges = 6000;
     set_stalls(0, 0);
     worst = 0;
-    for (int variant = 0; variant < 4; variant++) begin
+    for (int variant = 0; variant < 6; variant++) begin
+
+      // The last two lines are compressible and stored raw
+      if (variant == 4) begin
+        coding_write(32'h1);
+        coding_expect = CODING_RAW;
+      end
+
       addr = 27'(27'h001_2000 + variant * 9);
       evict_line(addr, line_codec::random_line(kinds[variant]));
       wait_quiet("latency eviction");
@@ -1337,11 +1583,12 @@
       if (reads_accepted != reads_before)
         report_error($sformatf("latency: fetch of buffered line %h went to memory", addr));
       latency = int'(fill_edge[last_fetch_id] - last_fetch_edge) - 2;
-      $display("latency: line %h format %0d, first fill %0d edges after the store read",
-               addr, line_codec::format_of(newest[addr]), latency);
+      $display("latency: line %h format %0d%s, first fill %0d edges after the store read",
+               addr, line_codec::format_of(newest[addr]), variant >= 4 ? " stored raw" : "", latency);
       if (latency > worst)
         worst = latency;
     end
+    coding_expect = CODING_FREE;
 
     $display("FIGURE hit_latency_cycles %0d", worst);
     if (worst > HIT_LATENCY_LIMIT)
@@ -3067,9 +3314,9 @@
     check_counters("ring counters");
 
     // Unmapped indices
-    register_access(1'b0, 8'd11, 32'h0, STATUS_UNMAPPED, value);
+    register_access(1'b0, 8'd12, 32'h0, STATUS_UNMAPPED, value);
     if (value != 0)
-      report_error($sformatf("ring: unmapped index 11 reads %h", value));
+      report_error($sformatf("ring: unmapped index 12 reads %h", value));
     register_access(1'b0, 8'hFF, 32'h0, STATUS_UNMAPPED, value);
     if (value != 0)
       report_error($sformatf("ring: unmapped index 255 reads %h", value));
@@ -4121,6 +4368,471 @@
   endtask
 
   // ==========================================================================
+  // Coding helpers
+  // ==========================================================================
+
+  // Lines of the three kinds at consecutive addresses, fetched from the
+  // store, drained by a flush and fetched from memory. Counts the
+  // compressible lines and those of them written raw.
+  task automatic coding_lines(bit [26:0] base, int count, string label, output int raw_lines, output int compressible);
+    bit [26:0] addr;
+
+    for (int line = 0; line < count; line++)
+      evict_line(base + 27'(line), line_codec::random_line(line % 3));
+    wait_quiet(label);
+    wait_edges(12);
+    for (int line = 0; line < count; line++)
+      fetch_line(base + 27'(line));
+    wait_quiet(label);
+    flush_store(label);
+    wait_quiet(label);
+    for (int line = 0; line < count; line++)
+      fetch_line(base + 27'(line));
+    wait_quiet(label);
+
+    raw_lines    = 0;
+    compressible = 0;
+    for (int line = 0; line < count; line++) begin
+      addr = base + 27'(line);
+      if (line_codec::format_of(newest[addr]) != 2'd0) begin
+        compressible++;
+        if (drained_format.exists(addr) && drained_format[addr] == 2'd0)
+          raw_lines++;
+      end
+    end
+    $display("%s: %0d of %0d compressible lines written raw", label, raw_lines, compressible);
+  endtask
+
+  // A ring reset, then an access to CODING in the first cycle after it
+  task automatic coding_ring_reset(bit [1:0] kind, bit [31:0] data, bit [31:0] expected, string label);
+    bit [31:0] word0;
+    bit [31:0] word1;
+    bit        answered;
+
+    @(posedge ring_clk);
+    #(RING_PERIOD_NS / 4.0);
+    ring_rst_n = 1'b0;
+    repeat (5) @(posedge ring_clk);
+    ring_rst_n <= 1'b1;
+    repeat (RING_RESET_SETTLE) @(posedge ring_clk);
+    if (kind == FRAME_WRITE && data[0])
+      coding_raw_possible = 1'b1;
+    ring_access(kind, 6'd0, REG_CODING, data, 1'b1, word0, word1, answered);
+    if (!answered || word0 != {FRAME_RESPONSE, 6'd0, STATUS_DONE, 14'b0, REG_CODING} || word1 != expected)
+      report_error($sformatf("%s: answered %0d with %h %h, expected %h %h", label, answered, word0, word1,
+                             {FRAME_RESPONSE, 6'd0, STATUS_DONE, 14'b0, REG_CODING}, expected));
+    else if (kind == FRAME_WRITE)
+      coding_log(data);
+  endtask
+
+  // ==========================================================================
+  // Run: coding_register
+  // ==========================================================================
+
+  task automatic run_coding_register();
+    bit [31:0] word0;
+    bit [31:0] word1;
+    bit        answered;
+    int        raw_lines;
+    int        compressible;
+    int        taken;
+    int        refused;
+    int        refused_run;
+    int        last_taken;
+    int        first_refused;
+    int        hold;
+    int        cut_taken;
+    bit        read_answered;
+
+    watchdog_edges   = edge_count + 60000;
+    set_stalls(0, 0);
+    latency_shortest = 8;
+    latency_longest  = 16;
+
+    // Reset value, and bits other than store_raw
+    coding_check(32'h0, "coding_register reset value");
+    coding_write(32'hFFFF_FFFF);
+    coding_check(32'h1, "coding_register all ones written");
+    coding_write(32'hFFFF_FFFE);
+    coding_check(32'h0, "coding_register store_raw cleared");
+    coding_write(32'h0000_0001);
+    coding_check(32'h1, "coding_register store_raw set");
+
+    // A flush and other CONTROL writes leave the bit, and lines evicted
+    // after them are still stored raw
+    coding_expect = CODING_RAW;
+    coding_lines(27'h1A0_0000, 24, "coding_register before the flush", raw_lines, compressible);
+    register_check(REG_CONTROL, CONTROL_RESET, 32'h3, "coding_register CONTROL after the flush");
+    coding_check(32'h1, "coding_register CODING after the flush");
+    register_write(REG_CONTROL, 32'h0);
+    coding_check(32'h1, "coding_register CODING after CONTROL 0");
+    register_write(REG_CONTROL, 32'h1);
+    coding_check(32'h1, "coding_register CODING after CONTROL 1");
+    register_write(REG_CONTROL, CONTROL_RESET);
+    register_check(REG_CONTROL, CONTROL_RESET, 32'h3, "coding_register CONTROL written back");
+    coding_lines(27'h1A1_0000, 24, "coding_register after the flush", raw_lines, compressible);
+    if (raw_lines != compressible)
+      report_error($sformatf("coding_register: %0d of %0d compressible lines written raw after a flush", raw_lines, compressible));
+    coding_expect = CODING_FREE;
+
+    // Ring resets in mid traffic leave the bit, with an access in the
+    // first cycle after each
+    traffic_enable = 1'b1;
+    forked = 0;
+    fork
+      begin
+        random_traffic(100000, 27'h1A8_0000);
+        forked++;
+      end
+    join_none
+    wait_edges(100);
+    coding_ring_reset(FRAME_READ, 32'h0, 32'h1, "coding_register read after a ring reset");
+    coding_ring_reset(FRAME_WRITE, 32'h0, 32'h0, "coding_register write of 0 after a ring reset");
+    coding_check(32'h0, "coding_register CODING written after a ring reset");
+    coding_ring_reset(FRAME_WRITE, 32'h1, 32'h1, "coding_register write of 1 after a ring reset");
+    coding_ring_reset(FRAME_READ, 32'h0, 32'h1, "coding_register second read after a ring reset");
+    wait_edges(100);
+
+    // A core reset in mid traffic clears it
+    core_reset(8);
+    wait_edges(100);
+    coding_check(32'h0, "coding_register CODING after a core reset");
+    traffic_enable = 1'b0;
+    wait (forked == 1);
+    wait_quiet("coding_register traffic");
+    coding_expect = CODING_REFERENCE;
+    coding_lines(27'h1B0_0000, 24, "coding_register after the core reset", raw_lines, compressible);
+    if (raw_lines != 0)
+      report_error($sformatf("coding_register: %0d compressible lines written raw after a core reset", raw_lines));
+    coding_expect = CODING_FREE;
+
+    // A write of the bit sent as the core reset ends. Each hold moves the
+    // end of the reset one edge later against the request, so the writes
+    // go from taken (status 0) to answered in reset (status 1). The last
+    // write taken is the earliest that the lane takes after its reset.
+    coding_raw_possible = 1'b1;
+    taken         = 0;
+    refused       = 0;
+    refused_run   = 0;
+    last_taken    = -1;
+    first_refused = -1;
+    for (hold = 4; hold < 160 && refused_run < 4; hold++) begin
+      @(posedge ring_clk);
+      @(posedge core_clk);
+      forked = 0;
+      fork
+        begin
+          core_reset(hold);
+          forked++;
+        end
+        begin
+          ring_access(FRAME_WRITE, 6'd0, REG_CODING, 32'h1, 1'b0, word0, word1, answered);
+          forked++;
+        end
+      join_none
+      wait (forked == 2);
+      if (!answered || word0[31:30] != FRAME_RESPONSE || word0[7:0] != REG_CODING ||
+          (word0[23:22] != STATUS_DONE && word0[23:22] != STATUS_RESET)) begin
+        report_error($sformatf("coding_register: write ending a core reset held %0d edges answered %0d with %h %h",
+                               hold, answered, word0, word1));
+      end else if (word0[23:22] == STATUS_DONE) begin
+        coding_log(32'h1);
+        coding_check(32'h1, $sformatf("coding_register write taken after a core reset held %0d edges", hold));
+        taken++;
+        last_taken  = hold;
+        refused_run = 0;
+      end else begin
+        coding_check(32'h0, $sformatf("coding_register write answered in a core reset held %0d edges", hold));
+        refused++;
+        refused_run++;
+        if (first_refused < 0)
+          first_refused = hold;
+      end
+    end
+    $display("coding_register: CODING written as a core reset of 4 to %0d edges ends, %0d taken (last at %0d edges), %0d answered with status 1 (first at %0d edges)",
+             hold - 1, taken, last_taken, refused, first_refused);
+    if (taken == 0 || refused == 0)
+      report_error("coding_register: the writes did not cross the end of the core reset");
+
+    // A write cut by a ring reset leaves either value, and a response
+    // means it was carried out
+    cut_taken = 0;
+    for (int lead = 2; lead < 8; lead++) begin
+      coding_write(32'h0);
+      forked = 0;
+      fork
+        begin
+          ring_access(FRAME_WRITE, 6'd0, REG_CODING, 32'h1, 1'b0, word0, word1, answered);
+          forked++;
+        end
+        begin
+          repeat (lead) @(posedge ring_clk);
+          #(RING_PERIOD_NS / 4.0);
+          ring_rst_n = 1'b0;
+          repeat (5) @(posedge ring_clk);
+          ring_rst_n <= 1'b1;
+          forked++;
+        end
+      join_none
+      wait (forked == 2);
+      repeat (RING_RESET_SETTLE) @(posedge ring_clk);
+      ring_access(FRAME_READ, 6'd0, REG_CODING, 32'h0, 1'b1, word0, word1, read_answered);
+      if (!read_answered || word0 != {FRAME_RESPONSE, 6'd0, STATUS_DONE, 14'b0, REG_CODING} || word1 > 32'h1 ||
+          (answered && word1 != 32'h1))
+        report_error($sformatf("coding_register: write of 1 cut by a ring reset %0d edges in, answered %0d, then read as %0d with %h %h",
+                               lead, answered, read_answered, word0, word1));
+      else if (word1 == 32'h1) begin
+        coding_log(32'h1);
+        cut_taken++;
+      end
+    end
+    $display("coding_register: 6 writes of 1 cut by a ring reset, %0d of them carried out", cut_taken);
+
+    // Raw again once set
+    coding_write(32'h1);
+    coding_check(32'h1, "coding_register set after the sweep");
+    coding_expect = CODING_RAW;
+    coding_lines(27'h1B4_0000, 24, "coding_register after the sweep", raw_lines, compressible);
+    if (raw_lines != compressible)
+      report_error($sformatf("coding_register: %0d of %0d compressible lines written raw after the sweep", raw_lines, compressible));
+    coding_expect = CODING_FREE;
+
+    finish_run("coding_register");
+  endtask
+
+  // ==========================================================================
+  // Run: coding_toggle
+  // ==========================================================================
+
+  // The bit is written in pairs, 1, 1, 0, 0 and so on, so each change is
+  // followed by an interval in which only its value is allowed.
+  task automatic run_coding_toggle();
+    bit [26:0] base;
+    bit [26:0] addr;
+    bit        value;
+    int        writes;
+    int        first_write;
+    int        evicted;
+    int        missing;
+    int        repeated;
+    int        strict_before [2];
+    int        either_before;
+    realtime   accepted;
+    realtime   nearest_before;
+    realtime   nearest_after;
+    realtime   widest;
+    realtime   lead;
+
+    writes = 24;
+    watchdog_edges   = edge_count + 400 * writes + 30000;
+    set_stalls(0, 0);
+    stall_percent[CH_FILL]   = 10;
+    stall_longest[CH_FILL]   = 4;
+    stall_percent[CH_READ]   = 10;
+    stall_longest[CH_READ]   = 4;
+    stall_percent[CH_RETURN] = 10;
+    stall_longest[CH_RETURN] = 4;
+    latency_shortest = 8;
+    latency_longest  = 24;
+    base             = 27'h1C0_0000;
+    strict_before    = coding_strict;
+    either_before    = coding_either;
+    coding_expect    = CODING_FREE;
+
+    // Lines at full rate, each evicted once, with fetches of lines still
+    // buffered and of lines already drained
+    traffic_enable = 1'b1;
+    evicted        = 0;
+    forked         = 0;
+    fork
+      begin
+        while (traffic_enable) begin
+          if (evict_queue.size() < 2) begin
+            evict_line(base + 27'(evicted), line_codec::random_line(random_source::chance(80) ? random_source::below(2) : LINE_RAW));
+            evicted++;
+          end
+          @(posedge core_clk);
+        end
+        forked++;
+      end
+      begin
+        while (traffic_enable) begin
+          if (fetch_queue.size() < 2 && evicted > 0 && random_source::chance(50)) begin
+            if (random_source::chance(60))
+              addr = base + 27'(evicted - 1 - random_source::below(evicted < 48 ? evicted : 48));
+            else
+              addr = base + 27'(random_source::below(evicted));
+            fetch_line(addr);
+          end
+          @(posedge core_clk);
+        end
+        forked++;
+      end
+    join_none
+
+    wait_edges(150);
+    first_write = coding_times.size();
+    for (int write = 0; write < writes; write++) begin
+      value = (write / 2) % 2 == 0;
+      wait_edges(random_source::below(24));
+      coding_write(value ? (write % 2 ? 32'hFFFF_FFFF : 32'h1) : (write % 2 ? 32'hFFFF_FFFE : 32'h0));
+    end
+    wait_edges(150);
+    traffic_enable = 1'b0;
+    wait (forked == 2);
+    wait_quiet("coding_toggle traffic");
+    flush_store("coding_toggle");
+    wait_quiet("coding_toggle flush");
+    set_stalls(0, 0);
+
+    // Every line once on mc_write, and back from memory
+    missing  = 0;
+    repeated = 0;
+    for (int line = 0; line < evicted; line++) begin
+      addr = base + 27'(line);
+      if (!writes_of_line.exists(addr))
+        missing++;
+      else if (writes_of_line[addr] != 1)
+        repeated++;
+      while (fetch_queue.size() >= 4)
+        @(posedge core_clk);
+      fetch_line(addr);
+    end
+    wait_quiet("coding_toggle memory fetch");
+    if (missing != 0 || repeated != 0)
+      report_error($sformatf("coding_toggle: %0d of %0d lines never written and %0d written more than once",
+                             missing, evicted, repeated));
+
+    // Lines on both sides of every write
+    widest = 0.0;
+    for (int write = first_write; write < coding_times.size(); write++) begin
+      nearest_before = 1.0e9;
+      nearest_after  = 1.0e9;
+      for (int line = 0; line < evicted; line++) begin
+        accepted = history_time[base + 27'(line)][0];
+        if (accepted < coding_times[write] && coding_times[write] - accepted < nearest_before)
+          nearest_before = coding_times[write] - accepted;
+        if (accepted >= coding_times[write] && accepted - coding_times[write] < nearest_after)
+          nearest_after = accepted - coding_times[write];
+      end
+      if (nearest_before > widest)
+        widest = nearest_before;
+      if (nearest_after > widest)
+        widest = nearest_after;
+    end
+
+    lead = coding_lead();
+    check_coding_boundary("coding_toggle");
+    $display("coding_toggle: %0d writes, %0d lines, a beat 0 within %0.3f ns on each side of every write",
+             coding_times.size() - first_write, evicted, widest);
+    $display("coding_toggle: a change reached lines accepted up to %0.3f ns before its response left", lead);
+    $display("coding_toggle: compressible lines checked strictly %0d raw and %0d coded, %0d between a change and its repeat",
+             coding_strict[1] - strict_before[1], coding_strict[0] - strict_before[0], coding_either - either_before);
+    if (widest > 4.0 * core_period_ns)
+      report_error($sformatf("coding_toggle: no beat 0 within %0.3f ns of a write", widest));
+    if (coding_strict[1] - strict_before[1] < 50 || coding_strict[0] - strict_before[0] < 50)
+      report_error("coding_toggle: fewer than 50 lines of each coding between writes of the same value");
+
+    finish_run("coding_toggle");
+  endtask
+
+  // ==========================================================================
+  // Run: coding_mix
+  // ==========================================================================
+
+  task automatic mix_lines(bit [26:0] base, int first_region, int regions, int first_line, int count,
+                           ref bit [26:0] lines [$]);
+    bit [26:0] addr;
+    bit        listed;
+    for (int region = first_region; region < first_region + regions; region++)
+      for (int line = first_line; line < first_line + count; line++) begin
+        addr = base + 27'(region * 8 + line);
+        evict_line(addr, line_codec::random_line((region + line) % 3));
+        listed = 1'b0;
+        foreach (lines[entry])
+          if (lines[entry] == addr)
+            listed = 1'b1;
+        if (!listed)
+          lines.push_back(addr);
+      end
+  endtask
+
+  task automatic fetch_all(bit [26:0] lines [$], string label);
+    foreach (lines[entry])
+      fetch_line(lines[entry]);
+    wait_quiet(label);
+  endtask
+
+  task automatic run_coding_mix();
+    bit [26:0] base;
+    bit [26:0] lines [$];
+    int        raw_lines;
+    int        coded_lines;
+
+    watchdog_edges   = edge_count + 30000;
+    set_stalls(0, 0);
+    latency_shortest = 8;
+    latency_longest  = 16;
+    base             = 27'h1E0_0000;
+
+    // Coded lines in memory, and coded lines in half of six slots
+    coding_expect = CODING_REFERENCE;
+    mix_lines(base, 0, 3, 0, 8, lines);
+    wait_quiet("coding_mix coded lines");
+    flush_store("coding_mix coded lines");
+    wait_quiet("coding_mix coded lines flush");
+    mix_lines(base, 3, 6, 0, 4, lines);
+    wait_quiet("coding_mix coded lines buffered");
+    wait_edges(12);
+
+    // Raw lines in the other half of those slots, and raw rewrites of coded
+    // lines, fetched from the store and from memory
+    coding_write(32'h1);
+    coding_expect = CODING_RAW;
+    mix_lines(base, 3, 6, 4, 4, lines);
+    mix_lines(base, 3, 3, 0, 2, lines);
+    wait_quiet("coding_mix raw lines");
+    wait_edges(12);
+    fetch_all(lines, "coding_mix first fetch");
+
+    // The mixed slots drained by a flush, then raw lines after it
+    flush_store("coding_mix mixed slots");
+    wait_quiet("coding_mix mixed slots flush");
+    mix_lines(base, 9, 3, 0, 4, lines);
+    wait_quiet("coding_mix raw lines after the flush");
+    wait_edges(12);
+    fetch_all(lines, "coding_mix second fetch");
+
+    // Coded again beside raw lines, with coded rewrites of raw lines
+    coding_write(32'h0);
+    coding_expect = CODING_REFERENCE;
+    mix_lines(base, 9, 3, 4, 4, lines);
+    mix_lines(base, 12, 1, 0, 8, lines);
+    mix_lines(base, 9, 1, 0, 2, lines);
+    wait_quiet("coding_mix coded lines again");
+    wait_edges(12);
+    fetch_all(lines, "coding_mix third fetch");
+    flush_store("coding_mix last flush");
+    wait_quiet("coding_mix last flush");
+    fetch_all(lines, "coding_mix memory fetch");
+    coding_expect = CODING_FREE;
+
+    raw_lines   = 0;
+    coded_lines = 0;
+    foreach (lines[entry])
+      if (line_codec::format_of(newest[lines[entry]]) != 2'd0) begin
+        if (drained_format[lines[entry]] == 2'd0)
+          raw_lines++;
+        else
+          coded_lines++;
+      end
+    $display("coding_mix: %0d lines, newest copies of the compressible ones written %0d raw and %0d coded",
+             lines.size(), raw_lines, coded_lines);
+
+    finish_run("coding_mix");
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -4128,9 +4840,10 @@
   int    run_selected = 0;
 
   initial begin
-    string runs [12] = '{"workload", "latency", "formats", "ordering", "scatter",
+    string runs [16] = '{"workload", "latency", "formats", "ordering", "scatter",
                          "core_reset", "ring_reset", "returns", "ring", "backpressure",
-                         "reuse", "rates"};
+                         "reuse", "rates", "store_raw", "coding_toggle", "coding_register",
+                         "coding_mix"};
     int    seed;
     int    run;
 
@@ -4152,7 +4865,7 @@
     $display("run %s, seed %0d, core period %0.4f ns", test_name, seed, core_period_ns);
 
     run = 0;
-    for (int entry = 0; entry < 12; entry++)
+    for (int entry = 0; entry < 16; entry++)
       if (test_name == runs[entry])
         run = entry + 1;
     if (run == 0) begin
@@ -4162,18 +4875,24 @@
     run_selected = run;
   end
 
-  // Each run is its own process, which keeps every compiled process small
+  // Each run is its own process, which keeps every compiled process small.
+  // Sign-off takes twelve runs at most, so runs 13 to 16 also go inside
+  // runs 1, 10, 9 and 3.
   initial begin wait (run_selected == 1);  run_workload();     end_run(); end
   initial begin wait (run_selected == 2);  run_latency();      end_run(); end
-  initial begin wait (run_selected == 3);  run_formats();      end_run(); end
+  initial begin wait (run_selected == 3);  run_formats();      run_coding_mix();      end_run(); end
   initial begin wait (run_selected == 4);  run_ordering();     end_run(); end
   initial begin wait (run_selected == 5);  run_scatter();      end_run(); end
   initial begin wait (run_selected == 6);  run_core_reset();   end_run(); end
   initial begin wait (run_selected == 7);  run_ring_reset();   end_run(); end
   initial begin wait (run_selected == 8);  run_returns();      end_run(); end
-  initial begin wait (run_selected == 9);  run_ring();         run_ring_traffic(); end_run(); end
-  initial begin wait (run_selected == 10); run_backpressure(); end_run(); end
+  initial begin wait (run_selected == 9);  run_ring();         run_ring_traffic(); run_coding_register(); end_run(); end
+  initial begin wait (run_selected == 10); run_backpressure(); run_coding_toggle();   end_run(); end
   initial begin wait (run_selected == 11); run_same_line();    run_slot_reuse();   end_run(); end
   initial begin wait (run_selected == 12); run_drain_rate();   run_stride();       end_run(); end
+  initial begin wait (run_selected == 13); run_store_raw();       end_run(); end
+  initial begin wait (run_selected == 14); run_coding_toggle();   end_run(); end
+  initial begin wait (run_selected == 15); run_coding_register(); end_run(); end
+  initial begin wait (run_selected == 16); run_coding_mix();      end_run(); end
 
 endmodule
