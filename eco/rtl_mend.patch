# ============================================================================
# rtl_mend.patch : function mends of release 1.3
# ============================================================================
diff -ru a/rtl/lce_decompressor.v b/rtl/lce_decompressor.v
--- a/rtl/lce_decompressor.v	2026-12-22 05:47:13.764092103 +0000
+++ b/rtl/lce_decompressor.v	2026-12-22 05:47:13.772534076 +0000
@@ -4,7 +4,7 @@
 
 module lce_decompressor #(
     parameter DICT_ENTRIES = 8,
-    parameter FILL_DEPTH   = 6
+    parameter FILL_DEPTH   = 8
 ) (
     input  wire         clk,
     input  wire         reset,
diff -ru a/rtl/lce_directory.v b/rtl/lce_directory.v
--- a/rtl/lce_directory.v	2026-12-22 05:47:13.764169198 +0000
+++ b/rtl/lce_directory.v	2026-12-22 05:47:13.772573801 +0000
@@ -50,6 +50,7 @@
     input  wire        evict_activity,
     output reg  [6:0]  slots_in_use,
     output reg         drain_urgent,
+    output reg         store_high,
     output reg         drain_all
 );
 
@@ -287,14 +288,19 @@
     // Drain selection and free
     // ========================================================================
 
-    // The drain walks one slot at a time, but the next walk starts as soon
-    // as the last one has read its lines. Taken slots are kept oldest first
+    // The drain walks one slot at a time. While it walks, slots are taken
+    // ahead into a queue of two, and the next walk starts from the queue in
+    // the cycle after the last one ends. Taken slots are kept oldest first
     // until freed, and only the oldest may be freed. The drain sends lines
     // in walk order, so that slot has no line left in the drain once the
     // drain's oldest line is of another slot.
     localparam [3:0] TAKEN = 4'd8;
 
     reg         drain_active;
+    reg  [5:0]  queue_slot [0:1];
+    reg         queue_head;
+    reg         queue_tail;
+    reg  [1:0]  queue_count;
     reg  [5:0]  rotate;
     reg  [5:0]  taken_slot [0:TAKEN-1];
     reg  [2:0]  taken_head;
@@ -323,9 +329,9 @@
 
     // Above the high watermark the drain takes slots only while those it
     // has not taken stay above the low watermark.
-    wire        walk_free    = !drain_active || drain_walk_done;
+    wire        queue_room   = queue_count != 2'd2;
     wire        taken_room   = taken_count != TAKEN;
-    wire        select_want  = walk_free && taken_room && ((drain_urgent && above_low) || drain_all);
+    wire        select_want  = queue_room && taken_room && ((drain_urgent && above_low) || drain_all);
     wire        select_close = select_want && close_ready;
     wire        select_open  = select_want && !close_ready && |slot_open;
     wire        select       = select_close || select_open;
@@ -350,8 +356,9 @@
 
     wire [5:0]  candidate_slot = slot_release ? second_slot : oldest_slot;
     wire [3:0]  candidate_rank = slot_release ? 4'd2 : 4'd1;
