# ============================================================================
# rtl_rate.patch : fill credits and bank pairs of release 1.4
# ============================================================================
diff -ruN a/rtl/lce_decompressor.v b/rtl/lce_decompressor.v
--- a/rtl/lce_decompressor.v
+++ b/rtl/lce_decompressor.v
@@ -26,6 +26,7 @@
     input  wire         fill_credit_take_return,
     output reg          fill_credit_ok,
     output reg          fill_credit_two,
+    output reg          fill_credit_four,
 
     output wire         cache_fill_valid,
     input  wire         cache_fill_ready,
@@ -39,6 +40,7 @@
     localparam COUNT_BITS = (FILL_DEPTH < 4) ? 2 : (FILL_DEPTH < 8) ? 3 : (FILL_DEPTH < 16) ? 4 : 5;
 
     localparam [COUNT_BITS-1:0] CREDITS = FILL_DEPTH;
+    localparam [COUNT_BITS-1:0] THREE   = 3;
 
     // ------------------------------------------------------------------------
     // Entry
@@ -194,13 +196,15 @@
 
     always @(posedge clk) begin
         if (reset) begin
-            credit_count    <= CREDITS;
-            fill_credit_ok  <= 1'b1;
-            fill_credit_two <= (FILL_DEPTH > 1);
+            credit_count     <= CREDITS;
+            fill_credit_ok   <= 1'b1;
+            fill_credit_two  <= (FILL_DEPTH > 1);
+            fill_credit_four <= (FILL_DEPTH > 3);
         end else begin
