// ============================================================================
// lce_directory.v : region directory of the compressed-line store
// ============================================================================

module lce_directory (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire        alloc_valid,
    input  wire [26:0] alloc_addr,
    output reg  [5:0]  alloc_slot,
    output reg         alloc_ok,

    input  wire        lookup_valid,
    input  wire [26:0] lookup_addr,
    output wire        lookup_hit,
    output wire        lookup_pending,
    output wire [5:0]  lookup_slot,
    output wire [1:0]  lookup_format,
    output wire        lookup_flip,
    input  wire        fetch_hold_valid,
    input  wire [5:0]  fetch_hold_slot,

    input  wire        wr_done,
    input  wire [5:0]  wr_slot,
    input  wire [2:0]  wr_line,
    input  wire [1:0]  wr_format,

    output reg         drain_start,
    output reg  [5:0]  drain_slot,
    output wire [23:0] drain_region,
    output wire [7:0]  drain_valid_bits,
    output wire [7:0]  drain_pending_bits,
    output wire [15:0] drain_formats,
    output wire        drain_flip,
    output wire [63:0] slot_flips,
    input  wire        drain_line_done,
    input  wire [5:0]  drain_line_slot,
    input  wire [2:0]  drain_line_index,
    input  wire        drain_busy,
    input  wire [5:0]  drain_busy_slot,
    input  wire        drain_walk_done,

    input  wire        flush_start,
    input  wire        timeout_enable,
    input  wire [6:0]  watermark_high,
    input  wire [6:0]  watermark_low,
    input  wire [15:0] idle_timeout,
    input  wire        evict_activity,
    output reg  [6:0]  slots_in_use,
    output reg         drain_urgent,
    output reg         drain_all
);

    localparam FREE     = 2'd0;
    localparam OPEN     = 2'd1;
    localparam CLOSED   = 2'd2;
    localparam DRAINING = 2'd3;

    localparam SLOTS    = 64;

    integer k;

    // ========================================================================
    // Slot table
    // ========================================================================

    reg  [1:0]  state   [0:SLOTS-1];
    wire [23:0] region  [0:SLOTS-1];
    reg  [7:0]  valid   [0:SLOTS-1];
    reg  [7:0]  pending [0:SLOTS-1];
    wire [15:0] format  [0:SLOTS-1];

    wire [23:0] alloc_region  = alloc_addr[26:3];
    wire [2:0]  alloc_line    = alloc_addr[2:0];
    wire [23:0] lookup_region = lookup_addr[26:3];
    wire [2:0]  lookup_line   = lookup_addr[2:0];

    reg         apply;
    reg         apply_new;
    reg  [23:0] apply_region;
    reg  [2:0]  apply_line;
    reg  [26:0] apply_addr;
    reg  [SLOTS-1:0] apply_moved;
    wire [7:0]  apply_bit = 8'd1 << apply_line;

    wire [SLOTS-1:0] slot_free;
    wire [SLOTS-1:0] slot_open;
    wire [SLOTS-1:0] alloc_match;
    wire [SLOTS-1:0] open_match;
    wire [SLOTS-1:0] lookup_match;
    wire [SLOTS-1:0] slot_full_after;
    wire [SLOTS-1:0] slot_empty;

    genvar s;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : compare
            assign slot_free[s]       = state[s] == FREE;
            assign slot_open[s]       = state[s] == OPEN;
            assign alloc_match[s]     = !slot_free[s] && region[s] == alloc_region;
            assign open_match[s]      = slot_open[s] && region[s] == alloc_region;
            assign lookup_match[s]    = region[s] == lookup_region && valid[s][lookup_line];
            assign slot_full_after[s] = &(valid[s] | apply_bit);
            assign slot_empty[s]      = !(|valid[s]) && !(|pending[s]);
        end
    endgenerate

    // ========================================================================
    // Allocation
    // ========================================================================

    // The slot is chosen in the cycle of alloc_valid and the table is
    // updated one cycle later, from alloc_slot. The eviction input spaces
    // allocations by at least two cycles, so no choice ever sees a table
    // with an update still to come.
    reg  [5:0]  open_index;
    reg  [5:0]  free_index;

    always @* begin
        open_index = 6'd0;
        free_index = 6'd0;
        for (k = SLOTS - 1; k >= 0; k = k - 1) begin
            if (open_match[k])
                open_index = k[5:0];
            if (slot_free[k])
                free_index = k[5:0];
        end
    end

    wire        open_found  = |open_match;
    wire [5:0]  alloc_index = open_found ? open_index : free_index;

    // Pair flip
    // A new slot takes the flip bit opposite to the last new slot, so that
    // lines with the same low address bits in consecutive regions go to
    // alternate pairs. The whole-address parity put 20 of the first 22
    // lines of a stride-3 stream on one pair.
    reg  [SLOTS-1:0] slot_flip;
    reg         flip_next;
    reg         alloc_flip;
    wire        alloc_flip_now = open_found ? slot_flip[open_index] : flip_next;


    always @(posedge clk) begin
        if (reset) begin
            apply      <= 1'b0;
            apply_new  <= 1'b0;
            alloc_slot <= 6'd0;
        end else begin
            apply     <= alloc_valid;
            apply_new <= alloc_valid && !open_found;
            if (alloc_valid)
                alloc_slot <= alloc_index;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            alloc_flip <= 1'b0;
            flip_next  <= 1'b0;
            slot_flip  <= {SLOTS{1'b0}};
        end else begin
            if (alloc_valid)
                alloc_flip <= alloc_flip_now;
            if (apply_new) begin
                flip_next             <= !flip_next;
                slot_flip[alloc_slot] <= flip_next;
            end
        end
    end

    assign slot_flips = slot_flip;

    // The open slot of the region is the target, so every other slot that
    // holds the region loses its copy of the line.
    always @(posedge clk) begin
        if (alloc_valid) begin
            apply_region <= alloc_region;
            apply_line   <= alloc_line;
            apply_addr   <= alloc_addr;
            apply_moved  <= alloc_match & ~open_match;
        end
    end

    // A slot taken by the drain in the cycle of alloc_valid stays draining
    // when the update fills it.
    wire        apply_close = apply && slot_open[alloc_slot] && slot_full_after[alloc_slot];

    // ========================================================================
    // Writes in flight
    // ========================================================================

    // Every allocation is queued until its store write. A write completion
    // leaves the pending bit set while a younger write of the same line is
    // still queued, because the line was evicted again into the same slot.
    reg  [5:0]  flight_slot  [0:7];
    reg  [2:0]  flight_line  [0:7];
    reg  [2:0]  flight_head;
    reg  [2:0]  flight_tail;
    reg  [3:0]  flight_count;

    reg         younger_write;

    always @* begin
        younger_write = 1'b0;
        for (k = 1; k < 8; k = k + 1) begin
            if (k < flight_count
                && flight_slot[flight_head + k[2:0]] == wr_slot
                && flight_line[flight_head + k[2:0]] == wr_line)
                younger_write = 1'b1;
        end
    end

    wire        wr_clear = wr_done && !younger_write;

    always @(posedge clk) begin
        if (apply) begin
            flight_slot[flight_tail] <= alloc_slot;
            flight_line[flight_tail] <= apply_line;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            flight_head  <= 3'd0;
            flight_tail  <= 3'd0;
            flight_count <= 4'd0;
        end else begin
            if (apply)
                flight_tail <= flight_tail + 3'd1;
            if (wr_done)
                flight_head <= flight_head + 3'd1;
            flight_count <= flight_count + {3'd0, apply} - {3'd0, wr_done};
        end
    end

    // ========================================================================
    // Lookup
    // ========================================================================

    reg  [5:0]  match_index;
    reg         match_pending;
    reg  [1:0]  match_format;
    reg         match_flip;

    // One live copy per line, so the matches are one-hot.
    always @* begin
        match_index   = 6'd0;
        match_pending = 1'b0;
        match_format  = 2'd0;
        match_flip    = 1'b0;
        for (k = 0; k < SLOTS; k = k + 1) begin
            if (lookup_match[k]) begin
                match_index   = match_index | k[5:0];
                match_pending = match_pending | pending[k][lookup_line];
                match_format  = match_format | format[k][lookup_line*2 +: 2];
                match_flip    = match_flip | slot_flip[k];
            end
        end
    end

    // An allocation of the same line in this cycle or the one before, whose
    // table update is still to come, is taken first.
    wire        same_now  = alloc_valid && alloc_addr == lookup_addr;
    wire        same_last = apply && apply_addr == lookup_addr;

    assign lookup_hit     = lookup_valid && (same_now || same_last || |lookup_match);
    assign lookup_pending = same_now || same_last || match_pending;
    assign lookup_slot    = same_now ? alloc_index : (same_last ? alloc_slot : match_index);
    assign lookup_format  = match_format;
    assign lookup_flip    = same_now ? alloc_flip_now : (same_last ? alloc_flip : match_flip);

    // ========================================================================
    // Close order
    // ========================================================================

    reg  [5:0]  close_order [0:SLOTS-1];
    reg  [5:0]  close_head;
    reg  [5:0]  close_tail;
    reg  [6:0]  close_count;

    wire        close_ready = close_count != 7'd0;
    wire [5:0]  close_first = close_order[close_head];

    // ========================================================================
    // Drain selection and free
    // ========================================================================

    // The drain walks one slot at a time, but the next walk starts as soon
    // as the last one has read its lines. Taken slots are kept oldest first
    // until freed, and only the oldest may be freed. The drain sends lines
    // in walk order, so that slot has no line left in the drain once the
    // drain's oldest line is of another slot.
    localparam [3:0] TAKEN = 4'd8;

    reg         drain_active;
    reg  [5:0]  rotate;
    reg  [5:0]  taken_slot [0:TAKEN-1];
    reg  [2:0]  taken_head;
    reg  [2:0]  taken_tail;
    reg  [3:0]  taken_count;
    reg  [6:0]  spare_count;
    reg         above_low;

    reg  [5:0]  rotate_index;
    reg         rotate_found;
    reg  [5:0]  wrap_index;

    always @* begin
        rotate_index = 6'd0;
        rotate_found = 1'b0;
        wrap_index   = 6'd0;
        for (k = SLOTS - 1; k >= 0; k = k - 1) begin
            if (slot_open[k] && k >= rotate) begin
                rotate_index = k[5:0];
                rotate_found = 1'b1;
            end
            if (slot_open[k])
                wrap_index = k[5:0];
        end
    end

    // Above the high watermark the drain takes slots only while those it
    // has not taken stay above the low watermark.
    wire        walk_free    = !drain_active || drain_walk_done;
    wire        taken_room   = taken_count != TAKEN;
    wire        select_want  = walk_free && taken_room && ((drain_urgent && above_low) || drain_all);
    wire        select_close = select_want && close_ready;
    wire        select_open  = select_want && !close_ready && |slot_open;
    wire        select       = select_close || select_open;
    wire [5:0]  open_pick    = rotate_found ? rotate_index : wrap_index;
    wire [5:0]  select_index = select_close ? close_first : open_pick;

    // A slot filled by this cycle's allocation and picked by the drain in the
    // same cycle goes straight to the drain and is not queued as closed.
    wire        close_push   = apply_close && !(select_open && open_pick == alloc_slot);

    reg  [SLOTS-1:0] drain_select;
    reg         release_ready;
    wire [5:0]  oldest_slot  = taken_slot[taken_head];
    wire [5:0]  second_slot  = taken_slot[taken_head + 3'd1];

    // The slot is freed one cycle after it is found empty. A draining slot
    // with no valid line takes no allocation, lookup hit or drain read, so
    // it stays empty through that cycle. In the cycle of a free the next
    // oldest slot is tested, so that slots of one line each are freed one
    // a cycle and the drain keeps ahead of scattered evictions.
    wire        slot_release = release_ready;

    wire [5:0]  candidate_slot = slot_release ? second_slot : oldest_slot;
    wire [3:0]  candidate_rank = slot_release ? 4'd2 : 4'd1;
    wire        candidate_read = taken_count > candidate_rank
                                 || (taken_count == candidate_rank && !drain_active);
    wire        candidate_busy = drain_busy && drain_busy_slot == candidate_slot;
    wire        hold_match     = fetch_hold_valid && fetch_hold_slot == candidate_slot;
    wire        empty_now      = candidate_read && slot_empty[candidate_slot]
                                 && !candidate_busy && !hold_match;

    // ========================================================================
    // Slot state update
    // ========================================================================

    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : update
            wire       target    = apply && alloc_slot == s;
            wire       moved     = apply && apply_moved[s];
            wire       done      = drain_line_done && drain_line_slot == s;
            wire       written   = wr_done && wr_slot == s;
            wire       cleared   = wr_clear && wr_slot == s;
            wire [7:0] done_bit  = 8'd1 << drain_line_index;
            wire [7:0] write_bit = 8'd1 << wr_line;
            wire       region_clk;
            reg  [23:0] region_bits;
            reg  [15:0] format_bits;

            always @(posedge clk) begin
                if (reset) begin
                    state[s]   <= FREE;
                    valid[s]   <= 8'd0;
                    pending[s] <= 8'd0;
                end else begin
                    if (slot_release && oldest_slot == s)
                        state[s] <= FREE;
                    else if (select && select_index == s)
                        state[s] <= DRAINING;
                    else if (target && apply_close)
                        state[s] <= CLOSED;
                    else if (target && slot_free[s])
                        state[s] <= OPEN;

                    valid[s] <= (valid[s] & ~(moved ? apply_bit : 8'd0)
                                          & ~(done ? done_bit : 8'd0))
                                | (target ? apply_bit : 8'd0);

                    pending[s] <= (pending[s] & ~(cleared ? write_bit : 8'd0))
                                  | (target ? apply_bit : 8'd0);
                end
            end

            lce_clock_gate u_region_gate (
                .clk         (clk),
                .enable      (target && slot_free[s]),
                .reset       (reset),
                .test_enable (scan_en),
                .gclk        (region_clk)
            );

            always @(posedge region_clk) begin
                region_bits <= apply_region;
            end

            assign region[s] = region_bits;

            // Each slot keeps its formats in a register of its own; a
            // part-select write into a shared array was read as a memory
            // by one front end and lost the writes.
            always @(posedge clk) begin
                if (written)
                    format_bits <= (format_bits & ~(16'd3 << {wr_line, 1'b0}))
                                   | ({14'd0, wr_format} << {wr_line, 1'b0});
            end

            assign format[s] = format_bits;
        end
    endgenerate

    // ========================================================================
    // Close order queue
    // ========================================================================

    always @(posedge clk) begin
        if (close_push)
            close_order[close_tail] <= alloc_slot;
    end

    always @(posedge clk) begin
        if (reset) begin
            close_head  <= 6'd0;
            close_tail  <= 6'd0;
            close_count <= 7'd0;
        end else begin
            if (close_push)
                close_tail <= close_tail + 6'd1;
            if (select_close)
                close_head <= close_head + 6'd1;
            close_count <= close_count + {6'd0, close_push} - {6'd0, select_close};
        end
    end

    // ========================================================================
    // Drain slot
    // ========================================================================

    always @(posedge clk) begin
        if (reset) begin
            drain_active <= 1'b0;
            drain_start  <= 1'b0;
            drain_slot   <= 6'd0;
            drain_select <= {SLOTS{1'b0}};
            rotate       <= 6'd0;
            release_ready <= 1'b0;
        end else begin
            release_ready <= empty_now;
            drain_start <= select;
            if (select) begin
                drain_active <= 1'b1;
                drain_slot   <= select_index;
                drain_select <= {{(SLOTS-1){1'b0}}, 1'b1} << select_index;
            end else if (drain_walk_done) begin
                drain_active <= 1'b0;
            end
            if (select_open)
                rotate <= open_pick + 6'd1;
        end
    end

    // Taken slots, oldest first
    always @(posedge clk) begin
        if (select)
            taken_slot[taken_tail] <= select_index;
    end

    always @(posedge clk) begin
        if (reset) begin
            taken_head  <= 3'd0;
            taken_tail  <= 3'd0;
            taken_count <= 4'd0;
        end else begin
            if (select)
                taken_tail <= taken_tail + 3'd1;
            if (slot_release)
                taken_head <= taken_head + 3'd1;
            taken_count <= taken_count + {3'd0, select} - {3'd0, slot_release};
        end
    end

    // Live bits of the slot under drain, selected by a one-hot register
    reg  [23:0] live_region;
    reg  [7:0]  live_valid;
    reg  [7:0]  live_pending;
    reg  [15:0] live_format;

    always @* begin
        live_region  = 24'd0;
        live_valid   = 8'd0;
        live_pending = 8'd0;
        live_format  = 16'd0;
        for (k = 0; k < SLOTS; k = k + 1) begin
            live_region  = live_region  | (region[k]  & {24{drain_select[k]}});
            live_valid   = live_valid   | (valid[k]   & {8{drain_select[k]}});
            live_pending = live_pending | (pending[k] & {8{drain_select[k]}});
            live_format  = live_format  | (format[k]  & {16{drain_select[k]}});
        end
    end

    // An allocation chosen in the cycle that the drain takes its slot is
    // applied in the drain_start cycle. The drain may read in that cycle,
    // so it sees the line already valid and pending.
    wire [7:0]  race_bit = (apply && alloc_slot == drain_slot) ? apply_bit : 8'd0;

    assign drain_region       = live_region;
    assign drain_valid_bits   = live_valid | race_bit;
    assign drain_pending_bits = live_pending | race_bit;
    assign drain_formats      = live_format;
    assign drain_flip         = |(slot_flip & drain_select);

    // ========================================================================
    // Slot count, watermarks and allocation credit
    // ========================================================================

    wire [6:0]  in_use_next = slots_in_use + {6'd0, apply_new} - {6'd0, slot_release};
    wire [6:0]  spare_next  = spare_count + {6'd0, apply_new} - {6'd0, select};

    // Slots in use that the drain has not taken
    always @(posedge clk) begin
        if (reset) begin
            spare_count <= 7'd0;
            above_low   <= 1'b0;
        end else begin
            spare_count <= spare_next;
            above_low   <= spare_next > watermark_low;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            slots_in_use <= 7'd0;
            alloc_ok     <= 1'b0;
            drain_urgent <= 1'b0;
        end else begin
            slots_in_use <= in_use_next;
            alloc_ok     <= in_use_next + {6'd0, alloc_valid} <= 7'd62;
            if (slots_in_use >= watermark_high)
                drain_urgent <= 1'b1;
            else if (slots_in_use <= watermark_low)
                drain_urgent <= 1'b0;
        end
    end

    // ========================================================================
    // Idle timeout and flush
    // ========================================================================

    reg  [15:0] idle_count;

    wire        timeout = timeout_enable && idle_count == idle_timeout
                          && slots_in_use != 7'd0 && !evict_activity;

    always @(posedge clk) begin
        if (reset) begin
            idle_count <= 16'd0;
            drain_all  <= 1'b0;
        end else begin
            if (evict_activity)
                idle_count <= 16'd0;
            else if (idle_count != idle_timeout)
                idle_count <= idle_count + 16'd1;
            if (flush_start || timeout)
                drain_all <= 1'b1;
            else if (slots_in_use == 7'd0)
                drain_all <= 1'b0;
        end
    end

endmodule
