# ============================================================================
# tb_queue.patch : bench runs for fill order, fetch rate and slot frees
# ============================================================================
diff -ruN a/tb/meknes_lce_tb.sv b/tb/meknes_lce_tb.sv
--- a/tb/meknes_lce_tb.sv
+++ b/tb/meknes_lce_tb.sv
@@ -1136,6 +1136,142 @@
   end
 
   // ==========================================================================
+  // Fill order
+  // ==========================================================================
+
+  // Bounds of the fill order while cache_fill_ready is high. A return's
+  // first beat is taken within RETURN_TAKE_EDGES of its first offer, a
+  // miss's first fill transfer follows its return's last beat within
+  // MISS_FILL_EDGES, and a hit that waits for nothing sends its first fill
+  // beat at the HIT_FILL_EDGES edge after its fetch (Meknes-LCE interface,
+  // section 4.2). A hit fetched so long after the last beat of an earlier
+  // miss's return that its fill could not come first by those bounds must
+  // follow that miss, whatever cache_fill_ready does.
+  localparam int RETURN_TAKE_EDGES       = 121;
+  localparam int MISS_FILL_EDGES         = 22;
+  localparam int HIT_FILL_EDGES          = 10;
+  localparam int HIT_BEHIND_RETURN_EDGES = MISS_FILL_EDGES - HIT_FILL_EDGES + 1;
+
+  // Port records, kept apart from the channel models so that the checks
+  // see only what crosses the ports
+  longint order_edges          = 0;
+  longint fill_ready_low_edge  = 0;
+  int     return_tracker [$];
+  bit     return_first_beat    = 1'b1;
+  int     return_tracker_id    = -1;
+  longint return_offer_edge    = -1;
+  bit     order_open        [FETCH_IDS];
+  bit     order_miss        [FETCH_IDS];
+  longint order_fetch_edge  [FETCH_IDS];
+  longint order_last_edge   [FETCH_IDS];
+  longint hit_filled_fetch     = -1;
+  longint miss_filled_fetch    = -1;
+  int     return_wait_longest  = 0;
+  int     return_wait_recent   = 0;
+  int     miss_fill_longest    = 0;
+  int     miss_fill_recent     = 0;
+  int     overtakes            = 0;
+  int     overtake_lead_most   = 0;
+
+  always @(posedge core_clk) begin
+    int id;
+    int waited;
+
+    order_edges++;
+    if (models_in_reset || !core_rst_n) begin
+      return_tracker.delete();
+      return_first_beat = 1'b1;
+      return_tracker_id = -1;
+      return_offer_edge = -1;
+      hit_filled_fetch  = -1;
+      miss_filled_fetch = -1;
+      for (int entry = 0; entry < FETCH_IDS; entry++)
+        order_open[entry] = 1'b0;
+    end else begin
+      if (!cache_fill_ready)
+        fill_ready_low_edge = order_edges;
+
+      if (cache_fetch_valid && cache_fetch_ready === 1'b1) begin
+        id = cache_fetch_id;
+        order_open[id]        = 1'b1;
+        order_miss[id]        = 1'b0;
+        order_fetch_edge[id]  = order_edges;
+        order_last_edge[id]   = -1;
+      end
+
+      if (mc_read_valid === 1'b1 && mc_read_ready) begin
+        order_miss[mc_read_id] = 1'b1;
+        return_tracker.push_back(mc_read_id);
+      end
+
+      // Returns, framed by last alone
+      if (mc_return_valid) begin
+        if (return_first_beat && return_offer_edge < 0)
+          return_offer_edge = order_edges;
+        if (mc_return_ready === 1'b1) begin
+          if (return_first_beat) begin
+            waited            = int'(order_edges - return_offer_edge);
+            return_tracker_id = return_tracker.size() > 0 ? return_tracker.pop_front() : -1;
+            if (fill_ready_low_edge < return_offer_edge) begin
+              if (waited > return_wait_longest)
+                return_wait_longest = waited;
+              if (waited > return_wait_recent)
+                return_wait_recent = waited;
+              if (waited > RETURN_TAKE_EDGES)
+                report_error($sformatf("return for id %0d: first beat taken %0d edges after its first offer, bound %0d",
+                                       return_tracker_id, waited, RETURN_TAKE_EDGES));
+            end
+            return_offer_edge = -1;
+          end
+          if (mc_return_last && return_tracker_id >= 0)
+            order_last_edge[return_tracker_id] = order_edges;
+          return_first_beat = mc_return_last;
+        end
+      end
+
+      // First fill beats
+      if (cache_fill_valid === 1'b1 && cache_fill_ready && cache_fill_last === 1'b0 && order_open[cache_fill_id]) begin
+        id = cache_fill_id;
+        order_open[id] = 1'b0;
+        if (order_miss[id]) begin
+          if (order_fetch_edge[id] < miss_filled_fetch)
+            report_error($sformatf("fill of miss id %0d fetched at order edge %0d follows the fill of a miss fetched at %0d",
+                                   id, order_fetch_edge[id], miss_filled_fetch));
+          miss_filled_fetch = order_fetch_edge[id];
+          if (order_last_edge[id] < 0) begin
+            report_error($sformatf("fill of miss id %0d before the last beat of its return", id));
+          end else if (fill_ready_low_edge < order_last_edge[id]) begin
+            waited = int'(order_edges - order_last_edge[id]);
+            if (waited > miss_fill_longest)
+              miss_fill_longest = waited;
+            if (waited > miss_fill_recent)
+              miss_fill_recent = waited;
+            if (waited > MISS_FILL_EDGES)
+              report_error($sformatf("fill of miss id %0d: first beat %0d edges after its return's last beat, bound %0d",
+                                     id, waited, MISS_FILL_EDGES));
+          end
+        end else begin
+          if (order_fetch_edge[id] < hit_filled_fetch)
+            report_error($sformatf("fill of hit id %0d fetched at order edge %0d follows the fill of a hit fetched at %0d",
+                                   id, order_fetch_edge[id], hit_filled_fetch));
+          hit_filled_fetch = order_fetch_edge[id];
+          for (int miss = 0; miss < FETCH_IDS; miss++)
+            if (order_open[miss] && order_miss[miss] && order_fetch_edge[miss] < order_fetch_edge[id] &&
+                order_last_edge[miss] >= 0) begin
+              waited = int'(order_fetch_edge[id] - order_last_edge[miss]);
+              if (overtakes == 0 || waited > overtake_lead_most)
+                overtake_lead_most = waited;
+              overtakes++;
+              if (waited >= HIT_BEHIND_RETURN_EDGES)
+                report_error($sformatf("fill of hit id %0d fetched at order edge %0d overtook miss id %0d, whose return's last beat was taken at %0d",
+                                       id, order_fetch_edge[id], miss, order_last_edge[miss]));
+            end
+        end
+      end
+    end
+  end
+
+  // ==========================================================================
   // Sequence tasks
   // ==========================================================================
 
@@ -1337,6 +1473,12 @@
                              ring.stray_frames, ring.frame_errors, ring.unknown_outputs));
     $display("%s: %0d evictions, %0d fetches, %0d memory reads, %0d lines drained, %0d edges",
              label, evictions_accepted, fetches_accepted, reads_accepted, lines_drained, edge_count);
+    $display("%s: with cache_fill_ready high, returns taken up to %0d edges after their offer, misses filled up to %0d edges after their return",
+             label, return_wait_longest, miss_fill_longest);
+    if (overtakes > 0)
+      $display("%s: %0d hits overtook a miss whose return was in, the latest fetched %0d edges %s the return's last beat",
+               label, overtakes, overtake_lead_most < 0 ? -overtake_lead_most : overtake_lead_most,
+               overtake_lead_most < 0 ? "before" : "after");
   endtask
 
   task automatic end_run();
@@ -1901,10 +2043,6 @@
   // Ordering cases O2, O3, O7, O9 and O10
   // ==========================================================================
 
-  // A hit that waits for nothing sends its first fill beat at this edge
-  // after its fetch (Meknes-LCE interface, section 4.2).
-  localparam int HIT_FILL_EDGES = 10;
-
   // Found by the write probe: the first fetch offset from beat 0 that no
   // longer waits for the line's store write, and the offset of a fetch hit
   // whose store read meets that write on its pair
@@ -2089,54 +2227,62 @@
              set_up, cases, write_clear_at - 2, least_wait, write_clear_at, case_result(errors_before));
   endtask
 