-    wire        candidate_read = taken_count > candidate_rank
-                                 || (taken_count == candidate_rank && !drain_active);
+    wire [3:0]  started_count  = taken_count - {2'd0, queue_count};
+    wire        candidate_read = started_count > candidate_rank
+                                 || (started_count == candidate_rank && !drain_active);
     wire        candidate_busy = drain_busy && drain_busy_slot == candidate_slot;
     wire        hold_match     = fetch_hold_valid && fetch_hold_slot == candidate_slot;
     wire        empty_now      = candidate_read && slot_empty[candidate_slot]
@@ -452,6 +459,37 @@
     // Drain slot
     // ========================================================================
 
+    // drain_walk_done is high in the cycle in which the walk ends, and only
+    // steers the start of the next walk, so that the grant of the last read
+    // reaches no more than these registers. An idle drain with an empty
+    // queue starts the slot taken in this cycle at once.
+    wire        walk_free   = !drain_active || drain_walk_done;
+    wire        walk_start  = walk_free && queue_count != 2'd0;
+    wire        direct      = select && !drain_active && queue_count == 2'd0;
+    wire        queue_push  = select && !direct;
+    wire        start       = walk_start || direct;
+    wire [5:0]  queue_first = queue_slot[queue_head];
+    wire [5:0]  start_slot  = walk_start ? queue_first : select_index;
+
+    always @(posedge clk) begin
+        if (queue_push)
+            queue_slot[queue_tail] <= select_index;
+    end
+
+    always @(posedge clk) begin
+        if (reset) begin
+            queue_head  <= 1'b0;
+            queue_tail  <= 1'b0;
+            queue_count <= 2'd0;
+        end else begin
+            if (queue_push)
+                queue_tail <= !queue_tail;
+            if (walk_start)
+                queue_head <= !queue_head;
+            queue_count <= queue_count + {1'd0, queue_push} - {1'd0, walk_start};
+        end
+    end
+
     always @(posedge clk) begin
         if (reset) begin
             drain_active <= 1'b0;
@@ -462,11 +500,11 @@
             release_ready <= 1'b0;
         end else begin
             release_ready <= empty_now;
-            drain_start <= select;
-            if (select) begin
+            drain_start <= start;
+            if (start) begin
                 drain_active <= 1'b1;
-                drain_slot   <= select_index;
-                drain_select <= {{(SLOTS-1){1'b0}}, 1'b1} << select_index;
+                drain_slot   <= start_slot;
+                drain_select <= {{(SLOTS-1){1'b0}}, 1'b1} << start_slot;
             end else if (drain_walk_done) begin
                 drain_active <= 1'b0;
             end
@@ -515,8 +553,9 @@
     end
 
     // An allocation chosen in the cycle that the drain takes its slot is
-    // applied in the drain_start cycle. The drain may read in that cycle,
-    // so it sees the line already valid and pending.
+    // applied in the drain_start cycle when the slot starts at once. The
+    // drain may read in that cycle, so it sees the line already valid and
+    // pending.
     wire [7:0]  race_bit = (apply && alloc_slot == drain_slot) ? apply_bit : 8'd0;
 
     assign drain_region       = live_region;
@@ -543,14 +582,17 @@
         end
     end
 
+    // Store level for the pair arbiters
     always @(posedge clk) begin
         if (reset) begin
             slots_in_use <= 7'd0;
             alloc_ok     <= 1'b0;
             drain_urgent <= 1'b0;
+            store_high   <= 1'b0;
         end else begin
             slots_in_use <= in_use_next;
             alloc_ok     <= in_use_next + {6'd0, alloc_valid} <= 7'd62;
+            store_high   <= in_use_next >= watermark_high;
             if (slots_in_use >= watermark_high)
                 drain_urgent <= 1'b1;
             else if (slots_in_use <= watermark_low)
@@ -564,8 +606,15 @@
 
     reg  [15:0] idle_count;
 
-    wire        timeout = timeout_enable && idle_count == idle_timeout
-                          && slots_in_use != 7'd0 && !evict_activity;
+    // The count stops at the timeout, and a timeout lowered below the count
+    // fires at once.
+    wire        idle_reached = idle_count >= idle_timeout;
+    wire        timeout      = timeout_enable && idle_reached
+                               && slots_in_use != 7'd0 && !evict_activity;
+
+    // A line accepted on cache_evict has its slot counted two edges after
+    // beat 0, so drain_all holds through its allocation and table update.
+    wire        lane_empty   = slots_in_use == 7'd0 && !alloc_valid && !apply;
 
     always @(posedge clk) begin
         if (reset) begin
@@ -574,11 +623,11 @@
         end else begin
             if (evict_activity)
                 idle_count <= 16'd0;
-            else if (idle_count != idle_timeout)
+            else if (!idle_reached)
                 idle_count <= idle_count + 16'd1;
             if (flush_start || timeout)
                 drain_all <= 1'b1;
-            else if (slots_in_use == 7'd0)
+            else if (lane_empty)
                 drain_all <= 1'b0;
         end
     end
diff -ru a/rtl/lce_drain.v b/rtl/lce_drain.v
--- a/rtl/lce_drain.v	2026-12-22 05:47:13.764225941 +0000
+++ b/rtl/lce_drain.v	2026-12-22 05:47:13.771826643 +0000
@@ -19,11 +19,12 @@
     output wire [2:0]   drain_line_index,
     output wire         drain_busy,
     output wire [5:0]   drain_busy_slot,
-    output reg          drain_walk_done,
+    output wire         drain_walk_done,
 
     output wire         dr_valid,
     output wire         dr_pair,
     output wire [7:0]   dr_row,
+    output wire         dr_low,
     input  wire         dr_ready,
     input  wire         dr_data_valid,
     input  wire [511:0] dr_data,
@@ -78,40 +79,49 @@
     // Line count
     // ========================================================================
 
-    // A read is issued only while at most one line is in flight, in the read
-    // register or in the line buffer. Every read then finds the read register
-    // free when its data returns, and bursts still follow back to back.
+    // Reads run ahead of mc_write by up to BUFFER_DEPTH + 1 lines, counting
+    // those in the read pipeline, in the read register and in the buffer.
+    // The count does not credit a line that the port takes in the same
+    // cycle, so every line read ahead has a place however mc_write_ready
+    // moves. Three entries keep a read every cycle with the three-cycle read.
+    localparam BUFFER_DEPTH = 3;
+
     reg         flight1;
     reg         flight2;
     reg         held;
-    reg         buffered;
+    reg  [1:0]  buffer_count;
 
     // The read register holds a line from the cycle of dr_data_valid on.
     wire        held_now = dr_data_valid || held;
-    wire [2:0]  lines    = {2'd0, flight1} + {2'd0, flight2} + {2'd0, held_now} + {2'd0, buffered};
+    wire        buffered = buffer_count != 2'd0;
+    wire [2:0]  lines    = {2'd0, flight1} + {2'd0, flight2} + {2'd0, held_now} + {1'd0, buffer_count};
 
     assign dr_valid = walking && next_found
-                      && !drain_pending_bits[next_index] && lines <= 3'd1;
+                      && !drain_pending_bits[next_index] && lines <= BUFFER_DEPTH;
     assign dr_pair  = ^next_addr[2:0] ^ drain_flip;
     assign dr_row   = {drain_slot, next_index[2:1]};
 
+    // With two lines in hand the port stays busy for the read latency, so
+    // only a drain running lower than that needs a pair before a write.
+    assign dr_low   = lines <= 3'd1;
+
     wire        issue = dr_valid && dr_ready;
 
-    // The walk ends with the read of its last valid line, or when no valid
-    // line is left to read. The directory may then start the next slot
-    // while this one's lines are still on their way to mc_write.
+    // The walk ends in the cycle that reads its last valid line, or finds no
+    // valid line left, so the directory can start the next slot at the next
+    // edge while this one's lines are still on their way to mc_write.
     wire        last_read = issue && !more_found;
     wire        walk_end  = walking && (!next_found || last_read);
 
+    assign drain_walk_done = walk_end;
+
     always @(posedge clk) begin
         if (reset) begin
-            active          <= 1'b0;
-            remaining       <= 8'd0;
-            drain_walk_done <= 1'b0;
+            active    <= 1'b0;
+            remaining <= 8'd0;
         end else begin
-            active          <= walking && !walk_end;
-            remaining       <= unread & ~(issue ? next_bit : 8'd0);
-            drain_walk_done <= walk_end;
+            active    <= walking && !walk_end;
+            remaining <= unread & ~(issue ? next_bit : 8'd0);
         end
     end
 
@@ -133,42 +143,81 @@
     // Port stage and line buffer
     // ========================================================================
 
-    reg  [26:0]  buffer_addr;
-    reg  [1:0]   buffer_format;
-    reg  [5:0]   buffer_slot;
+    wire [26:0]  buffer_addr   [0:BUFFER_DEPTH-1];
+    wire [1:0]   buffer_format [0:BUFFER_DEPTH-1];
+    wire [5:0]   buffer_slot   [0:BUFFER_DEPTH-1];
+    wire [511:0] buffer_data   [0:BUFFER_DEPTH-1];
+    reg  [1:0]   buffer_head;
+    reg  [1:0]   buffer_tail;
     reg  [5:0]   port_slot;
-    reg  [511:0] buffer_data;
     reg  [255:0] upper_data;
     reg          write_valid;
 
-    // The port takes a new line when it is empty or sending its last beat.
+    wire [1:0]   head_next = buffer_head == BUFFER_DEPTH - 1 ? 2'd0 : buffer_head + 2'd1;
+    wire [1:0]   tail_next = buffer_tail == BUFFER_DEPTH - 1 ? 2'd0 : buffer_tail + 2'd1;
+
+    // The port takes a new line when it is empty or sending its last beat,
+    // the oldest from the buffer, else the one in the read register.
     wire         port_free   = !write_valid || (mc_write_ready && mc_write_last);
     wire         port_from_buffer = port_free && buffered;
     wire         port_from_held   = port_free && !buffered && held_now;
     wire         port_load   = port_from_buffer || port_from_held;
     wire         upper_send  = write_valid && mc_write_ready && !mc_write_last;
 
+    // The read register empties into the buffer while there is room, and
+    // the line count leaves room whenever another read is about to land
+    // there. The free tail entry loads the line even when the port takes it,
+    // so that mc_write_ready reaches the pointers and not the entry enables.
+    wire         buffer_room  = buffer_count != BUFFER_DEPTH;
+    wire         tail_write   = held_now && buffer_room;
     wire         buffer_leave = port_from_buffer;
-    wire         buffer_load  = held_now && !port_from_held && (!buffered || buffer_leave);
+    wire         buffer_load  = tail_write && !port_from_held;
     wire         held_leave   = port_from_held || buffer_load;
 
-    wire [26:0]  line_addr   = buffered ? buffer_addr   : held_addr;
-    wire [1:0]   line_format = buffered ? buffer_format : held_format;
-    wire [5:0]   line_slot   = buffered ? buffer_slot   : held_slot;
-    wire [511:0] line_data   = buffered ? buffer_data   : dr_data;
+    // Head of the buffer
+    reg  [26:0]  head_addr;
+    reg  [1:0]   head_format;
+    reg  [5:0]   head_slot;
+    reg  [511:0] head_data;
+
+    always @* begin
+        head_addr   = 27'd0;
+        head_format = 2'd0;
+        head_slot   = 6'd0;
+        head_data   = 512'd0;
+        for (k = 0; k < BUFFER_DEPTH; k = k + 1) begin
+            if (buffer_head == k) begin
+                head_addr   = buffer_addr[k];
+                head_format = buffer_format[k];
+                head_slot   = buffer_slot[k];
+                head_data   = buffer_data[k];
+            end
+        end
+    end
+
+    wire [26:0]  line_addr   = buffered ? head_addr   : held_addr;
+    wire [1:0]   line_format = buffered ? head_format : held_format;
+    wire [5:0]   line_slot   = buffered ? head_slot   : held_slot;
+    wire [511:0] line_data   = buffered ? head_data   : dr_data;
     wire         two_beats   = line_format != 2'd1;
 
     always @(posedge clk) begin
         if (reset) begin
-            flight1  <= 1'b0;
-            flight2  <= 1'b0;
-            held     <= 1'b0;
-            buffered <= 1'b0;
+            flight1      <= 1'b0;
+            flight2      <= 1'b0;
+            held         <= 1'b0;
+            buffer_head  <= 2'd0;
+            buffer_tail  <= 2'd0;
+            buffer_count <= 2'd0;
         end else begin
-            flight1  <= issue;
-            flight2  <= flight1;
-            held     <= held_now && !held_leave;
-            buffered <= buffer_load || (buffered && !buffer_leave);
+            flight1      <= issue;
+            flight2      <= flight1;
+            held         <= held_now && !held_leave;
+            if (buffer_load)
+                buffer_tail <= tail_next;
+            if (buffer_leave)
+                buffer_head <= head_next;
+            buffer_count <= buffer_count + {1'd0, buffer_load} - {1'd0, buffer_leave};
         end
     end
 
@@ -188,24 +237,50 @@
             held_format <= flight_format2;
             held_slot   <= flight_slot2;
         end
-        if (buffer_load) begin
-            buffer_addr   <= held_addr;
-            buffer_format <= held_format;
-        end
     end
 
-    wire buffer_clk;
+    // Buffer entries
+    genvar e;
+    generate
+        for (e = 0; e < BUFFER_DEPTH; e = e + 1) begin : entry
+            wire         load = tail_write && buffer_tail == e;
+            wire         entry_clk;
+            reg  [511:0] data;
+            reg  [5:0]   slot;
+            reg  [26:0]  addr;
+            reg  [1:0]   format;
+
+            lce_clock_gate u_gate (
+                .clk         (clk),
+                .enable      (load),
+                .reset       (reset),
+                .test_enable (scan_en),
+                .gclk        (entry_clk)
+            );
+
+            // Slot tag on the gated clock, to keep the load enable light
+            always @(posedge entry_clk) begin
+                data <= dr_data;
+                slot <= held_slot;
+            end
+
+            always @(posedge clk) begin
+                if (load) begin
+                    addr   <= held_addr;
+                    format <= held_format;
+                end
+            end
+
+            assign buffer_data[e]   = data;
+            assign buffer_slot[e]   = slot;
+            assign buffer_addr[e]   = addr;
+            assign buffer_format[e] = format;
+        end
+    endgenerate
+
     wire port_clk;
     wire upper_clk;
 
-    lce_clock_gate u_buffer_gate (
-        .clk         (clk),
-        .enable      (buffer_load),
-        .reset       (reset),
-        .test_enable (scan_en),
-        .gclk        (buffer_clk)
-    );
-
     lce_clock_gate u_port_gate (
         .clk         (clk),
         .enable      (port_load || upper_send),
@@ -222,15 +297,13 @@
         .gclk        (upper_clk)
     );
 
-    // Slot tags on the gated clocks, to keep the load enables light
-    always @(posedge buffer_clk) begin
-        buffer_data <= dr_data;
-        buffer_slot <= held_slot;
-    end
-
+    // Line fields on the gated clock, so that mc_write_ready, which arrives
+    // late, enables only the gate
     always @(posedge upper_clk) begin
-        upper_data <= line_data[511:256];
-        port_slot  <= line_slot;
+        upper_data      <= line_data[511:256];
+        port_slot       <= line_slot;
+        mc_write_addr   <= line_addr;
+        mc_write_format <= line_format;
     end
 
     always @(posedge port_clk) begin
@@ -261,13 +334,6 @@
     // before the register has been cleared.
     assign mc_write_valid = write_valid & ~reset;
 
-    always @(posedge clk) begin
-        if (port_load) begin
-            mc_write_addr   <= line_addr;
-            mc_write_format <= line_format;
-        end
-    end
-
     // ========================================================================
     // Line done
     // ========================================================================
@@ -282,7 +348,7 @@
     // another slot.
     assign drain_busy      = flight1 || flight2 || held_now || buffered || write_valid;
     assign drain_busy_slot = write_valid ? port_slot
-                             : buffered ? buffer_slot
+                             : buffered ? head_slot
                              : held_now ? held_slot
                              : flight2 ? flight_slot2
                              : flight_slot1;
diff -ru a/rtl/lce_fetch.v b/rtl/lce_fetch.v
--- a/rtl/lce_fetch.v	2026-12-22 05:47:13.764301579 +0000
+++ b/rtl/lce_fetch.v	2026-12-22 05:47:13.771867257 +0000
@@ -40,6 +40,8 @@
     input  wire        rd_ready,
 
     input  wire        fill_credit_ok,
+    input  wire        fill_credit_two,
+    input  wire        fill_credit_return_owed,
     output wire        fill_credit_take_store,
     output wire        fill_credit_store_wants,
 
@@ -89,11 +91,13 @@
     wire fetch_stay     = fetch_valid & ~fetch_advance;
 
     // A fetch is taken only if the read register is sure to be free at its
-    // lookup. A hit found with a fill credit is granted in the next cycle,
-    // because the return input leaves the last credit while a fetch is
-    // looked up, so only a pending hit or a hit without one closes the port.
-    // The fetch register then keeps its line until the grant.
-    wire read_wait      = (hit_advance & (lookup_pending | ~fill_credit_ok))
+    // lookup. A hit that finds a fill credit free for it is granted in the
+    // next cycle, because the return input leaves the last credit while a
+    // fetch is looked up. A credit owed to a waiting return is not free for
+    // a hit, so only a pending hit or a hit without a free credit closes the
+    // port. The fetch register then keeps its line until the grant.
+    wire credit_free    = fill_credit_ok & (fill_credit_two | ~fill_credit_return_owed);
+    wire read_wait      = (hit_advance & (lookup_pending | ~credit_free))
                           | (read_request & ~read_grant);
 
     always @(posedge clk) begin
@@ -202,8 +206,9 @@
             read_format <= wr_format;
     end
 
-    // The request is shown to the arbiter only while a fill credit is free.
-    assign rd_valid                = read_request & read_armed & fill_credit_ok;
+    // The request is shown to the arbiter only while a fill credit is free
+    // for it.
+    assign rd_valid                = read_request & read_armed & credit_free;
     assign rd_pair                 = read_pair;
     assign rd_row                  = read_row;
     assign rd_id                   = read_id;
diff -ru a/rtl/lce_length_scan.v b/rtl/lce_length_scan.v
--- a/rtl/lce_length_scan.v	2026-12-22 05:47:13.764056091 +0000
+++ b/rtl/lce_length_scan.v	2026-12-22 05:47:13.771955273 +0000
@@ -85,9 +85,10 @@
         // payload length behind the header
         plen = {na, 5'd0} + nb * INDEX_BITS;
 
-        // line format
+        // Line format. A coded line of 512 bits or more does not shrink and
+        // is stored raw.
         fmt1     = (plen <= 10'd224);
-        fmt2     = (plen <= 10'd480);
+        fmt2     = (plen <  10'd480);
         raw      = ~fmt2 | store_raw;
         format_c = raw ? 2'd0 : fmt1 ? 2'd1 : 2'd2;
 
diff -ru a/rtl/lce_return_input.v b/rtl/lce_return_input.v
--- a/rtl/lce_return_input.v	2026-12-22 05:47:13.764630610 +0000
+++ b/rtl/lce_return_input.v	2026-12-22 05:47:13.771754354 +0000
@@ -23,6 +23,7 @@
     input  wire         fill_credit_store_wants,
     input  wire         fill_credit_take_store,
     output wire         fill_credit_take_return,
+    output wire         fill_credit_return_owed,
 
     output wire         return_line_valid,
     output wire [511:0] return_line_data,
@@ -159,14 +160,19 @@
 
     // A return takes its credit once its first beat passes the tracker
     // check. It leaves the last free credit to a store read that asks for
-    // one in the same cycle.
+    // one in the same cycle, until a store read has taken a credit while the
+    // return waited. The next free credit is then owed to the return, and
+    // store reads leave it, because a steady stream of hits would otherwise
+    // hold the return back for as long as the stream lasts.
     reg  credit_wanted;
+    reg  credit_owed;
     reg  credit_held;
-    wire credit_free = fill_credit_ok & (fill_credit_two | ~fill_credit_store_wants);
+    wire credit_free = fill_credit_ok & (fill_credit_two | credit_owed | ~fill_credit_store_wants);
     wire credit_take = ((opening & tracker_valid) | credit_wanted) & credit_free;
     wire credit_ready = credit_held | credit_take;
 
     assign fill_credit_take_return = credit_take;
+    assign fill_credit_return_owed = credit_owed;
 
     // ------------------------------------------------------------------------
     // Line handoff
@@ -184,10 +190,12 @@
     always @(posedge clk) begin
         if (reset) begin
             credit_wanted <= 1'b0;
+            credit_owed   <= 1'b0;
             credit_held   <= 1'b0;
             pending       <= 1'b0;
         end else begin
             credit_wanted <= ((opening & tracker_valid) | credit_wanted) & ~credit_take;
+            credit_owed   <= (credit_owed | (credit_wanted & fill_credit_take_store)) & ~credit_take;
             credit_held   <= credit_ready & ~commit;
             pending       <= line_present & ~commit;
         end
diff -ru a/rtl/lce_ring_node.v b/rtl/lce_ring_node.v
--- a/rtl/lce_ring_node.v	2026-12-22 05:47:13.764776062 +0000
+++ b/rtl/lce_ring_node.v	2026-12-22 05:47:13.772204624 +0000
@@ -106,6 +106,7 @@
     wire        request_core;
     wire        acknowledge_ring;
     wire        core_ready_ring;
+    wire        core_ready_echo;
     reg         core_ready;
     reg         acknowledge;
 
@@ -247,13 +248,23 @@
         .q   (core_ready_ring)
     );
 
+    lce_sync #(
+        .WIDTH (1)
+    ) u_core_ready_echo_sync (
+        .clk (core_clk),
+        .d   (core_ready_ring),
+        .q   (core_ready_echo)
+    );
+
     // ========================================================================
     // Core side of the handshake
     // ========================================================================
 
-    // A core reset clears core_ready, which stays low until the request has
-    // been seen low. A stale access is then never repeated, and the ring side
-    // sees even a reset shorter than a ring_clk period and withdraws its request.
+    // A core reset clears core_ready, which sets again only once the ring
+    // side has seen it low and the request is low, so that the ring side
+    // sees even the shortest core reset for two ring periods. An access is
+    // carried out only while the ring side sees core_ready high, so that the
+    // ring side never refuses an access that has taken effect.
     always @(posedge core_clk) begin
         if (core_reset) begin
             core_ready  <= 1'b0;
@@ -261,8 +272,9 @@
             acknowledge <= 1'b0;
         end
         else begin
-            core_ready  <= core_ready | ~request_core;
-            req_valid   <= request_core & core_ready & ~acknowledge & ~req_valid;
+            if (~request_core & ~core_ready_echo)
+                core_ready <= 1'b1;
+            req_valid   <= request_core & core_ready & core_ready_echo & ~acknowledge & ~req_valid;
             acknowledge <= req_valid | (acknowledge & request_core);
         end
     end
diff -ru a/rtl/lce_store_ctrl.v b/rtl/lce_store_ctrl.v
--- a/rtl/lce_store_ctrl.v	2026-12-22 05:47:13.764964139 +0000
+++ b/rtl/lce_store_ctrl.v	2026-12-22 05:47:13.772243000 +0000
@@ -21,7 +21,7 @@
     output reg  [5:0]   wr_slot,
     output reg  [2:0]   wr_line,
     output reg  [1:0]   wr_format,
-    input  wire         drain_urgent,
+    input  wire         store_high,
 
     input  wire         rd_valid,
     input  wire         rd_pair,
@@ -42,6 +42,7 @@
     input  wire         dr_valid,
     input  wire         dr_pair,
     input  wire [7:0]   dr_row,
+    input  wire         dr_low,
     output wire         dr_ready,
     output reg          dr_data_valid,
     output reg  [511:0] dr_data,
@@ -136,14 +137,21 @@
     // Pair arbiters
     // ========================================================================
 
-    // Fetch read, then write, then drain. While drain_urgent is high the
-    // drain takes a pair that the write also wants.
+    // Fetch read, then write, then drain. While the slots in use stand at or
+    // above the high watermark and the drain holds at most one line ahead of
+    // mc_write, the drain takes a pair that the write also wants. Below the
+    // high watermark the write keeps its pair even while the drain is
+    // urgent, because a write held for more than a few cycles spends the
+    // eviction credits and refuses beat 0, whereas the drain there only has
+    // to keep pace with the evictions.
     // A fetch hit holds its pair and row until its grant, so the head waits
     // while it would write that row. A pair and row name one line of one
     // slot.
     wire       head_held = fetch_hold_write && fetch_hold_pair == head_pair
                            && fetch_hold_row == head_row;
 
+    wire       drain_first = store_high && dr_low;
+
     wire [1:0] fetch_want;
     wire [1:0] write_want;
     wire [1:0] drain_want;
@@ -159,9 +167,9 @@
             assign drain_want[p]  = dr_valid && dr_pair == p;
             assign fetch_grant[p] = fetch_want[p];
             assign write_grant[p] = write_want[p] && !fetch_want[p]
-                                    && !(drain_urgent && drain_want[p]);
+                                    && !(drain_first && drain_want[p]);
             assign drain_grant[p] = drain_want[p] && !fetch_want[p]
-                                    && !(write_want[p] && !drain_urgent);
+                                    && !(write_want[p] && !drain_first);
         end
     endgenerate
 
diff -ru a/rtl/meknes_lce.v b/rtl/meknes_lce.v
--- a/rtl/meknes_lce.v	2026-12-22 05:47:13.764552333 +0000
+++ b/rtl/meknes_lce.v	2026-12-22 05:47:13.772349911 +0000
@@ -135,6 +135,7 @@
     wire         fill_credit_take_store;
     wire         fill_credit_take_return;
     wire         fill_credit_store_wants;
+    wire         fill_credit_return_owed;
 
     wire         tracker_valid;
     wire [5:0]   tracker_id;
@@ -165,6 +166,7 @@
     wire         dr_valid;
     wire         dr_pair;
     wire [7:0]   dr_row;
+    wire         dr_low;
     wire         dr_ready;
     wire         dr_data_valid;
     wire [511:0] dr_data;
@@ -194,6 +196,7 @@
     wire         status_empty;
     wire [6:0]   slots_in_use;
     wire         drain_urgent;
+    wire         store_high;
     wire         drain_all;
 
     wire         evict_idle;
@@ -299,6 +302,7 @@
         .evict_activity     (event_evict),
         .slots_in_use       (slots_in_use),
         .drain_urgent       (drain_urgent),
+        .store_high         (store_high),
         .drain_all          (drain_all)
     );
 
@@ -317,7 +321,7 @@
         .wr_slot           (wr_slot),
         .wr_line           (wr_line),
         .wr_format         (wr_format),
-        .drain_urgent      (drain_urgent),
+        .store_high        (store_high),
         .rd_valid          (rd_valid),
         .rd_pair           (rd_pair),
         .rd_row            (rd_row),
@@ -334,6 +338,7 @@
         .dr_valid          (dr_valid),
         .dr_pair           (dr_pair),
         .dr_row            (dr_row),
+        .dr_low            (dr_low),
         .dr_ready          (dr_ready),
         .dr_data_valid     (dr_data_valid),
         .dr_data           (dr_data),
@@ -380,6 +385,7 @@
         .dr_valid           (dr_valid),
         .dr_pair            (dr_pair),
         .dr_row             (dr_row),
+        .dr_low             (dr_low),
         .dr_ready           (dr_ready),
         .dr_data_valid      (dr_data_valid),
         .dr_data            (dr_data),
@@ -428,6 +434,8 @@
         .rd_format               (rd_format),
         .rd_ready                (rd_ready),
         .fill_credit_ok          (fill_credit_ok),
+        .fill_credit_two         (fill_credit_two),
+        .fill_credit_return_owed (fill_credit_return_owed),
         .fill_credit_take_store  (fill_credit_take_store),
         .fill_credit_store_wants (fill_credit_store_wants),
         .mc_read_valid           (mc_read_valid),
@@ -460,6 +468,7 @@
         .fill_credit_store_wants (fill_credit_store_wants),
         .fill_credit_take_store  (fill_credit_take_store),
         .fill_credit_take_return (fill_credit_take_return),
+        .fill_credit_return_owed (fill_credit_return_owed),
         .return_line_valid       (return_line_valid),
         .return_line_data        (return_line_data),
         .return_line_id          (return_line_id),