-            credit_count    <= credit_next;
-            fill_credit_ok  <= (credit_next != {COUNT_BITS{1'b0}});
-            fill_credit_two <= (credit_next > {{(COUNT_BITS-1){1'b0}}, 1'b1});
+            credit_count     <= credit_next;
+            fill_credit_ok   <= (credit_next != {COUNT_BITS{1'b0}});
+            fill_credit_two  <= (credit_next > {{(COUNT_BITS-1){1'b0}}, 1'b1});
+            fill_credit_four <= (credit_next > THREE);
         end
     end
 
diff -ruN a/rtl/lce_directory.v b/rtl/lce_directory.v
--- a/rtl/lce_directory.v
+++ b/rtl/lce_directory.v
@@ -50,7 +50,6 @@
     input  wire        evict_activity,
     output reg  [6:0]  slots_in_use,
     output reg         drain_urgent,
-    output reg         store_high,
     output reg         drain_all
 );
 
@@ -133,15 +132,14 @@
     wire [5:0]  alloc_index = open_found ? open_index : free_index;
 
     // Pair flip
-    // A new slot takes the flip bit opposite to the last new slot, so that
-    // lines with the same low address bits in consecutive regions go to
-    // alternate pairs. The whole-address parity put 20 of the first 22
-    // lines of a stride-3 stream on one pair.
+    // A new slot takes the flip bit that puts its first line on the pair
+    // opposite to the line allocated before it, so that streams of one line
+    // a region alternate pairs whatever their stride.
     reg  [SLOTS-1:0] slot_flip;
-    reg         flip_next;
     reg         alloc_flip;
-    wire        alloc_flip_now = open_found ? slot_flip[open_index] : flip_next;
-
+    reg         last_pair;
+    wire        alloc_parity   = ^alloc_line;
+    wire        alloc_flip_now = open_found ? slot_flip[open_index] : alloc_parity ^ !last_pair;
 
     always @(posedge clk) begin
         if (reset) begin
@@ -159,15 +157,15 @@
     always @(posedge clk) begin
         if (reset) begin
             alloc_flip <= 1'b0;
-            flip_next  <= 1'b0;
+            last_pair  <= 1'b0;
             slot_flip  <= {SLOTS{1'b0}};
         end else begin
-            if (alloc_valid)
+            if (alloc_valid) begin
                 alloc_flip <= alloc_flip_now;
-            if (apply_new) begin
-                flip_next             <= !flip_next;
-                slot_flip[alloc_slot] <= flip_next;
+                last_pair  <= alloc_parity ^ alloc_flip_now;
             end
+            if (apply_new)
+                slot_flip[alloc_slot] <= alloc_flip;
         end
     end
 
@@ -582,17 +580,14 @@
         end
     end
 
-    // Store level for the pair arbiters
     always @(posedge clk) begin
         if (reset) begin
             slots_in_use <= 7'd0;
             alloc_ok     <= 1'b0;
             drain_urgent <= 1'b0;
-            store_high   <= 1'b0;
         end else begin
             slots_in_use <= in_use_next;
             alloc_ok     <= in_use_next + {6'd0, alloc_valid} <= 7'd62;
-            store_high   <= in_use_next >= watermark_high;
             if (slots_in_use >= watermark_high)
                 drain_urgent <= 1'b1;
             else if (slots_in_use <= watermark_low)
diff -ruN a/rtl/lce_drain.v b/rtl/lce_drain.v
--- a/rtl/lce_drain.v
+++ b/rtl/lce_drain.v
@@ -21,11 +21,12 @@
     output wire [5:0]   drain_busy_slot,
     output wire         drain_walk_done,
 
-    output wire         dr_valid,
+    output wire [1:0]   dr_valid,
     output wire         dr_pair,
-    output wire [7:0]   dr_row,
-    output wire         dr_low,
-    input  wire         dr_ready,
+    output wire [7:0]   dr_row_0,
+    output wire [7:0]   dr_row_1,
+    output wire [2:0]   dr_lines,
+    input  wire [1:0]   dr_ready,
     input  wire         dr_data_valid,
     input  wire [511:0] dr_data,
 
@@ -54,26 +55,45 @@
     wire [7:0] unread  = drain_start ? 8'hff : remaining;
     wire [7:0] to_read = unread & drain_valid_bits;
 
+    // The lowest line left in the slot, and the lowest on each pair. A line
+    // may be read ahead of a lower one on the other pair, because the order
+    // of lines within a burst is free.
     reg  [2:0] next_index;
     reg        next_found;
     reg        more_found;
+    reg  [2:0] index_0;
+    reg  [2:0] index_1;
+    reg        found_0;
+    reg        found_1;
 
     always @* begin
         next_index = 3'd0;
         next_found = 1'b0;
         more_found = 1'b0;
+        index_0    = 3'd0;
+        index_1    = 3'd0;
+        found_0    = 1'b0;
+        found_1    = 1'b0;
         for (k = 7; k >= 0; k = k - 1) begin
             if (to_read[k]) begin
                 more_found = more_found || next_found;
                 next_index = k[2:0];
                 next_found = 1'b1;
+                if (^k[2:0] ^ drain_flip) begin
+                    index_1 = k[2:0];
+                    found_1 = 1'b1;
+                end else begin
+                    index_0 = k[2:0];
+                    found_0 = 1'b1;
+                end
             end
         end
     end
 
-    wire [7:0]  next_bit     = 8'd1 << next_index;
-    wire [26:0] next_addr    = {drain_region, next_index};
-    wire [1:0]  next_format  = drain_formats[next_index*2 +: 2];
+    wire [2:0]  read_index   = dr_ready[1] ? index_1 : index_0;
+    wire [7:0]  read_bit     = 8'd1 << read_index;
+    wire [26:0] read_addr    = {drain_region, read_index};
+    wire [1:0]  read_format  = drain_formats[read_index*2 +: 2];
 
     // ========================================================================
     // Line count
@@ -96,16 +116,16 @@
     wire        buffered = buffer_count != 2'd0;
     wire [2:0]  lines    = {2'd0, flight1} + {2'd0, flight2} + {2'd0, held_now} + {1'd0, buffer_count};
 
-    assign dr_valid = walking && next_found
-                      && !drain_pending_bits[next_index] && lines <= BUFFER_DEPTH;
-    assign dr_pair  = ^next_addr[2:0] ^ drain_flip;
-    assign dr_row   = {drain_slot, next_index[2:1]};
-
-    // With two lines in hand the port stays busy for the read latency, so
-    // only a drain running lower than that needs a pair before a write.
-    assign dr_low   = lines <= 3'd1;
+    wire        room     = walking && lines <= BUFFER_DEPTH;
 
-    wire        issue = dr_valid && dr_ready;
+    assign dr_valid[0] = room && found_0 && !drain_pending_bits[index_0];
+    assign dr_valid[1] = room && found_1 && !drain_pending_bits[index_1];
+    assign dr_pair     = ^next_index ^ drain_flip;
+    assign dr_row_0    = {drain_slot, index_0[2:1]};
+    assign dr_row_1    = {drain_slot, index_1[2:1]};
+    assign dr_lines    = lines;
+
+    wire        issue = |(dr_valid & dr_ready);
 
     // The walk ends in the cycle that reads its last valid line, or finds no
     // valid line left, so the directory can start the next slot at the next
@@ -121,7 +141,7 @@
             remaining <= 8'd0;
         end else begin
             active    <= walking && !walk_end;
-            remaining <= unread & ~(issue ? next_bit : 8'd0);
+            remaining <= unread & ~(issue ? read_bit : 8'd0);
         end
     end
 
@@ -223,8 +243,8 @@
 
     always @(posedge clk) begin
         if (issue) begin
-            flight_addr1   <= next_addr;
-            flight_format1 <= next_format;
+            flight_addr1   <= read_addr;
+            flight_format1 <= read_format;
             flight_slot1   <= drain_slot;
         end
         if (flight1) begin
diff -ruN a/rtl/lce_evict_input.v b/rtl/lce_evict_input.v
--- a/rtl/lce_evict_input.v
+++ b/rtl/lce_evict_input.v
@@ -26,6 +26,7 @@
     output wire [5:0]   line_slot,
 
     input  wire         wb_release,
+    output wire [2:0]   credits,
 
     output wire         idle,
     output wire         event_evict,
@@ -78,6 +79,7 @@
     // Masking with reset keeps the port closed in the first cycle of reset,
     // before the register has been cleared.
     assign cache_evict_ready = evict_ready & ~reset;
+    assign credits           = credit_count;
 
     // ========================================================================
     // Port registers
diff -ruN a/rtl/lce_fetch.v b/rtl/lce_fetch.v
--- a/rtl/lce_fetch.v
+++ b/rtl/lce_fetch.v
@@ -51,6 +51,8 @@
     output wire [5:0]  mc_read_id,
 
     output wire        tracker_valid,
+    output reg         tracker_more,
+    output wire        tracker_idle,
     output wire [5:0]  tracker_id,
     input  wire        tracker_pop,
 
@@ -92,10 +94,12 @@
 
     // A fetch is taken only if the read register is sure to be free at its
     // lookup. A hit that finds a fill credit free for it is granted in the
-    // next cycle, because the return input leaves the last credit while a
-    // fetch is looked up. A credit owed to a waiting return is not free for
-    // a hit, so only a pending hit or a hit without a free credit closes the
-    // port. The fetch register then keeps its line until the grant.
+    // next cycle, because the return input never takes one of the last
+    // three credits in those cycles unless it is owed one, and an owed
+    // return leaves the last credit to a hit. While a return is owed a
+    // credit, the last one is not free for a new hit, so only a pending hit
+    // or a hit without a free credit closes the port. The fetch register
+    // then keeps its line until the grant.
     wire credit_free    = fill_credit_ok & (fill_credit_two | ~fill_credit_return_owed);
     wire read_wait      = (hit_advance & (lookup_pending | ~credit_free))
                           | (read_request & ~read_grant);
@@ -206,18 +210,18 @@
             read_format <= wr_format;
     end
 
-    // The request is shown to the arbiter only while a fill credit is free
-    // for it.
-    assign rd_valid                = read_request & read_armed & credit_free;
+    // The request is shown to the arbiter while any fill credit is free. A
+    // hit that found the last credit owed is granted all the same, and the
+    // return takes the next credit in the cycle after, while the port is
+    // closed.
+    assign rd_valid                = read_request & read_armed & fill_credit_ok;
     assign rd_pair                 = read_pair;
     assign rd_row                  = read_row;
     assign rd_id                   = read_id;
     assign rd_format               = read_format;
 
     assign fill_credit_take_store  = read_grant;
-    // The return input leaves the last credit while a fetch is being looked
-    // up, so that a hit found in this cycle still has it at its grant.
-    assign fill_credit_store_wants = rd_valid | (fetch_valid & ~fetch_missed);
+    assign fill_credit_store_wants = (read_request & read_armed) | (fetch_valid & ~fetch_missed);
 
     // Between the lookup and the grant the slot must not be freed, and once
     // the writes ahead are done the row must not be written, however long
@@ -287,10 +291,14 @@
     wire         tracker_push = memory_loaded;
     wire         tracker_take = tracker_pop & tracker_valid;
 
+    wire [6:0]   tracker_count_next = tracker_write - tracker_read
+                                        + {6'd0, tracker_push} - {6'd0, tracker_take};
+
     always @(posedge clk) begin
         if (reset) begin
             tracker_write <= 7'd0;
             tracker_read  <= 7'd0;
+            tracker_more  <= 1'b0;
         end
         else begin
             if (tracker_push)
@@ -298,6 +306,8 @@
 
             if (tracker_take)
                 tracker_read <= tracker_read + 7'd1;
+
+            tracker_more <= tracker_count_next > 7'd1;
         end
     end
 
@@ -312,8 +322,12 @@
     assign tracker_full  = (tracker_write[6] != tracker_read[6]) &
                            (tracker_write[5:0] == tracker_read[5:0]);
     assign tracker_valid = tracker_write != tracker_read;
+
     assign tracker_id    = tracker_entry[tracker_read[5:0]];
 
+    // No return is due, and no read can be accepted before the next edge.
+    assign tracker_idle  = ~tracker_valid & ~memory_request & ~memory_loaded & ~fetch_valid;
+
     // ========================================================================
     // Events
     // ========================================================================
diff -ruN a/rtl/lce_return_input.v b/rtl/lce_return_input.v
--- a/rtl/lce_return_input.v
+++ b/rtl/lce_return_input.v
@@ -15,11 +15,14 @@
     input  wire [255:0] mc_return_data,
 
     input  wire         tracker_valid,
+    input  wire         tracker_more,
+    input  wire         tracker_idle,
     input  wire [5:0]   tracker_id,
     output wire         tracker_pop,
 
     input  wire         fill_credit_ok,
     input  wire         fill_credit_two,
+    input  wire         fill_credit_four,
     input  wire         fill_credit_store_wants,
     input  wire         fill_credit_take_store,
     output wire         fill_credit_take_return,
@@ -158,21 +161,50 @@
     // Fill credit
     // ------------------------------------------------------------------------
 
-    // A return takes its credit once its first beat passes the tracker
-    // check. It leaves the last free credit to a store read that asks for
-    // one in the same cycle, until a store read has taken a credit while the
-    // return waited. The next free credit is then owed to the return, and
-    // store reads leave it, because a steady stream of hits would otherwise
-    // hold the return back for as long as the stream lasts.
-    reg  credit_wanted;
-    reg  credit_owed;
-    reg  credit_held;
-    wire credit_free = fill_credit_ok & (fill_credit_two | credit_owed | ~fill_credit_store_wants);
-    wire credit_take = ((opening & tracker_valid) | credit_wanted) & credit_free;
-    wire credit_ready = credit_held | credit_take;
+    // A credit is taken ahead of each return that is due and spent by its
+    // first beat, so a return is accepted only with its place in the fill
+    // buffer held. The spare is taken only while four or more credits are
+    // free. Three then stay for hits: one for the hit being granted, one for
+    // the next hit, and one for the cycle by which a return line can reach
+    // cache_fill after the free slot that it was taken for. Hits therefore
+    // go first, and a return that finds no credit waits in the memory
+    // controller.
+    //
+    // A return refused for want of a credit while 64 store reads were
+    // granted is owed the next free credit, and so is every return after it
+    // until four credits are free again. It leaves the last credit to a hit
+    // being looked up or granted.
+    localparam WAIT_BITS = 6;
+
+    reg                 credit_spare;
+    reg                 refused;
+    reg  [WAIT_BITS:0]  wait_count;
+
+    wire owed        = wait_count[WAIT_BITS];
+    wire credit_free = fill_credit_four
+                       | (owed & fill_credit_ok & (fill_credit_two | ~fill_credit_store_wants));
+    wire return_due  = tracker_more | (tracker_valid & ~opening);
+    wire credit_take = ~credit_spare & return_due & credit_free;
+    wire start_taken = beat_taken & at_start;
+    wire spare_next  = (credit_spare & ~start_taken) | credit_take;
 
     assign fill_credit_take_return = credit_take;
-    assign fill_credit_return_owed = credit_owed;
+    assign fill_credit_return_owed = owed & ~credit_spare;
+
+    always @(posedge clk) begin
+        if (reset) begin
+            credit_spare <= 1'b0;
+            refused      <= 1'b0;
+            wait_count   <= {(WAIT_BITS+1){1'b0}};
+        end else begin
+            credit_spare <= spare_next;
+            refused      <= mc_return_valid & at_start & ~return_ready;
+            if (fill_credit_four)
+                wait_count <= {(WAIT_BITS+1){1'b0}};
+            else if (refused & ~credit_spare & fill_credit_take_store & ~owed)
+                wait_count <= wait_count + {{WAIT_BITS{1'b0}}, 1'b1};
+        end
+    end
 
     // ------------------------------------------------------------------------
     // Line handoff
@@ -182,23 +214,16 @@
     wire line_present = closing | pending;
     wire commit       = return_line_valid & return_line_ready;
 
-    assign return_line_valid  = line_present & credit_ready;
+    assign return_line_valid  = line_present;
     assign return_line_id     = line_id;
     assign return_line_format = line_format;
     assign return_line_zero   = (line_format == 2'd3) | framing_wrong;
 
     always @(posedge clk) begin
-        if (reset) begin
-            credit_wanted <= 1'b0;
-            credit_owed   <= 1'b0;
-            credit_held   <= 1'b0;
-            pending       <= 1'b0;
-        end else begin
-            credit_wanted <= ((opening & tracker_valid) | credit_wanted) & ~credit_take;
-            credit_owed   <= (credit_owed | (credit_wanted & fill_credit_take_store)) & ~credit_take;
-            credit_held   <= credit_ready & ~commit;
-            pending       <= line_present & ~commit;
-        end
+        if (reset)
+            pending <= 1'b0;
+        else
+            pending <= line_present & ~commit;
     end
 
     // ------------------------------------------------------------------------
@@ -206,14 +231,15 @@
     // ------------------------------------------------------------------------
 
     // The ready register looks one cycle ahead. A line that is complete in
-    // the next cycle blocks beat 0 of the following return unless it will
-    // surely be taken then, which needs its credit in hand and no store line
-    // entering. A store line enters three cycles after its grant, so two
-    // delay flops predict it.
-    reg [1:0] store_delay;
+    // the next cycle blocks the following beat unless it will surely be
+    // taken then, which needs no store line entering. A store line enters
+    // three cycles after its grant, so two delay flops predict it. Beat 0
+    // also needs the spare credit, except when no return is due at all: a
+    // return then is unexpected and dropped, and must not stall the port.
+    reg  [1:0] store_delay;
 
     wire line_next   = (beat_taken & mc_return_last) | (line_present & ~commit);
-    wire commit_next = credit_ready & ~commit & ~store_delay[1];
+    wire start_next  = beat_taken ? mc_return_last : at_start;
 
     always @(posedge clk) begin
         if (reset) begin
@@ -221,7 +247,7 @@
             return_ready <= 1'b0;
         end else begin
             store_delay  <= {store_delay[0], fill_credit_take_store};
-            return_ready <= ~line_next | commit_next;
+            return_ready <= (~line_next | ~store_delay[1]) & (spare_next | ~start_next | tracker_idle);
         end
     end
 
diff -ruN a/rtl/lce_store_ctrl.v b/rtl/lce_store_ctrl.v
--- a/rtl/lce_store_ctrl.v
+++ b/rtl/lce_store_ctrl.v
@@ -21,7 +21,7 @@
     output reg  [5:0]   wr_slot,
     output reg  [2:0]   wr_line,
     output reg  [1:0]   wr_format,
-    input  wire         store_high,
+    input  wire [2:0]   evict_credits,
 
     input  wire         rd_valid,
     input  wire         rd_pair,
@@ -39,11 +39,12 @@
     output reg  [5:0]   store_line_id,
     output reg  [1:0]   store_line_format,
 
-    input  wire         dr_valid,
+    input  wire [1:0]   dr_valid,
     input  wire         dr_pair,
-    input  wire [7:0]   dr_row,
-    input  wire         dr_low,
-    output wire         dr_ready,
+    input  wire [7:0]   dr_row_0,
+    input  wire [7:0]   dr_row_1,
+    input  wire [2:0]   dr_lines,
+    output wire [1:0]   dr_ready,
     output reg          dr_data_valid,
     output reg  [511:0] dr_data,
 
@@ -137,44 +138,52 @@
     // Pair arbiters
     // ========================================================================
 
-    // Fetch read, then write, then drain. While the slots in use stand at or
-    // above the high watermark and the drain holds at most one line ahead of
-    // mc_write, the drain takes a pair that the write also wants. Below the
-    // high watermark the write keeps its pair even while the drain is
-    // urgent, because a write held for more than a few cycles spends the
-    // eviction credits and refuses beat 0, whereas the drain there only has
-    // to keep pace with the evictions.
+    // The fetch read goes first. On a pair that the write and the drain both
+    // want, the one that would run dry first goes next. A read granted now
+    // reaches mc_write four cycles later, so the drain's lines ahead keep
+    // the port busy for 2 * dr_lines - 2 cycles before it must be granted.
+    // A credit returns two cycles after its write is granted, so the free
+    // eviction credits last 2 * evict_credits - 2 cycles. The drain goes
+    // first when dr_lines < evict_credits.
+    // The drain offers the lowest line left on each pair. It takes a pair
+    // that nothing else wants before one that it wins from the write, and
+    // the pair of its lowest line before the other.
     // A fetch hit holds its pair and row until its grant, so the head waits
     // while it would write that row. A pair and row name one line of one
     // slot.
     wire       head_held = fetch_hold_write && fetch_hold_pair == head_pair
                            && fetch_hold_row == head_row;
 
-    wire       drain_first = store_high && dr_low;
+    wire       drain_first = dr_lines < evict_credits;
 
     wire [1:0] fetch_want;
     wire [1:0] write_want;
     wire [1:0] drain_want;
+    wire [1:0] drain_clear;
+    wire [1:0] drain_free;
     wire [1:0] fetch_grant;
     wire [1:0] write_grant;
     wire [1:0] drain_grant;
 
+    wire       clear_any = |drain_clear;
+
     genvar p;
     generate
         for (p = 0; p < 2; p = p + 1) begin : arbiter
             assign fetch_want[p]  = rd_valid && rd_pair == p;
             assign write_want[p]  = head_valid && head_pair == p && !head_held;
-            assign drain_want[p]  = dr_valid && dr_pair == p;
+            assign drain_want[p]  = dr_valid[p] && !fetch_want[p];
+            assign drain_clear[p] = drain_want[p] && !write_want[p];
+            assign drain_free[p]  = drain_want[p] && (!write_want[p] || drain_first);
             assign fetch_grant[p] = fetch_want[p];
-            assign write_grant[p] = write_want[p] && !fetch_want[p]
-                                    && !(drain_first && drain_want[p]);
-            assign drain_grant[p] = drain_want[p] && !fetch_want[p]
-                                    && !(write_want[p] && !drain_first);
+            assign drain_grant[p] = clear_any ? drain_clear[p] && (dr_pair == p || !drain_clear[1-p])
+                                              : drain_free[p] && (dr_pair == p || !drain_free[1-p]);
+            assign write_grant[p] = write_want[p] && !fetch_want[p] && !drain_grant[p];
         end
     endgenerate
 
     assign rd_ready = 1'b1;
-    assign dr_ready = |drain_grant;
+    assign dr_ready = drain_grant;
     assign pop      = |write_grant;
 
     // ========================================================================
@@ -197,14 +206,14 @@
         else if (write_grant[0])
             pair_row_0 <= head_row;
         else if (drain_grant[0])
-            pair_row_0 <= dr_row;
+            pair_row_0 <= dr_row_0;
 
         if (fetch_grant[1])
             pair_row_1 <= rd_row;
         else if (write_grant[1])
             pair_row_1 <= head_row;
         else if (drain_grant[1])
-            pair_row_1 <= dr_row;
+            pair_row_1 <= dr_row_1;
     end
 
     // One write per cycle at most, so both pairs share the write data
@@ -281,7 +290,7 @@
             fetch_stage1     <= rd_valid;
             fetch_stage2     <= fetch_stage1;
             store_line_valid <= fetch_stage2;
-            drain_stage1     <= dr_ready;
+            drain_stage1     <= |drain_grant;
             drain_stage2     <= drain_stage1;
             dr_data_valid    <= drain_stage2;
         end
@@ -302,8 +311,8 @@
             store_line_id     <= fetch_id2;
             store_line_format <= fetch_format2;
         end
-        if (dr_ready)
-            drain_pair1 <= dr_pair;
+        if (|drain_grant)
+            drain_pair1 <= drain_grant[1];
         if (drain_stage1)
             drain_pair2 <= drain_pair1;
     end
diff -ruN a/rtl/meknes_lce.v b/rtl/meknes_lce.v
--- a/rtl/meknes_lce.v
+++ b/rtl/meknes_lce.v
@@ -100,6 +100,7 @@
     wire [5:0]   packed_slot;
 
     wire         wb_release;
+    wire [2:0]   evict_credits;
     wire         wr_done;
     wire [5:0]   wr_slot;
     wire [2:0]   wr_line;
@@ -132,12 +133,15 @@
 
     wire         fill_credit_ok;
     wire         fill_credit_two;
+    wire         fill_credit_four;
     wire         fill_credit_take_store;
     wire         fill_credit_take_return;
     wire         fill_credit_store_wants;
     wire         fill_credit_return_owed;
 
     wire         tracker_valid;
+    wire         tracker_more;
+    wire         tracker_idle;
     wire [5:0]   tracker_id;
     wire         tracker_pop;
 
@@ -163,11 +167,12 @@
     wire [5:0]   drain_busy_slot;
     wire         drain_walk_done;
 
-    wire         dr_valid;
+    wire [1:0]   dr_valid;
     wire         dr_pair;
-    wire [7:0]   dr_row;
-    wire         dr_low;
-    wire         dr_ready;
+    wire [7:0]   dr_row_0;
+    wire [7:0]   dr_row_1;
+    wire [2:0]   dr_lines;
+    wire [1:0]   dr_ready;
     wire         dr_data_valid;
     wire [511:0] dr_data;
 
@@ -196,7 +201,6 @@
     wire         status_empty;
     wire [6:0]   slots_in_use;
     wire         drain_urgent;
-    wire         store_high;
     wire         drain_all;
 
     wire         evict_idle;
@@ -233,6 +237,7 @@
         .line_addr           (line_addr),
         .line_slot           (line_slot),
         .wb_release          (wb_release),
+        .credits             (evict_credits),
         .idle                (evict_idle),
         .event_evict         (event_evict),
         .error_evict_framing (error_evict_framing)
@@ -302,7 +307,6 @@
         .evict_activity     (event_evict),
         .slots_in_use       (slots_in_use),
         .drain_urgent       (drain_urgent),
-        .store_high         (store_high),
         .drain_all          (drain_all)
     );
 
@@ -321,7 +325,7 @@
         .wr_slot           (wr_slot),
         .wr_line           (wr_line),
         .wr_format         (wr_format),
-        .store_high        (store_high),
+        .evict_credits     (evict_credits),
         .rd_valid          (rd_valid),
         .rd_pair           (rd_pair),
         .rd_row            (rd_row),
@@ -337,8 +341,9 @@
         .store_line_format (store_line_format),
         .dr_valid          (dr_valid),
         .dr_pair           (dr_pair),
-        .dr_row            (dr_row),
-        .dr_low            (dr_low),
+        .dr_row_0          (dr_row_0),
+        .dr_row_1          (dr_row_1),
+        .dr_lines          (dr_lines),
         .dr_ready          (dr_ready),
         .dr_data_valid     (dr_data_valid),
         .dr_data           (dr_data),
@@ -384,8 +389,9 @@
         .drain_walk_done    (drain_walk_done),
         .dr_valid           (dr_valid),
         .dr_pair            (dr_pair),
-        .dr_row             (dr_row),
-        .dr_low             (dr_low),
+        .dr_row_0           (dr_row_0),
+        .dr_row_1           (dr_row_1),
+        .dr_lines           (dr_lines),
         .dr_ready           (dr_ready),
         .dr_data_valid      (dr_data_valid),
         .dr_data            (dr_data),
@@ -443,6 +449,8 @@
         .mc_read_addr            (mc_read_addr),
         .mc_read_id              (mc_read_id),
         .tracker_valid           (tracker_valid),
+        .tracker_more            (tracker_more),
+        .tracker_idle            (tracker_idle),
         .tracker_id              (tracker_id),
         .tracker_pop             (tracker_pop),
         .event_fetch             (event_fetch),
@@ -461,10 +469,13 @@
         .mc_return_last          (mc_return_last),
         .mc_return_data          (mc_return_data),
         .tracker_valid           (tracker_valid),
+        .tracker_more            (tracker_more),
+        .tracker_idle            (tracker_idle),
         .tracker_id              (tracker_id),
         .tracker_pop             (tracker_pop),
         .fill_credit_ok          (fill_credit_ok),
         .fill_credit_two         (fill_credit_two),
+        .fill_credit_four        (fill_credit_four),
         .fill_credit_store_wants (fill_credit_store_wants),
         .fill_credit_take_store  (fill_credit_take_store),
         .fill_credit_take_return (fill_credit_take_return),
@@ -498,6 +509,7 @@
         .fill_credit_take_return (fill_credit_take_return),
         .fill_credit_ok          (fill_credit_ok),
         .fill_credit_two         (fill_credit_two),
+        .fill_credit_four        (fill_credit_four),
         .cache_fill_valid        (cache_fill_valid),
         .cache_fill_ready        (cache_fill_ready),
         .cache_fill_id           (cache_fill_id),