-  // Hits of line filler fill the buffer while cache_fill_ready is low, so
-  // the next fetch, of line held, is a hit that waits for a fill credit.
-  // One more fetch is offered behind it. Returns the edge at which the
-  // held hit was accepted.
-  bit [26:0] held_hit_addr;
-
-  // With cache_fill_ready held low, FILL_DEPTH hits take every fill credit
-  // and one more is looked up and waits, so FILL_DEPTH + 1 fetches are taken.
-  task automatic fill_credit_wait(int accepted_before, string label);
+  // Held hit
+  // With cache_fill_ready held low, the hits ahead take every fill credit,
+  // so the fetch of line held waits in the queue of store reads with its
+  // row and slot held. The fetch port stays open, so the hit is judged
+  // unread from the ports alone: no fill has left since the hold began,
+  // every fetch of the hold was a hit, and at least FILL_DEPTH hits were
+  // looked up ahead of it.
+  int        held_hits_ahead;
+  int        held_reads_before;
+
+  task automatic fetches_taken(int accepted_before, int count, string label);
     int waited;
     waited = 0;
-    while (fetches_accepted < accepted_before + FILL_DEPTH + 1 && waited < 400) begin
+    while (fetches_accepted < accepted_before + count && waited < 400) begin
       @(posedge core_clk);
       waited++;
     end
-    if (fetches_accepted < accepted_before + FILL_DEPTH + 1)
-      report_error($sformatf("%s: %0d fetches taken with the fills held, FILL_DEPTH %0d gives %0d",
-                             label, fetches_accepted - accepted_before, FILL_DEPTH, FILL_DEPTH + 1));
-  endtask
-
-  task automatic hold_hit(bit [26:0] filler, bit [26:0] held, output longint fetched, output int fills_before);
-    int accepted_before;
-    fill_hold       = 1'b1;
-    fills_before    = fills_done;
-    accepted_before = fetches_accepted;
-    held_hit_addr   = held;
-    for (int fetch = 0; fetch < FILL_DEPTH; fetch++)
+    if (fetches_accepted < accepted_before + count)
+      report_error($sformatf("%s: %0d of %0d fetches taken with the fills held",
+                             label, fetches_accepted - accepted_before, count));
+  endtask
+
+  // Hits of filler, ahead of the held hit and one behind it
+  task automatic hold_hit(bit [26:0] filler, bit [26:0] held, int ahead, string label,
+                          output longint fetched, output int fills_before);
+    int     accepted_before;
+    longint since;
+    fill_hold         = 1'b1;
+    since             = edge_count;
+    fills_before      = fills_done;
+    accepted_before   = fetches_accepted;
+    held_reads_before = reads_accepted;
+    held_hits_ahead   = ahead;
+    for (int fetch = 0; fetch < ahead; fetch++)
       fetch_line(filler);
     fetch_line(held);
     fetch_line(filler);
