# ============================================================================
# tb_mend.patch : bench runs for the faults mended after release 1.2
# ============================================================================
diff -ruN a/tb/meknes_lce_tb.sv b/tb/meknes_lce_tb.sv
--- a/tb/meknes_lce_tb.sv	2026-12-22 06:34:48.002581734 +0000
+++ b/tb/meknes_lce_tb.sv	2026-12-22 06:34:48.018569292 +0000
@@ -16,7 +16,7 @@
   localparam int    FETCH_IDS           = 64;
   localparam int    SLOTS               = 64;
   localparam int    WB_DEPTH            = 7;
-  localparam int    FILL_DEPTH          = 6;
+  localparam int    FILL_DEPTH          = 8;
   localparam int    HIGH_WATERMARK      = 48;
   localparam int    HIT_LATENCY_LIMIT   = 8;
   localparam int    RESET_SETTLE_EDGES  = 3;
@@ -347,7 +347,7 @@
       if (position <= 256) begin
         format = 2'd1;
         image  = {256'b0, coded[255:0]};
-      end else if (position <= 512) begin
+      end else if (position < 512) begin
         format = 2'd2;
         image  = coded[511:0];
       end else begin
@@ -1670,11 +1670,12 @@
     patterns.push_back(line);
     formats.push_back(2'd2);
 
-    // Two-sector boundary: 15 literals and a zero is 512 bits, an index in place of the zero is 514
+    // Two-sector boundary: 15 literals and a zero is 512 bits, which saves
+    // nothing and is stored raw, as is 514 with an index in place of the zero
     for (int k = 0; k < 16; k++)
       line[32*k +: 32] = k == 9 ? '0 : values[k];
     patterns.push_back(line);
-    formats.push_back(2'd2);
+    formats.push_back(2'd0);
     line[32*9 +: 32] = values[3];
     patterns.push_back(line);
     formats.push_back(2'd0);
@@ -2094,6 +2095,20 @@
   // held hit was accepted.
   bit [26:0] held_hit_addr;
 
+  // With cache_fill_ready held low, FILL_DEPTH hits take every fill credit
+  // and one more is looked up and waits, so FILL_DEPTH + 1 fetches are taken.
+  task automatic fill_credit_wait(int accepted_before, string label);
+    int waited;
+    waited = 0;
+    while (fetches_accepted < accepted_before + FILL_DEPTH + 1 && waited < 400) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (fetches_accepted < accepted_before + FILL_DEPTH + 1)
+      report_error($sformatf("%s: %0d fetches taken with the fills held, FILL_DEPTH %0d gives %0d",
+                             label, fetches_accepted - accepted_before, FILL_DEPTH, FILL_DEPTH + 1));
+  endtask
+
   task automatic hold_hit(bit [26:0] filler, bit [26:0] held, output longint fetched, output int fills_before);
     int accepted_before;
     fill_hold       = 1'b1;
@@ -2104,8 +2119,7 @@
       fetch_line(filler);
     fetch_line(held);
     fetch_line(filler);
-    while (fetches_accepted < accepted_before + FILL_DEPTH + 1)
-      @(posedge core_clk);
+    fill_credit_wait(accepted_before, "ordering held hit");
     fetched = last_fetch_edge;
   endtask
 
@@ -3221,7 +3235,7 @@
     int        drained_before;
     int        outcome;
     int        last_outcome;
-    bit        held_seen;
+    bit        window_seen;
     int        waited;
     longint    flush_write_edge;
 
@@ -3350,12 +3364,13 @@
 
     // A flush whose last slot is freed around the next line's beat 0, with
     // beat 1 held back. The line is drained by the flush (outcome 0), or
-    // arrives as no slot is in use, when drain_all ends but the line keeps
-    // the flush in progress (1), or finds the store already empty (2).
-    // Later beats 0 move through these outcomes in order, and some beat 0
-    // meets the cycle in which no slot is in use and gives outcome 1.
+    // finds the flush ended and the store empty (2). A flush left in
+    // progress with the line still in the store (1) is an error, since a
+    // flush drains every line accepted during it. Later beats 0 move from
+    // outcome 0 to 2, and some beat 0 lands 1 to 3 edges after the flush's
+    // last write, where its slot is not yet counted.
     last_outcome = 0;
-    held_seen    = 1'b0;
+    window_seen  = 1'b0;
     for (int delay = 0; delay < 24 && last_outcome < 2; delay++) begin
       wait_edges(1);
       core_reset(6);
@@ -3386,11 +3401,14 @@
         report_error($sformatf("ring: beat 0 %0d edges after the last write of a flush gives outcome %0d after outcome %0d",
                                evict_beat0_edge - flush_write_edge, outcome, last_outcome));
       if (outcome == 1)
-        held_seen = 1'b1;
+        report_error($sformatf("ring: beat 0 %0d edges after the last write of a flush left the flush in progress with the line in the store",
+                               evict_beat0_edge - flush_write_edge));
+      if (evict_beat0_edge - flush_write_edge >= 1 && evict_beat0_edge - flush_write_edge <= 3)
+        window_seen = 1'b1;
       last_outcome = outcome;
     end
-    if (!held_seen)
-      report_error("ring: no beat 0 kept a flush in progress after its last slot was freed");
+    if (!window_seen)
+      report_error("ring: no beat 0 landed 1 to 3 edges after the last write of a flush");
 
     finish_run("ring");
   endtask
@@ -3402,6 +3420,7 @@
   task automatic run_backpressure();
     bit [26:0] addr;
     int        started_before;
+    int        accepted_before;
     int        refused;
 
     watchdog_edges = 30000;
@@ -3416,10 +3435,10 @@
     wait_quiet("backpressure held row line");
     wait_edges(12);
     fill_hold = 1'b1;
+    accepted_before = fetches_accepted;
     for (int fetch = 0; fetch <= FILL_DEPTH; fetch++)
       fetch_line(addr);
-    while (fetch_queue.size() > 0 || cache_fetch_valid)
-      @(posedge core_clk);
+    fill_credit_wait(accepted_before, "backpressure held row");
     wait_edges(20);
     started_before = evictions_started;
     evict_line(addr, line_codec::random_line(LINE_RAW));
@@ -4833,6 +4852,754 @@
   endtask
 
   // ==========================================================================
+  // Run: format_limit
+  // ==========================================================================
+
+  // Lines of 15 literals and a zero code to exactly 512 bits and are stored
+  // raw. One zero more (480 bits) or an index in place of a zero (482 bits)
+  // stays format 2.
+  task automatic run_format_limit();
+    bit [511:0] lines   [4];
+    bit [1:0]   formats [4];
+    bit [26:0]  addr;
+
+    watchdog_edges = edge_count + 6000;
+    set_stalls(0, 0);
+    coding_write(32'h0);
+    coding_expect = CODING_REFERENCE;
+
+    for (int k = 0; k < 16; k++) begin
+      lines[0][32*k +: 32] = (k < 15) ? 32'(k + 1) : 32'h0;
+      lines[1][32*k +: 32] = (k > 0) ? 32'(k) : 32'h0;
+      lines[2][32*k +: 32] = (k < 14) ? 32'(k + 1) : 32'h0;
+      lines[3][32*k +: 32] = (k < 14) ? 32'(k + 1) : (k == 14) ? 32'h0 : 32'h1;
+    end
+    formats = '{2'd0, 2'd0, 2'd2, 2'd2};
+
+    for (int entry = 0; entry < 4; entry++) begin
+      addr = 27'(27'h034_0000 + entry * 8);
+      expect_format[addr] = formats[entry];
+      evict_line(addr, lines[entry]);
+    end
+    wait_quiet("format_limit evictions");
+    wait_edges(12);
+    for (int entry = 0; entry < 4; entry++)
+      fetch_line(27'(27'h034_0000 + entry * 8));
+    wait_quiet("format_limit hits");
+    flush_store("format_limit");
+    wait_quiet("format_limit flush");
+
+    for (int entry = 0; entry < 4; entry++) begin
+      addr = 27'(27'h034_0000 + entry * 8);
+      if (!memory_format.exists(addr)) begin
+        report_error($sformatf("format_limit: line %h never written to memory", addr));
+      end else if (memory_format[addr] != formats[entry]) begin
+        report_error($sformatf("format_limit: line %h went out as format %0d with image %h, expected format %0d",
+                               addr, memory_format[addr], memory_image[addr], formats[entry]));
+      end else if (formats[entry] == 2'd0 && memory_image[addr] != lines[entry]) begin
+        report_error($sformatf("format_limit: line %h went out raw as %h, its beats on cache_evict were %h",
+                               addr, memory_image[addr], lines[entry]));
+      end
+      fetch_line(addr);
+    end
+    wait_quiet("format_limit misses");
+    coding_expect = CODING_FREE;
+    $display("format_limit: 512-bit lines written as format %0d and %0d, 480 and 482-bit lines as format %0d and %0d",
+             memory_format[27'h034_0000], memory_format[27'h034_0008], memory_format[27'h034_0010], memory_format[27'h034_0018]);
+
+    finish_run("format_limit");
+  endtask
+
+  // ==========================================================================
+  // Lane timing records
+  // ==========================================================================
+
+  // Fetch acceptance times, and the wait from the fetch of a watched line to
+  // beat 0 of its fill
+  longint    timing_edges       = 0;
+  bit        fetch_timing       = 1'b0;
+  longint    fetch_accept_edges [$];
+  bit        fill_watched       [bit [26:0]];
+  bit        watch_open         [FETCH_IDS];
+  longint    watch_fetch_edge   [FETCH_IDS];
+  bit [26:0] watch_fetch_addr   [FETCH_IDS];
+  bit [26:0] fill_wait_addrs    [$];
+  int        fill_wait_cycles   [$];
+
+  always @(posedge core_clk) begin
+    timing_edges++;
+    if (!models_in_reset) begin
+      if (cache_fetch_valid && cache_fetch_ready === 1'b1) begin
+        if (fetch_timing)
+          fetch_accept_edges.push_back(timing_edges);
+        if (fill_watched.exists(cache_fetch_addr)) begin
+          watch_open[cache_fetch_id]       = 1'b1;
+          watch_fetch_edge[cache_fetch_id] = timing_edges;
+          watch_fetch_addr[cache_fetch_id] = cache_fetch_addr;
+        end
+      end
+      if (cache_fill_valid === 1'b1 && cache_fill_ready && watch_open[cache_fill_id]) begin
+        watch_open[cache_fill_id] = 1'b0;
+        fill_wait_addrs.push_back(watch_fetch_addr[cache_fill_id]);
+        fill_wait_cycles.push_back(int'(timing_edges - watch_fetch_edge[cache_fill_id]));
+      end
+    end
+  end
+
+  // 8 lines in each region from base, left in the store
+  task automatic buffered_regions(bit [26:0] base, int regions, int kind, string label);
+    for (int region = 0; region < regions; region++)
+      for (int line = 0; line < 8; line++)
+        evict_line(base + 27'(region * 8 + line), line_codec::random_line(kind));
+    wait_quiet(label);
+    wait_edges(20);
+  endtask
+
+  // Flush with the idle timeout off, then wait for the empty status
+  task automatic flush_untimed(string label);
+    bit [31:0] status;
+    register_write(REG_CONTROL, 32'h1);
+    for (int poll = 0; poll < 30; poll++) begin
+      register_read(REG_STATUS, status);
+      if (status[0])
+        break;
+    end
+    if (!status[0])
+      report_error($sformatf("%s: store not empty after a flush (STATUS %h)", label, status));
+    wait_quiet(label);
+  endtask
+
+  // ==========================================================================
+  // Run: drain_burst
+  // ==========================================================================
+
+  // A flush of 64 buffered lines with mc_write_ready high sends every beat
+  // on consecutive cycles, one-beat lines included.
+  task automatic drain_burst(bit [26:0] base, int mix, string label);
+    bit [511:0] line;
+    int         beats;
+    int         beats_before;
+    int         drained_before;
+    int         waited;
+    int         gaps;
+    longint     first;
+    longint     last;
+
+    beats          = 0;
+    drained_before = lines_drained;
+    for (int number = 0; number < 64; number++) begin
+      case (mix)
+        0:       line = line_codec::random_line(LINE_SMALL);
+        1:       line = line_codec::random_line(number % 2 ? LINE_MEDIUM : LINE_SMALL);
+        default: line = line_codec::random_line(LINE_RAW);
+      endcase
+      beats += (line_codec::format_of(line) == 2'd1) ? 1 : 2;
+      evict_line(base + 27'(number), line);
+    end
+    wait_quiet({label, " evictions"});
+    wait_edges(20);
+    if (lines_drained != drained_before)
+      report_error($sformatf("%s: %0d lines drained before the flush", label, lines_drained - drained_before));
+
+    beats_before   = write_beat_edges.size();
+    register_write(REG_CONTROL, 32'h1);
+    waited = 0;
+    while (lines_drained - drained_before < 64 && waited < 2000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    wait_edges(2);
+    if (write_beat_edges.size() - beats_before != beats) begin
+      report_error($sformatf("%s: %0d of %0d mc_write beats seen after the flush", label,
+                             write_beat_edges.size() - beats_before, beats));
+    end else begin
+      first = write_beat_edges[beats_before];
+      last  = write_beat_edges[write_beat_edges.size() - 1];
+      gaps  = 0;
+      for (int beat = beats_before + 1; beat < write_beat_edges.size(); beat++)
+        if (write_beat_edges[beat] != write_beat_edges[beat - 1] + 1)
+          gaps++;
+      $display("%s: %0d lines, %0d mc_write beats over %0d cycles, %0d gaps", label, 64, beats, last - first + 1, gaps);
+      if (last - first + 1 != beats)
+        report_error($sformatf("%s: %0d mc_write beats took %0d cycles with %0d gaps, mc_write_ready high throughout",
+                               label, beats, last - first + 1, gaps));
+    end
+    flush_untimed(label);
+  endtask
+
+  task automatic run_drain_burst();
+    watchdog_edges = edge_count + 20000;
+    set_stalls(0, 0);
+    latency_shortest = 6;
+    latency_longest  = 6;
+    register_write(REG_CONTROL, 32'h0);
+    register_write(REG_WATERMARK, 32'h0000_3E3F);
+    drain_burst(27'h190_0000, 0, "drain_burst format 1");
+    drain_burst(27'h191_0000, 1, "drain_burst formats 1 and 2");
+    drain_burst(27'h192_0000, 2, "drain_burst raw");
+
+    register_write(REG_WATERMARK, WATERMARK_RESET);
+    register_write(REG_CONTROL, CONTROL_RESET);
+    finish_run("drain_burst");
+  endtask
+
+  // ==========================================================================
+  // Run: fetch_mix
+  // ==========================================================================
+
+  localparam int FETCH_MIX_COUNT = 500;
+
+  // Fetches back to back, each a line of the store or one of 64 lines of
+  // memory at random, with every return 4 cycles after its read
+  task automatic fetch_mix(int hit_percent, bit [26:0] memory_base, string label);
+    bit [26:0] addr;
+    int        cycles;
+    int        reads_before;
+
+    fetch_accept_edges.delete();
+    reads_before = reads_accepted;
+    for (int fetch = 0; fetch < FETCH_MIX_COUNT; fetch++) begin
+      if (random_source::chance(hit_percent))
+        addr = 27'(27'h1A0_0000 + random_source::below(32));
+      else
+        addr = 27'(memory_base + random_source::below(64));
+      fetch_line(addr);
+    end
+    fetch_timing = 1'b1;
+    wait_quiet(label);
+    fetch_timing = 1'b0;
+    if (fetch_accept_edges.size() != FETCH_MIX_COUNT) begin
+      report_error($sformatf("%s: %0d of %0d fetches timed", label, fetch_accept_edges.size(), FETCH_MIX_COUNT));
+      return;
+    end
+    cycles = int'(fetch_accept_edges[FETCH_MIX_COUNT - 1] - fetch_accept_edges[0]);
+    $display("%s: %0d fetches, %0d misses, %0d cycles from the first to the last (%0.3f a fetch)", label,
+             FETCH_MIX_COUNT, reads_accepted - reads_before, cycles, real'(cycles) / real'(FETCH_MIX_COUNT - 1));
+    if (cycles > 2 * (FETCH_MIX_COUNT - 1))
+      report_error($sformatf("%s: %0d fetches offered back to back took %0d cycles, one every 2 cycles gives %0d",
+                             label, FETCH_MIX_COUNT, cycles, 2 * (FETCH_MIX_COUNT - 1)));
+  endtask
+
+  task automatic run_fetch_mix();
+    watchdog_edges = edge_count + 20000;
+    set_stalls(0, 0);
+    latency_shortest = 4;
+    latency_longest  = 4;
+    register_write(REG_CONTROL, 32'h0);
+    register_write(REG_WATERMARK, 32'h0000_3E3F);
+
+    // Misses return one-sector lines, or formats 1 and 2 in turn
+    for (int line = 0; line < 64; line++) begin
+      evict_line(27'(27'h1A8_0000 + line), line_codec::random_line(LINE_SMALL));
+      evict_line(27'(27'h1A9_0000 + line), line_codec::random_line(line % 2 ? LINE_MEDIUM : LINE_SMALL));
+    end
+    wait_quiet("fetch_mix memory lines");
+    flush_untimed("fetch_mix memory lines");
+    buffered_regions(27'h1A0_0000, 4, LINE_MEDIUM, "fetch_mix lines");
+
+    fetch_mix(50, 27'h1A8_0000, "fetch_mix half hits");
+    fetch_mix(75, 27'h1A8_0000, "fetch_mix three quarters hits");
+    fetch_mix(25, 27'h1A8_0000, "fetch_mix quarter hits");
+    fetch_mix(50, 27'h1A9_0000, "fetch_mix half hits, formats 1 and 2");
+    fetch_mix(100, 27'h1A8_0000, "fetch_mix hits only");
+
+    register_write(REG_WATERMARK, WATERMARK_RESET);
+    register_write(REG_CONTROL, CONTROL_RESET);
+    finish_run("fetch_mix");
+  endtask
+
+  // ==========================================================================
+  // Run: scatter_rate
+  // ==========================================================================
+
+  localparam int SCATTER_RATE_LINES  = 1500;
+  localparam int SCATTER_RATE_WARMUP = 500;
+
+  // Evictions each to a new region and fetches beside them, both back to
+  // back. A hit is one of the 20 newest evictions, a miss a line of memory.
+  // Pattern 0 alternates, 1 is random, 2 is two hits then a miss. The 8
+  // newest are left out of the hits, because a fetch of a line not yet
+  // written to the store waits for that write and stalls the fetch channel.
+  task automatic scatter_rate(bit [26:0] base, bit [26:0] cold_base, int pattern, string label);
+    bit [26:0] addr;
+    bit        hit;
+    int        newest_count;
+    real       evict_cycles;
+    real       fill_cycles;
+    int        window;
+
+    evict_line_edges.delete();
+    fill_line_edges.delete();
+    recording = 1'b1;
+    forked    = 0;
+    fork
+      begin
+        for (int line = 0; line < SCATTER_RATE_LINES; line++) begin
+          while (evict_queue.size() >= 4)
+            @(posedge core_clk);
+          addr = 27'(base + line * 8 + random_source::below(8));
+          evict_line(addr, line_codec::random_line(random_source::chance(80) ? LINE_RAW : random_source::below(2)));
+        end
+        forked++;
+      end
+      begin
+        for (int fetch = 0; fetch < SCATTER_RATE_LINES; fetch++) begin
+          while (fetch_queue.size() >= 4)
+            @(posedge core_clk);
+          case (pattern)
+            0:       hit = fetch % 2 == 0;
+            1:       hit = random_source::chance(50);
+            default: hit = fetch % 3 != 2;
+          endcase
+          newest_count = evict_start_addrs.size() < 20 ? evict_start_addrs.size() : 20;
+          if (hit && newest_count > 8)
+            addr = evict_start_addrs[evict_start_addrs.size() - 9 - random_source::below(newest_count - 8)];
+          else
+            addr = 27'(cold_base + fetch * 8);
+          fetch_line(addr);
+        end
+        forked++;
+      end
+    join_none
+    wait (forked == 2);
+    wait_quiet(label);
+    recording = 1'b0;
+
+    window = SCATTER_RATE_LINES - 1 - SCATTER_RATE_WARMUP;
+    if (evict_line_edges.size() != SCATTER_RATE_LINES || fill_line_edges.size() != SCATTER_RATE_LINES) begin
+      report_error($sformatf("%s: %0d evictions and %0d fills recorded, %0d planned", label,
+                             evict_line_edges.size(), fill_line_edges.size(), SCATTER_RATE_LINES));
+      return;
+    end
+    evict_cycles = real'(evict_line_edges[SCATTER_RATE_LINES - 1] - evict_line_edges[SCATTER_RATE_WARMUP]) / real'(window);
+    fill_cycles  = real'(fill_line_edges[SCATTER_RATE_LINES - 1] - fill_line_edges[SCATTER_RATE_WARMUP]) / real'(window);
+    $display("%s: %0d lines after %0d, %0.3f eviction and %0.3f fill cycles a line", label,
+             window, SCATTER_RATE_WARMUP, evict_cycles, fill_cycles);
+    if (evict_cycles > 2.002 || fill_cycles > 2.002)
+      report_error($sformatf("%s: %0.3f eviction and %0.3f fill cycles a line, the lane carries a line every 2 cycles each way",
+                             label, evict_cycles, fill_cycles));
+  endtask
+
+  task automatic run_scatter_rate();
+    watchdog_edges = edge_count + 30000;
+    set_stalls(0, 0);
+    latency_shortest = 4;
+    latency_longest  = 4;
+    register_write(REG_WATERMARK, WATERMARK_RESET);
+    register_write(REG_CONTROL, CONTROL_RESET);
+    register_write(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);
+
+    scatter_rate(27'h200_0000, 27'h660_0000, 0, "scatter_rate alternate");
+    scatter_rate(27'h210_0000, 27'h668_0000, 1, "scatter_rate random");
+    scatter_rate(27'h220_0000, 27'h670_0000, 2, "scatter_rate two hits a miss");
+
+    finish_run("scatter_rate");
+  endtask
+
+  // ==========================================================================
+  // Run: miss_wait
+  // ==========================================================================
+
+  // Longest wait from the fetch of a miss to beat 0 of its fill while hits
+  // keep coming behind it: the interface's 26 edges after the return's last
+  // beat, plus the read's issue and this run's 30-cycle return, rounded up.
+  localparam int MISS_FILL_BOUND = 64;
+
+  task automatic miss_wait(int hits_after, bit [26:0] cold_base, string label);
+    int worst;
+
+    fill_watched.delete();
+    fill_wait_addrs.delete();
+    fill_wait_cycles.delete();
+    for (int miss = 0; miss < 3; miss++)
+      fill_watched[27'(cold_base + miss * 8)] = 1'b1;
+    for (int fetch = 0; fetch < 20; fetch++)
+      fetch_line(27'(27'h1B0_0000 + fetch % 32));
+    for (int miss = 0; miss < 3; miss++)
+      fetch_line(27'(cold_base + miss * 8));
+    for (int fetch = 20; fetch < 20 + hits_after; fetch++)
+      fetch_line(27'(27'h1B0_0000 + fetch % 32));
+    wait_quiet(label, 4000 + 20 * hits_after);
+
+    worst = 0;
+    if (fill_wait_cycles.size() != 3)
+      report_error($sformatf("%s: %0d of 3 miss fills seen", label, fill_wait_cycles.size()));
+    foreach (fill_wait_cycles[entry]) begin
+      if (fill_wait_cycles[entry] > worst)
+        worst = fill_wait_cycles[entry];
+      if (fill_wait_cycles[entry] > MISS_FILL_BOUND)
+        report_error($sformatf("%s: miss of line %h filled %0d cycles after its fetch, bound %0d, with %0d hits fetched behind it",
+                               label, fill_wait_addrs[entry], fill_wait_cycles[entry], MISS_FILL_BOUND, hits_after));
+    end
+    $display("%s: 3 misses after 20 hits and before %0d more, fills %0d cycles at most after their fetch",
+             label, hits_after, worst);
+    fill_watched.delete();
+  endtask
+
+  task automatic run_miss_wait();
+    watchdog_edges = edge_count + 20000;
+    set_stalls(0, 0);
+    latency_shortest = 30;
+    latency_longest  = 30;
+    register_write(REG_CONTROL, 32'h0);
+    register_write(REG_WATERMARK, 32'h0000_3E3F);
+    buffered_regions(27'h1B0_0000, 4, LINE_MEDIUM, "miss_wait lines");
+
+    miss_wait(200, 27'h680_0000, "miss_wait 200 hits");
+    miss_wait(60, 27'h688_0000, "miss_wait 60 hits");
+    miss_wait(600, 27'h690_0000, "miss_wait 600 hits");
+
+    register_write(REG_WATERMARK, WATERMARK_RESET);
+    register_write(REG_CONTROL, CONTROL_RESET);
+    finish_run("miss_wait");
+  endtask
+
+  // ==========================================================================
+  // Run: reset_write
+  // ==========================================================================
+
+  // A ring write whose data word is sampled as a short core reset begins is
+  // answered with status 1 and leaves the register at its reset value. The
+  // pin falls lead before that ring edge and is held for hold core edges.
+  task automatic reset_write(realtime lead, int hold, bit [7:0] index, bit [31:0] data,
+                             bit [31:0] reset_value, bit [31:0] mask, output bit failed);
+    bit [31:0] word0;
+    bit [31:0] word1;
+    bit [31:0] value;
+    bit        answered;
+    realtime   data_edge;
+    string     label;
+
+    label = $sformatf("reset_write index %0d, pin low %0.1f ns before the data word's edge for %0d edges",
+                      index, lead, hold);
+    failed = 1'b0;
+    @(posedge ring_clk);
+    data_edge = $realtime + 2.0 * RING_PERIOD_NS;
+    forked    = 0;
+    fork
+      begin
+        ring_access(FRAME_WRITE, 6'd0, index, data, 1'b1, word0, word1, answered);
+        forked++;
+      end
+      begin
+        #(data_edge - lead - INPUT_DELAY_NS - $realtime);
+        core_release_edge = edge_count + hold;
+        core_rst_n        = 1'b0;
+        forked++;
+      end
+    join_none
+    wait (forked == 2);
+    while (models_in_reset || !core_rst_n)
+      @(posedge core_clk);
+    wait_edges(8);
+
+    register_read(index, value);
+    if (!answered || word0 != {FRAME_RESPONSE, 6'd0, STATUS_RESET, 14'b0, index}) begin
+      failed = 1'b1;
+      report_error($sformatf("%s: answered %0d with %h, expected status 1", label, answered, word0));
+    end
+    if ((value & mask) != (reset_value & mask)) begin
+      failed = 1'b1;
+      report_error($sformatf("%s: the register reads %h after the reset, written %h, reset value %h",
+                             label, value, data, reset_value));
+    end
+  endtask
+
+  task automatic run_reset_write();
+    int      points;
+    int      failures;
+    int      lead_failures;
+    bit      failed;
+    realtime leads [5];
+
+    watchdog_edges = edge_count + 60000;
+    set_stalls(0, 0);
+    leads    = '{0.0, 0.5, 1.0, 1.5, 2.0};
+    points   = 0;
+    failures = 0;
+    foreach (leads[lead]) begin
+      lead_failures = 0;
+      for (int hold = 8; hold <= 16; hold++)
+        for (int index = 0; index < 2; index++) begin
+          if (index == 0)
+            reset_write(leads[lead], hold, REG_CODING, 32'h1, 32'h0, 32'hFFFF_FFFF, failed);
+          else
+            reset_write(leads[lead], hold, REG_WATERMARK, 32'h0000_0310, WATERMARK_RESET, 32'h7F7F, failed);
+          points++;
+          failures      += failed;
+          lead_failures += failed;
+
+          // A write carried out after the reset is undone by another
+          if (failed)
+            core_reset(6);
+        end
+      $display("reset_write: pin low %0.1f ns before the data word's edge for 8 to 16 edges, %0d of 18 writes answered or left wrongly",
+               leads[lead], lead_failures);
+    end
+    $display("reset_write: %0d ring writes met a core reset at their data word, %0d answered or left wrongly",
+             points, failures);
+    register_check(REG_CODING, 32'h0, 32'hFFFF_FFFF, "reset_write CODING");
+    check_counters("reset_write");
+  endtask
+
+  // ==========================================================================
+  // Run: flush_end
+  // ==========================================================================
+
+  // A flush must end once the lane is empty, whatever line arrives around
+  // its end. The idle timeout is off, so nothing else drains a line.
+  task automatic flush_ends(string label);
+    bit [31:0] control;
+    bit [31:0] status;
+    register_read(REG_CONTROL, control);
+    if (control[0]) begin
+      register_read(REG_STATUS, status);
+      report_error($sformatf("%s: CONTROL %h and STATUS %h 300 cycles after the last line, the flush never ends",
+                             label, control, status));
+    end
+    flush_untimed(label);
+  endtask
+
+  // Case a: the last beat of a held line is accepted at edge E and beat 0
+  // of a line of another region at E + offset
+  task automatic flush_end_late(int offset, int number);
+    bit [26:0] held;
+    bit [26:0] late;
+    longint    release_edge;
+    int        waited;
+    string     label;
+
+    held = 27'(27'h1C0_0000 + number * 64);
+    late = 27'(27'h1C8_0000 + number * 64);
+    evict_line(held, line_codec::random_line(LINE_RAW));
+    wait_quiet("flush_end held line");
+    wait_edges(12);
+    write_hold = 1'b1;
+    register_write(REG_CONTROL, 32'h1);
+    waited = 0;
+    while (mc_write_valid !== 1'b1 && waited < 400) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (mc_write_valid !== 1'b1)
+      report_error("flush_end: the held line never offered on mc_write");
+    wait_edges(4);
+
+    // Ready rises at the next edge, so the raw line's beats go at the two after
+    @(posedge core_clk);
+    #(core_period_ns / 8.0);
+    release_edge = edge_count;
+    write_hold   = 1'b0;
+    evict_line(late, line_codec::random_line(LINE_SMALL), 3 + offset);
+    while (evict_queue.size() > 0 || evict_second_beat)
+      @(posedge core_clk);
+    label = $sformatf("flush_end case a, beat 0 %0d edges after the held line's last beat",
+                      evict_beat0_edge - write_last_edge);
+    if (write_last_edge != release_edge + 3 || evict_beat0_edge != release_edge + 3 + offset)
+      report_error($sformatf("%s: planned offset %0d, last beat at edge %0d, beat 0 at edge %0d",
+                             label, offset, write_last_edge, evict_beat0_edge));
+    wait_edges(300);
+    flush_ends(label);
+  endtask
+
+  // Case b: an empty store, and beat 0 of a line delay core edges after
+  // the ring edge at which the flush's command word is sent
+  task automatic flush_end_landing(int delay, int number);
+    bit [31:0] word0;
+    bit [31:0] word1;
+    bit        answered;
+    string     label;
+
+    @(posedge ring_clk);
+    evict_line(27'(27'h1D0_0000 + number * 64), line_codec::random_line(LINE_SMALL), delay);
+    ring_access(FRAME_WRITE, 6'd0, REG_CONTROL, 32'h1, 1'b1, word0, word1, answered);
+    if (!answered || word0 != {FRAME_RESPONSE, 6'd0, STATUS_DONE, 14'b0, REG_CONTROL})
+      report_error($sformatf("flush_end: flush write answered %0d with %h", answered, word0));
+    while (evict_queue.size() > 0 || evict_second_beat)
+      @(posedge core_clk);
+    label = $sformatf("flush_end case b, beat 0 %0d core edges after the flush's command word was sent", delay);
+    wait_edges(300);
+    flush_ends(label);
+  endtask
+
+  // Beat 1 is held long enough for a CONTROL read after beat 0
+  localparam int FLUSH_HOLD_EDGES = 400;
+
+  // Case c: as case a, with beat 1 of the later line held back while
+  // CONTROL is read. A flush that drains the later line has taken it, so
+  // the flush bit must still read 1 while that line waits in the eviction
+  // input. A flush that has already ended must leave the line in the store.
+  task automatic flush_end_held(int offset, int number);
+    bit [26:0] held;
+    bit [26:0] late;
+    bit [31:0] control;
+    longint    release_edge;
+    longint    held_last_edge;
+    bit        read_in_time;
+    bit        drained;
+    int        waited;
+    string     label;
+
+    held = 27'(27'h1F0_0000 + number * 64);
+    late = 27'(27'h1F8_0000 + number * 64);
+    evict_line(held, line_codec::random_line(LINE_RAW));
+    wait_quiet("flush_end held line");
+    wait_edges(12);
+    write_hold = 1'b1;
+    register_write(REG_CONTROL, 32'h1);
+    waited = 0;
+    while (mc_write_valid !== 1'b1 && waited < 400) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (mc_write_valid !== 1'b1)
+      report_error("flush_end: the held line never offered on mc_write");
+    wait_edges(4);
+
+    // Release the held line
+    @(posedge core_clk);
+    #(core_period_ns / 8.0);
+    release_edge = edge_count;
+    write_hold   = 1'b0;
+    evict_line(late, line_codec::random_line(LINE_SMALL), 3 + offset, 1'b0, FLUSH_HOLD_EDGES);
+
+    // Read the flush bit between the beats
+    while (!evict_second_beat)
+      @(posedge core_clk);
+    register_read(REG_CONTROL, control);
+    read_in_time   = evict_second_beat && edge_count < evict_beat0_edge + FLUSH_HOLD_EDGES;
+    held_last_edge = write_last_edge;
+    label = $sformatf("flush_end case c, beat 0 %0d edges after the held line's last beat, beat 1 %0d edges later",
+                      evict_beat0_edge - held_last_edge, FLUSH_HOLD_EDGES);
+    if (held_last_edge != release_edge + 3 || evict_beat0_edge != release_edge + 3 + offset)
+      report_error($sformatf("%s: planned offset %0d, last beat at edge %0d, beat 0 at edge %0d",
+                             label, offset, held_last_edge, evict_beat0_edge));
+    if (!read_in_time)
+      report_error($sformatf("%s: the CONTROL read ended after beat 1", label));
+
+    while (evict_queue.size() > 0 || evict_second_beat)
+      @(posedge core_clk);
+    wait_edges(300);
+    drained = writes_of_line.exists(late);
+    if (!control[0] && drained)
+      report_error($sformatf("%s: CONTROL read %h between the beats, so the flush had ended, yet it drained the line",
+                             label, control));
+    flush_ends(label);
+  endtask
+
+  task automatic run_flush_end();
+    int errors_before;
+
+    watchdog_edges = edge_count + 80000;
+    set_stalls(0, 0);
+    register_write(REG_WATERMARK, WATERMARK_RESET);
+    register_write(REG_CONTROL, 32'h0);
+    flush_untimed("flush_end start");
+
+    errors_before = error_count;
+    for (int offset = -1; offset <= 5; offset++)
+      flush_end_late(offset, offset + 1);
+    $display("flush_end case a: beat 0 at 1 to 5 edges around a flush's last beat, %s", case_result(errors_before));
+
+    errors_before = error_count;
+    for (int delay = 30; delay <= 70; delay++)
+      flush_end_landing(delay, delay);
+    $display("flush_end case b: beat 0 at 30 to 70 edges after the flush's command word, %s", case_result(errors_before));
+
+    errors_before = error_count;
+    for (int offset = -1; offset <= 5; offset++)
+      flush_end_held(offset, offset + 1);
+    $display("flush_end case c: beat 0 at -1 to 5 edges after a flush's last beat, beat 1 held, %s", case_result(errors_before));
+
+    register_write(REG_CONTROL, CONTROL_RESET);
+    finish_run("flush_end");
+  endtask
+
+  // ==========================================================================
+  // Run: idle_lowered
+  // ==========================================================================
+
+  // Most cycles from the response to the write that puts IDLE_TIMEOUT below
+  // the idle time until the line has left on mc_write
+  localparam int IDLE_DRAIN_BOUND = 100;
+
+  // Case 1: the timeout lowered below the idle time with the timeout on.
+  // Case 2: timeout off, then the timeout lowered and the timeout turned on,
+  // in either order.
+  task automatic idle_lowered(int variant, int idle, bit [31:0] lowered, int number);
+    bit [26:0] addr;
+    longint    idle_from;
+    longint    answered_edge;
+    int        drained_before;
+    int        waited;
+    string     label;
+
+    label = $sformatf("idle_lowered case %0d, IDLE_TIMEOUT lowered to %0d after %0d idle cycles",
+                      variant == 0 ? 1 : 2, lowered, idle);
+    register_write(REG_CONTROL, variant == 0 ? 32'h2 : 32'h0);
+    register_write(REG_IDLE_TIMEOUT, variant == 0 ? 32'd4000 : 32'd1024);
+    addr = 27'(27'h1E0_0000 + number * 64);
+    drained_before = lines_drained;
+    evict_line(addr, line_codec::random_line(LINE_MEDIUM));
+    wait_quiet(label);
+    idle_from = edge_count;
+    while (edge_count < idle_from + idle)
+      @(posedge core_clk);
+    if (lines_drained != drained_before)
+      report_error($sformatf("%s: the line drained before IDLE_TIMEOUT was lowered", label));
+
+    case (variant)
+      0: register_write(REG_IDLE_TIMEOUT, lowered);
+      1: begin
+        register_write(REG_IDLE_TIMEOUT, lowered);
+        wait_edges(40);
+        if (lines_drained != drained_before)
+          report_error($sformatf("%s: the line drained with the timeout off", label));
+        register_write(REG_CONTROL, 32'h2);
+      end
+      default: begin
+        register_write(REG_CONTROL, 32'h2);
+        if (lines_drained != drained_before)
+          report_error($sformatf("%s: the line drained at 1024 after about %0d idle cycles", label, edge_count - idle_from));
+        register_write(REG_IDLE_TIMEOUT, lowered);
+      end
+    endcase
+    answered_edge = edge_count;
+
+    waited = 0;
+    while (lines_drained == drained_before && waited < IDLE_DRAIN_BOUND) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (lines_drained == drained_before)
+      report_error($sformatf("%s: no line on mc_write %0d cycles after the write's response", label, IDLE_DRAIN_BOUND));
+    else if (write_last_edge <= answered_edge)
+      $display("%s: line written %0d cycles before the write's response came back", label, answered_edge - write_last_edge);
+    else
+      $display("%s: line written %0d cycles after the write's response came back", label, write_last_edge - answered_edge);
+    flush_untimed(label);
+  endtask
+
+  task automatic run_idle_lowered();
+    int errors_before;
+
+    watchdog_edges = edge_count + 30000;
+    set_stalls(0, 0);
+    register_write(REG_WATERMARK, WATERMARK_RESET);
+    errors_before = error_count;
+    idle_lowered(0, 1500, 32'd100, 0);
+    idle_lowered(0, 1500, 32'd1000, 1);
+    idle_lowered(0, 1500, 32'd1400, 2);
+    idle_lowered(1, 500, 32'd40, 3);
+    idle_lowered(2, 500, 32'd40, 4);
+    $display("idle_lowered: IDLE_TIMEOUT lowered below the idle time, %s", case_result(errors_before));
+
+    register_write(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);
+    register_write(REG_CONTROL, CONTROL_RESET);
+    finish_run("idle_lowered");
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -4880,16 +5647,16 @@
   // runs 1, 10, 9 and 3.
   initial begin wait (run_selected == 1);  run_workload();     end_run(); end
   initial begin wait (run_selected == 2);  run_latency();      end_run(); end
-  initial begin wait (run_selected == 3);  run_formats();      run_coding_mix();      end_run(); end
+  initial begin wait (run_selected == 3);  run_formats();      run_coding_mix();   run_format_limit();  end_run(); end
   initial begin wait (run_selected == 4);  run_ordering();     end_run(); end
-  initial begin wait (run_selected == 5);  run_scatter();      end_run(); end
-  initial begin wait (run_selected == 6);  run_core_reset();   end_run(); end
+  initial begin wait (run_selected == 5);  run_scatter();      run_scatter_rate(); end_run(); end
+  initial begin wait (run_selected == 6);  run_core_reset();   run_reset_write();  end_run(); end
   initial begin wait (run_selected == 7);  run_ring_reset();   end_run(); end
-  initial begin wait (run_selected == 8);  run_returns();      end_run(); end
+  initial begin wait (run_selected == 8);  run_returns();      run_miss_wait();    end_run(); end
   initial begin wait (run_selected == 9);  run_ring();         run_ring_traffic(); run_coding_register(); end_run(); end
   initial begin wait (run_selected == 10); run_backpressure(); run_coding_toggle();   end_run(); end
-  initial begin wait (run_selected == 11); run_same_line();    run_slot_reuse();   end_run(); end
-  initial begin wait (run_selected == 12); run_drain_rate();   run_stride();       end_run(); end
+  initial begin wait (run_selected == 11); run_same_line();    run_slot_reuse();   run_flush_end();    run_idle_lowered(); end_run(); end
+  initial begin wait (run_selected == 12); run_drain_rate();   run_stride();       run_drain_burst(); run_fetch_mix(); end_run(); end
   initial begin wait (run_selected == 13); run_store_raw();       end_run(); end
   initial begin wait (run_selected == 14); run_coding_toggle();   end_run(); end
   initial begin wait (run_selected == 15); run_coding_register(); end_run(); end