-    fill_credit_wait(accepted_before, "ordering held hit");
-    fetched = last_fetch_edge;
+    fetches_taken(accepted_before, ahead + 2, label);
+    fetched = fetch_edge_of(held, since);
   endtask
 
-  // The fetch port stays closed while a hit waits for its store read, so a
-  // fetch still refused behind the held hit shows that it has not been read.
   function automatic bit hit_unread(int fills_before);
-    return fill_hold && fills_done == fills_before && cache_fetch_valid &&
-           fetch_addr[last_fetch_id] == held_hit_addr;
+    return fill_hold && fills_done == fills_before && reads_accepted == held_reads_before &&
+           held_hits_ahead >= FILL_DEPTH;
   endfunction
 
-  // O7: a hit that waits for a fill credit while its line is evicted again
-  // into the same open slot, and released once the new line would have
-  // been written. The hit returns the old line, a later fetch the new one.
+  // O7: a hit that waits for its store read while its line is evicted
+  // again into the same open slot, and released once the new line would
+  // have been written. The hit returns the old line, a later fetch the new
+  // one. The held hit is tried at the head of the read queue and deep in
+  // it, behind up to 62 hits, the most that the 64 fetch ids allow.
   task automatic order_case_o7();
     bit [26:0] base;
     bit [26:0] lines [$];
     int        releases [5] = '{0, 2, 6, 20, 60};
+    int        aheads [3]   = '{FILL_DEPTH, FILL_DEPTH + 1, FETCH_IDS - 2};
     longint    fetched;
     longint    first;
     int        fills_before;
@@ -2148,45 +2294,55 @@
     base   = 27'h05D_0300;
     cases  = 0;
     set_up = 0;
-    foreach (releases[variant]) begin
-      probe_slot(base);
-      evict_line(base + 27'd1, line_codec::random_line(random_source::below(3)));
-      wait_quiet("ordering O7 old line");
-      wait_edges(12);
-      hold_hit(base + 27'd2, base + 27'd1, fetched, fills_before);
-      wait_edges(4);
-      first = edge_count + 4;
-      evict_line(base + 27'd1, line_codec::random_line(random_source::below(3)), 4);
-      while (edge_count < first + write_clear_at + releases[variant])
-        @(posedge core_clk);
-      cases++;
-      if (evict_beat0_edge == first && evictions_accepted > 0 && !evict_second_beat && fetched < first && hit_unread(fills_before))
-        set_up++;
-      else
-        report_error($sformatf("ordering O7: hit at %0d, beat 0 at %0d (planned %0d), %0d fills taken at the release",
-                               fetched, evict_beat0_edge, first, fills_done - fills_before));
-      fill_hold = 1'b0;
-      fetch_line(base + 27'd1, 2);
-      wait_quiet("ordering O7");
-      lines = '{base + 27'd1, base + 27'd2, base + 27'd3};
-      flush_and_compare(lines, "ordering O7");
-    end
-    $display("ordering O7: %0d of %0d set up, hit without a fill credit from before the line's new beat 0 until %0d to %0d edges after it: %s",
-             set_up, cases, write_clear_at + releases[0], write_clear_at + releases[4], case_result(errors_before));
+    foreach (aheads[position])
+      foreach (releases[variant]) begin
+        probe_slot(base);
+        evict_line(base + 27'd1, line_codec::random_line(random_source::below(3)));
+        wait_quiet("ordering O7 old line");
+        wait_edges(12);
+        hold_hit(base + 27'd2, base + 27'd1, aheads[position], "ordering O7", fetched, fills_before);
+        wait_edges(4);
+        first = edge_count + 4;
+        evict_line(base + 27'd1, line_codec::random_line(random_source::below(3)), 4);
+        while (edge_count < first + write_clear_at + releases[variant])
+          @(posedge core_clk);
+        cases++;
+        if (evict_beat0_edge == first && evictions_accepted > 0 && !evict_second_beat && fetched >= 0 && fetched < first &&
+            hit_unread(fills_before))
+          set_up++;
+        else
+          report_error($sformatf("ordering O7: hit at %0d behind %0d hits, beat 0 at %0d (planned %0d), %0d fills and %0d reads at the release",
+                                 fetched, aheads[position], evict_beat0_edge, first, fills_done - fills_before,
+                                 reads_accepted - held_reads_before));
+        fill_hold = 1'b0;
+        fetch_line(base + 27'd1, 2);
+        wait_quiet("ordering O7");
+        lines = '{base + 27'd1, base + 27'd2, base + 27'd3};
+        flush_and_compare(lines, "ordering O7");
+      end
+    $display("ordering O7: %0d of %0d set up, hit behind %0d to %0d hits with the fills held, unread from before the line's new beat 0 until %0d to %0d edges after it: %s",
+             set_up, cases, aheads[0], aheads[2], write_clear_at + releases[0], write_clear_at + releases[4],
+             case_result(errors_before));
   endtask
 
   // O3: a line evicted while a hit of its older copy holds the row, so its
   // store write is held back, the slot taken by a flush, and the line
   // evicted again into a new slot while that write is still held. Memory
-  // ends with the newest line.
+  // ends with the newest line. The held hit is tried at the head of the
+  // read queue and behind 62 hits. In a second part the flush drains every
+  // line of the slot while the hit waits. The slot must stay in use until
+  // the hit is read, so STATUS shows it and not empty, and the line
+  // evicted again goes to a new slot.
   task automatic order_case_o3();
     bit [26:0] base;
     bit [26:0] held;
     bit [26:0] lines [$];
+    int        aheads [2] = '{FILL_DEPTH, FETCH_IDS - 2};
     longint    fetched;
     longint    second_edge;
     longint    third_edge;
     longint    drained_edge;
+    bit [31:0] status;
     int        fills_before;
     int        drained_before;
     int        cases;
@@ -2198,23 +2354,66 @@
     held   = base + 27'd5;
     cases  = 0;
     set_up = 0;
-    for (int drained = 1; drained <= 3; drained++) begin
+    foreach (aheads[position])
+      for (int drained = 1; drained <= 3; drained++) begin
+        wait_edges(1);
+        core_reset(6);
+        for (int line = 0; line < 3; line++)
+          evict_line(base + 27'(line), line_codec::random_line(LINE_MEDIUM));
+        evict_line(held, line_codec::random_line(random_source::below(3)));
+        wait_quiet("ordering O3 slot");
+        wait_edges(12);
+        hold_hit(base, held, aheads[position], "ordering O3", fetched, fills_before);
+        evict_line(held, line_codec::random_line(random_source::below(3)));
+        while (evict_queue.size() > 0)
+          @(posedge core_clk);
+        second_edge = evict_beat0_edge;
+        wait_edges(write_clear_at + 4);
+
+        // The flush runs beside the next eviction, which waits for the
+        // first lines of the slot on mc_write
+        drained_before = lines_drained;
+        forked = 0;
+        fork
+          begin
+            register_write(REG_CONTROL, 32'h3);
+            forked++;
+          end
+        join_none
+        while (lines_drained < drained_before + drained && edge_count < second_edge + 2000)
+          @(posedge core_clk);
+        drained_edge = write_last_edge;
+        evict_line(held, line_codec::random_line(random_source::below(3)));
+        while (evict_queue.size() > 0 && edge_count < second_edge + 2000)
+          @(posedge core_clk);
+        third_edge = evict_beat0_edge;
+        cases++;
+        if (fetched >= 0 && fetched < second_edge && second_edge < drained_edge && drained_edge < third_edge &&
+            hit_unread(fills_before) && !writes_of_line.exists(held))
+          set_up++;
+        else
+          report_error($sformatf("ordering O3: hit at %0d behind %0d hits, beats 0 at %0d and %0d, %0d lines drained by %0d, %0d fills and %0d reads",
+                                 fetched, aheads[position], second_edge, third_edge, lines_drained - drained_before,
+                                 drained_edge, fills_done - fills_before, reads_accepted - held_reads_before));
+        wait_edges(20);
+        fill_hold = 1'b0;
+        wait (forked == 1);
+        lines = '{base, base + 27'd1, base + 27'd2, held};
+        flush_and_compare(lines, "ordering O3");
+        fetch_line(held);
+        wait_quiet("ordering O3 fetch");
+      end
+
+    // Whole slot drained
+    foreach (aheads[position]) begin
       wait_edges(1);
       core_reset(6);
       for (int line = 0; line < 3; line++)
         evict_line(base + 27'(line), line_codec::random_line(LINE_MEDIUM));
       evict_line(held, line_codec::random_line(random_source::below(3)));
-      wait_quiet("ordering O3 slot");
+      wait_quiet("ordering O3 whole slot");
       wait_edges(12);
-      hold_hit(base, held, fetched, fills_before);
-      evict_line(held, line_codec::random_line(random_source::below(3)));
-      while (evict_queue.size() > 0)
-        @(posedge core_clk);
-      second_edge = evict_beat0_edge;
-      wait_edges(write_clear_at + 4);
-
-      // The flush runs beside the next eviction, which waits for the
-      // first lines of the slot on mc_write
+      hold_hit(base, held, aheads[position], "ordering O3", fetched, fills_before);
       drained_before = lines_drained;
       forked = 0;
       fork
@@ -2223,31 +2422,36 @@
           forked++;
         end
       join_none
-      while (lines_drained < drained_before + drained && edge_count < second_edge + 2000)
+      while (lines_drained < drained_before + 4 && edge_count < fetched + 2000)
         @(posedge core_clk);
       drained_edge = write_last_edge;
+      wait (forked == 1);
+      wait_edges(20);
+      register_read(REG_STATUS, status);
+      if (hit_unread(fills_before) && (status[14:8] != 7'd1 || status[0]))
+        report_error($sformatf("ordering O3: STATUS %h with the slot's 4 lines on mc_write and a hit of it unread, 1 slot in use and not empty expected",
+                               status));
       evict_line(held, line_codec::random_line(random_source::below(3)));
-      while (evict_queue.size() > 0 && edge_count < second_edge + 2000)
+      while (evict_queue.size() > 0 && edge_count < drained_edge + 2000)
         @(posedge core_clk);
       third_edge = evict_beat0_edge;
       cases++;
-      if (fetched < second_edge && second_edge < drained_edge && drained_edge < third_edge &&
-          hit_unread(fills_before) && !writes_of_line.exists(held))
+      if (fetched >= 0 && fetched < drained_edge && drained_edge < third_edge && lines_drained == drained_before + 4 &&
+          hit_unread(fills_before))
         set_up++;
       else
-        report_error($sformatf("ordering O3: hit at %0d, beats 0 at %0d and %0d, %0d lines drained by %0d, %0d fills taken",
-                               fetched, second_edge, third_edge, lines_drained - drained_before, drained_edge,
-                               fills_done - fills_before));
+        report_error($sformatf("ordering O3: hit at %0d behind %0d hits, %0d lines drained by %0d, beat 0 at %0d, %0d fills and %0d reads",
+                               fetched, aheads[position], lines_drained - drained_before, drained_edge, third_edge,
+                               fills_done - fills_before, reads_accepted - held_reads_before));
       wait_edges(20);
       fill_hold = 1'b0;
-      wait (forked == 1);
       lines = '{base, base + 27'd1, base + 27'd2, held};
       flush_and_compare(lines, "ordering O3");
       fetch_line(held);
       wait_quiet("ordering O3 fetch");
     end
-    $display("ordering O3: %0d of %0d set up, the held write's slot taken by a flush (1 to 3 of its lines on mc_write) before the line's next beat 0: %s",
-             set_up, cases, case_result(errors_before));
+    $display("ordering O3: %0d of %0d set up, hit behind %0d or %0d hits with the fills held, the held write's slot taken by a flush (1 to 3 of its lines on mc_write) before the line's next beat 0, or the whole slot drained with the slot kept in use: %s",
+             set_up, cases, aheads[0], aheads[1], case_result(errors_before));
   endtask
 
   // Beats accepted on mc_write, kept while the O10 case watches them
@@ -3420,25 +3624,22 @@
   task automatic run_backpressure();
     bit [26:0] addr;
     int        started_before;
-    int        accepted_before;
+    int        fills_before;
     int        refused;
+    longint    fetched;
 
     watchdog_edges = 30000;
     set_stalls(0, 0);
 
-    // A hit that waits for a fill credit holds its row against writes, so a
-    // new eviction of its line stops the write buffer at its head. Beat 0
+    // A hit that waits for its store read holds its row against writes, so
+    // a new eviction of its line stops the write buffer at its head. Beat 0
     // then needs one of the WB_DEPTH credits, and no more lines are taken
     // until the writes go on.
     addr = 27'h0C8_0002;
     evict_line(addr, line_codec::random_line(LINE_MEDIUM));
     wait_quiet("backpressure held row line");
     wait_edges(12);
-    fill_hold = 1'b1;
-    accepted_before = fetches_accepted;
-    for (int fetch = 0; fetch <= FILL_DEPTH; fetch++)
-      fetch_line(addr);
-    fill_credit_wait(accepted_before, "backpressure held row");
+    hold_hit(addr, addr, FILL_DEPTH, "backpressure held row", fetched, fills_before);
     wait_edges(20);
     started_before = evictions_started;
     evict_line(addr, line_codec::random_line(LINE_RAW));
@@ -3455,6 +3656,9 @@
                              evictions_started - started_before, WB_DEPTH));
     if (refused == 0)
       report_error("backpressure: cache_evict_ready never low while the write buffer's head was held");
+    if (fetched < 0 || !hit_unread(fills_before))
+      report_error($sformatf("backpressure: held row not set up, hit at %0d, %0d fills and %0d reads with the fills held",
+                             fetched, fills_done - fills_before, reads_accepted - held_reads_before));
     $display("backpressure: %0d lines taken while the write buffer's head was held", evictions_started - started_before);
     fill_hold = 1'b0;
     wait_quiet("backpressure held row release");
@@ -5125,6 +5329,99 @@
   endtask
 
   // ==========================================================================
+  // Run: fetch_rate
+  // ==========================================================================
+
+  localparam int        FETCH_RATE_COUNT  = 2000;
+  localparam bit [26:0] FETCH_RATE_STORE  = 27'h1E0_0000;
+  localparam bit [26:0] FETCH_RATE_MEMORY = 27'h1E8_0000;
+
+  // Fetches offered back to back, each one of the 32 lines of the store or
+  // one of 64 lines of memory, with every return starting latency cycles
+  // after its read. The cache takes a free id for each fetch, so the 64 ids
+  // are the only limit on fetches outstanding.
+  task automatic fetch_rate(int hit_percent, int latency, string label);
+    int     reads_before;
+    int     waited;
+    int     idle;
+    int     outstanding;
+    longint cycles;
+
+    latency_shortest = latency;
+    latency_longest  = latency;
+    fetch_accept_edges.delete();
+    return_wait_recent = 0;
+    miss_fill_recent   = 0;
+    reads_before       = reads_accepted;
+    for (int fetch = 0; fetch < FETCH_RATE_COUNT; fetch++)
+      if (random_source::chance(hit_percent))
+        fetch_line(27'(FETCH_RATE_STORE + random_source::below(32)));
+      else
+        fetch_line(27'(FETCH_RATE_MEMORY + random_source::below(64)));
+    fetch_timing = 1'b1;
+
+    // Edges without a fetch on offer for want of a free id, from the first
+    // transfer on
+    idle        = 0;
+    outstanding = 0;
+    waited      = 0;
+    while (fetch_accept_edges.size() < FETCH_RATE_COUNT && waited < 4 * FETCH_RATE_COUNT) begin
+      @(posedge core_clk);
+      waited++;
+      if (fetch_accept_edges.size() > 0) begin
+        if (!cache_fetch_valid && fetch_queue.size() > 0)
+          idle++;
+        if (fetches_outstanding > outstanding)
+          outstanding = fetches_outstanding;
+      end
+    end
+    wait_quiet(label);
+    fetch_timing = 1'b0;
+    if (fetch_accept_edges.size() != FETCH_RATE_COUNT) begin
+      report_error($sformatf("%s: %0d of %0d fetches timed", label, fetch_accept_edges.size(), FETCH_RATE_COUNT));
+      return;
+    end
+
+    cycles = fetch_accept_edges[FETCH_RATE_COUNT - 1] - fetch_accept_edges[0];
+    $display("%s: %0d fetches, %0d misses, %0d cycles from the first to the last (%0.4f a fetch)",
+             label, FETCH_RATE_COUNT, reads_accepted - reads_before, cycles, real'(cycles) / real'(FETCH_RATE_COUNT - 1));
+    $display("%s: no free id in %0d edges, %0d fetches outstanding at most, returns taken up to %0d edges after their offer, misses filled up to %0d edges after their return",
+             label, idle, outstanding, return_wait_recent, miss_fill_recent);
+    if (cycles != 2 * (FETCH_RATE_COUNT - 1))
+      report_error($sformatf("%s: %0d fetches offered back to back took %0d cycles, one every 2 cycles gives %0d",
+                             label, FETCH_RATE_COUNT, cycles, 2 * (FETCH_RATE_COUNT - 1)));
+  endtask
+
+  task automatic run_fetch_rate();
+    int hit_percents [3] = '{90, 95, 98};
+    int latencies    [4] = '{4, 30, 100, 116};
+
+    watchdog_edges = edge_count + 14 * 3 * FETCH_RATE_COUNT + 20000;
+    set_stalls(0, 0);
+    register_write(REG_CONTROL, 32'h0);
+    register_write(REG_WATERMARK, 32'h0000_3E3F);
+
+    // Lines of memory in formats 0, 1 and 2, then the lines of the store
+    for (int line = 0; line < 64; line++)
+      evict_line(27'(FETCH_RATE_MEMORY + line), line_codec::random_line(random_source::below(3)));
+    wait_quiet("fetch_rate memory lines");
+    flush_untimed("fetch_rate memory lines");
+    buffered_regions(FETCH_RATE_STORE, 4, LINE_MEDIUM, "fetch_rate lines");
+
+    foreach (hit_percents[mix])
+      foreach (latencies[step])
+        fetch_rate(hit_percents[mix], latencies[step],
+                   $sformatf("fetch_rate %0d%% hits, returns after %0d cycles", hit_percents[mix], latencies[step]));
+    fetch_rate(50, 116, "fetch_rate 50% hits, returns after 116 cycles");
+
+    latency_shortest = 4;
+    latency_longest  = 4;
+    register_write(REG_WATERMARK, WATERMARK_RESET);
+    register_write(REG_CONTROL, CONTROL_RESET);
+    finish_run("fetch_rate");
+  endtask
+
+  // ==========================================================================
   // Run: pair_rate
   // ==========================================================================
 
@@ -5336,8 +5633,8 @@
     finish_run("pair_rate");
   endtask
 
-  // Stride 3 with recent fetches is the one stream of the rate statements
-  // that misses, so it has a run of its own.
+  // Stride 3 with recent fetches, the stream whose drain meets the writes
+  // and the hits on one pair
   task automatic run_pair_miss();
     watchdog_edges = edge_count + 60 * PAIR_RATE_LINES + 20000;
     set_stalls(0, 0);
@@ -5353,6 +5650,33 @@
   endtask
 
   // ==========================================================================
+  // Run: stride_rate
+  // ==========================================================================
+
+  // Short strides beside fetches of the line evicted 30 lines before the
+  // newest, most of which hit, and stride 3 beside fetches of recent lines
+  // and of the 16th to 31st newest. Once the drain keeps pace the store
+  // sits near the low watermark and many recent lines have left, so the
+  // near fetches keep nearly every fetch a hit.
+  task automatic run_stride_rate();
+    watchdog_edges = edge_count + 12 * PAIR_RATE_LINES + 20000;
+    set_stalls(0, 0);
+    latency_shortest = 4;
+    latency_longest  = 4;
+    register_write(REG_WATERMARK, WATERMARK_RESET);
+    register_write(REG_CONTROL, CONTROL_RESET);
+    register_write(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);
+
+    pair_rate(27'h3E0_0000, 2, 1'b0, FETCH_LAGGING, "stride_rate stride 2, fetches 30 lines behind");
+    pair_rate(27'h3F0_0000, 3, 1'b0, FETCH_LAGGING, "stride_rate stride 3, fetches 30 lines behind");
+    pair_rate(27'h400_0000, 4, 1'b0, FETCH_LAGGING, "stride_rate stride 4, fetches 30 lines behind");
+    pair_rate(27'h410_0000, 3, 1'b0, FETCH_RECENT, "stride_rate stride 3, recent fetches");
+    pair_rate(27'h420_0000, 3, 1'b0, FETCH_NEAR, "stride_rate stride 3, near fetches");
+
+    finish_run("stride_rate");
+  endtask
+
+  // ==========================================================================
   // Run: scatter_rate
   // ==========================================================================
 
@@ -5445,10 +5769,11 @@
   // ==========================================================================
 
   // Longest wait from the fetch of a miss to beat 0 of its fill while hits
-  // keep coming behind it: the interface's 140 edges from a return's first
-  // offer to its first beat and 22 edges from its last beat to its fill, plus
-  // the read's issue and this run's 30-cycle return, rounded up.
-  localparam int MISS_FILL_BOUND = 200;
+  // keep coming behind it: the interface's bounds from a return's first
+  // offer to its first beat and from its last beat to its fill, plus 8
+  // edges for the read's issue and this run's 30-cycle return.
+  localparam int MISS_WAIT_LATENCY = 30;
+  localparam int MISS_FILL_BOUND   = RETURN_TAKE_EDGES + MISS_FILL_EDGES + 8 + MISS_WAIT_LATENCY;
 
   task automatic miss_wait(int hits_after, bit [26:0] cold_base, string label);
     int worst;
@@ -5484,8 +5809,8 @@
   task automatic run_miss_wait();
     watchdog_edges = edge_count + 30000;
     set_stalls(0, 0);
-    latency_shortest = 30;
-    latency_longest  = 30;
+    latency_shortest = MISS_WAIT_LATENCY;
+    latency_longest  = MISS_WAIT_LATENCY;
     register_write(REG_CONTROL, 32'h0);
     register_write(REG_WATERMARK, 32'h0000_3E3F);
     buffered_regions(27'h1B0_0000, 4, LINE_MEDIUM, "miss_wait lines");
@@ -5846,6 +6171,104 @@
   endtask
 
   // ==========================================================================
+  // Run: slot_free
+  // ==========================================================================
+
+  localparam bit [26:0] SLOT_FREE_BASE      = 27'h4C0_0000;
+  localparam bit [31:0] SLOT_FREE_WATERMARK = 32'h0000_0004;
+
+  // The drain reads the line of its queued slot while the walked slot's
+  // only line waits for its store write, so the queued slot's line leaves
+  // first. That walked line is then evicted again, which empties its slot
+  // while the old copy is still held behind mc_write, and a new region
+  // evicts a line of the same index. A slot freed at that point goes to
+  // the new region, and the old copy's last beat clears the valid bit of
+  // the new line, whose fetch then reads memory.
+  task automatic slot_free_case(bit [26:0] base, int index, string label);
+    bit [26:0] filler;
+    bit [26:0] walked;
+    bit [26:0] queued;
+    bit [26:0] trigger;
+    bit [26:0] reused;
+    longint    walked_out;
+    longint    queued_out;
+    int        waited;
+
+    filler  = base;
+    walked  = 27'(base + 8 + index);
+    queued  = 27'(base + 16 + (index + 1) % 8);
+    trigger = 27'(base + 24);
+    reused  = 27'(base + 32 + index);
+
+    // Empty store, and the drain's search for an open slot set to start
+    // at slot 1, where the walked line goes
+    flush_store({label, " empty"});
+    evict_line(27'(base + 40), line_codec::random_line(LINE_RAW));
+    wait_quiet({label, " rotation line"});
+    flush_store({label, " rotation"});
+    register_write(REG_CONTROL, 32'h0);
+    register_write(REG_WATERMARK, SLOT_FREE_WATERMARK);
+
+    // Slots 0, 1 and 2 with their lines written
+    evict_line(filler, line_codec::random_line(LINE_RAW));
+    evict_line(walked, line_codec::random_line(LINE_RAW));
+    evict_line(queued, line_codec::random_line(LINE_RAW));
+    wait_quiet({label, " setup"});
+    wait_edges(40);
+
+    // The walked line again, just ahead of the fourth slot that starts the
+    // drain, then the evictions that empty and refill its slot
+    write_hold = 1'b1;
+    evict_line(walked, line_codec::random_line(LINE_RAW));
+    evict_line(trigger, line_codec::random_line(LINE_RAW));
+    wait_edges(60);
+    evict_line(walked, line_codec::random_line(LINE_RAW));
+    wait_edges(30);
+    evict_line(reused, line_codec::random_line(LINE_RAW));
+    wait_edges(60);
+
+    // Order on mc_write
+    walked_out = -1;
+    queued_out = -1;
+    waited     = 0;
+    write_hold = 1'b0;
+    while ((walked_out < 0 || queued_out < 0) && waited < 400) begin
+      @(posedge core_clk);
+      waited++;
+      if (walked_out < 0 && writes_of_line.exists(walked))
+        walked_out = edge_count;
+      if (queued_out < 0 && writes_of_line.exists(queued))
+        queued_out = edge_count;
+    end
+    wait_quiet({label, " drain"});
+    if (walked_out < 0 || queued_out < 0 || queued_out >= walked_out)
+      report_error($sformatf("%s: line %h of the queued slot did not leave ahead of line %h of the walked slot (edges %0d and %0d), so no slot was emptied behind it",
+                             label, queued, walked, queued_out, walked_out));
+
+    fetch_line(reused);
+    fetch_line(walked);
+    wait_quiet({label, " fetches"});
+  endtask
+
+  task automatic run_slot_free();
+    int errors_before;
+
+    watchdog_edges = edge_count + 40000;
+    set_stalls(0, 0);
+    latency_shortest = 4;
+    latency_longest  = 4;
+    errors_before = error_count;
+    for (int index = 0; index < 8; index++)
+      slot_free_case(27'(SLOT_FREE_BASE + index * 64), index, $sformatf("slot_free index %0d", index));
+    $display("slot_free: a slot emptied while its line waits behind the queued slot's line, then a new line of the same index, %s",
+             case_result(errors_before));
+
+    register_write(REG_WATERMARK, WATERMARK_RESET);
+    register_write(REG_CONTROL, CONTROL_RESET);
+    finish_run("slot_free");
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -5853,10 +6276,10 @@
   int    run_selected = 0;
 
   initial begin
-    string runs [17] = '{"workload", "latency", "formats", "ordering", "scatter",
+    string runs [20] = '{"workload", "latency", "formats", "ordering", "scatter",
                          "core_reset", "ring_reset", "returns", "ring", "backpressure",
                          "reuse", "rates", "store_raw", "coding_toggle", "coding_register",
-                         "coding_mix", "pair_miss"};
+                         "coding_mix", "pair_miss", "fetch_rate", "stride_rate", "slot_free"};
     int    seed;
     int    run;
 
@@ -5878,7 +6301,7 @@
     $display("run %s, seed %0d, core period %0.4f ns", test_name, seed, core_period_ns);
 
     run = 0;
-    for (int entry = 0; entry < 17; entry++)
+    for (int entry = 0; entry < 20; entry++)
       if (test_name == runs[entry])
         run = entry + 1;
     if (run == 0) begin
@@ -5890,9 +6313,8 @@
 
   // Each run is its own process, which keeps every compiled process small.
   // Sign-off takes twelve runs at most, so runs 13 to 16 also go inside
-  // runs 1, 10, 9 and 3. Run 17 holds the one rate check that the lane
-  // misses, outside sign-off's runs, which must all pass for its gate-level
-  // and mutant checks.
+  // runs 1, 10, 9 and 3, and runs 18 to 20 inside runs 8, 12 and 11. Run
+  // 17 repeats the stride-3 stream of run 19 alone.
   initial begin wait (run_selected == 1);  run_workload();     end_run(); end
   initial begin wait (run_selected == 2);  run_latency();      end_run(); end
   initial begin wait (run_selected == 3);  run_formats();      run_coding_mix();   run_format_limit();  end_run(); end
@@ -5900,15 +6322,20 @@
   initial begin wait (run_selected == 5);  run_scatter();      run_scatter_rate(); end_run(); end
   initial begin wait (run_selected == 6);  run_core_reset();   run_reset_write();  end_run(); end
   initial begin wait (run_selected == 7);  run_ring_reset();   end_run(); end
-  initial begin wait (run_selected == 8);  run_returns();      run_miss_wait();    end_run(); end
+  initial begin wait (run_selected == 8);  run_returns();      run_miss_wait();    run_fetch_rate();   end_run(); end
   initial begin wait (run_selected == 9);  run_ring();         run_ring_traffic(); run_coding_register(); end_run(); end
   initial begin wait (run_selected == 10); run_backpressure(); run_coding_toggle();   end_run(); end
-  initial begin wait (run_selected == 11); run_same_line();    run_slot_reuse();   run_flush_end();    run_idle_lowered(); end_run(); end
-  initial begin wait (run_selected == 12); run_drain_rate();   run_stride();       run_drain_burst(); run_fetch_mix(); run_pair_rate(); end_run(); end
+  initial begin wait (run_selected == 11); run_same_line();    run_slot_reuse();   run_flush_end();    run_idle_lowered();
+                                           run_slot_free();    end_run(); end
+  initial begin wait (run_selected == 12); run_drain_rate();   run_stride();       run_drain_burst(); run_fetch_mix(); run_pair_rate();
+                                           run_stride_rate();  end_run(); end
   initial begin wait (run_selected == 13); run_store_raw();       end_run(); end
   initial begin wait (run_selected == 14); run_coding_toggle();   end_run(); end
   initial begin wait (run_selected == 15); run_coding_register(); end_run(); end
   initial begin wait (run_selected == 16); run_coding_mix();      end_run(); end
   initial begin wait (run_selected == 17); run_pair_miss();       end_run(); end
+  initial begin wait (run_selected == 18); run_fetch_rate();      end_run(); end
+  initial begin wait (run_selected == 19); run_stride_rate();     end_run(); end
+  initial begin wait (run_selected == 20); run_slot_free();       end_run(); end
 
 endmodule
