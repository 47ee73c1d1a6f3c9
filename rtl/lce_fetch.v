// ============================================================================
// lce_fetch.v : fetch lookup, memory reads and return tracking
// ============================================================================

module lce_fetch (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire        cache_fetch_valid,
    output wire        cache_fetch_ready,
    input  wire [26:0] cache_fetch_addr,
    input  wire [5:0]  cache_fetch_id,

    output wire        lookup_valid,
    output wire [26:0] lookup_addr,
    input  wire        lookup_hit,
    input  wire        lookup_pending,
    input  wire [5:0]  lookup_slot,
    input  wire [1:0]  lookup_format,
    input  wire        lookup_flip,

    output wire        fetch_hold_valid,
    output wire [5:0]  fetch_hold_slot,
    output wire        fetch_hold_write,
    output wire        fetch_hold_pair,
    output wire [7:0]  fetch_hold_row,

    input  wire        alloc_valid,
    input  wire        wr_done,
    input  wire [5:0]  wr_slot,
    input  wire [2:0]  wr_line,
    input  wire [1:0]  wr_format,

    output wire        rd_valid,
    output wire        rd_pair,
    output wire [7:0]  rd_row,
    output wire [5:0]  rd_id,
    output wire [1:0]  rd_format,
    input  wire        rd_ready,

    input  wire        fill_credit_ok,
    output wire        fill_credit_take_store,
    output wire        fill_credit_store_wants,

    output wire        mc_read_valid,
    input  wire        mc_read_ready,
    output wire [26:0] mc_read_addr,
    output wire [5:0]  mc_read_id,

    output wire        tracker_valid,
    output wire [5:0]  tracker_id,
    input  wire        tracker_pop,

    output reg         event_fetch,
    output reg         event_hit,
    output wire        event_miss
);

    // ========================================================================
    // Lookup stage
    // ========================================================================

    reg          fetch_ready;
    reg          fetch_valid;
    reg          fetch_missed;
    reg  [26:0]  fetch_addr;
    reg  [5:0]   fetch_id;

    reg          read_request;
    reg          memory_request;
    wire         tracker_full;
    wire         read_grant;

    wire         fetch_clk;

    // The first lookup decides the fetch, since a later lookup can see an
    // eviction accepted after the fetch. A hit, pending or not, moves to the
    // read register at once, and a miss is kept as a miss while it waits for
    // an empty mc_read register. Neither looks at this cycle's grant or
    // mc_read_ready, which keeps the port and store timing off the lookup
    // path and still gives one fetch every two cycles.
    wire fetch_transfer = cache_fetch_valid & fetch_ready;
    wire fetch_miss     = fetch_missed | ~lookup_hit;
    wire hit_advance    = fetch_valid & ~fetch_missed & lookup_hit;
    wire miss_advance   = fetch_valid & fetch_miss & ~memory_request & ~tracker_full;
    wire miss_wait      = fetch_valid & fetch_miss & ~miss_advance;
    wire fetch_advance  = hit_advance | miss_advance;
    wire fetch_stay     = fetch_valid & ~fetch_advance;

    // A fetch is taken only if the read register is sure to be free at its
    // lookup. A hit found with a fill credit is granted in the next cycle,
    // because the return input leaves the last credit while a fetch is
    // looked up, so only a pending hit or a hit without one closes the port.
    // The fetch register then keeps its line until the grant.
    wire read_wait      = (hit_advance & (lookup_pending | ~fill_credit_ok))
                          | (read_request & ~read_grant);

    always @(posedge clk) begin
        if (reset) begin
            fetch_ready  <= 1'b0;
            fetch_valid  <= 1'b0;
            fetch_missed <= 1'b0;
        end
        else begin
            fetch_ready  <= ~fetch_transfer & ~fetch_stay & ~read_wait;
            fetch_valid  <= fetch_transfer | fetch_stay;
            fetch_missed <= miss_wait;
        end
    end

    lce_clock_gate u_gate_fetch (
        .clk         (clk),
        .enable      (fetch_transfer),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (fetch_clk)
    );

    always @(posedge fetch_clk) begin
        fetch_addr <= cache_fetch_addr;
        fetch_id   <= cache_fetch_id;
    end

    // Masking with reset keeps the port closed in the first cycle of reset,
    // before the register has been cleared.
    assign cache_fetch_ready = fetch_ready & ~reset;
    assign lookup_valid      = fetch_valid;
    assign lookup_addr       = fetch_addr;

    // ========================================================================
    // Store read request
    // ========================================================================

    reg          read_pair;
    reg  [7:0]   read_row;
    reg  [5:0]   read_id;
    reg  [1:0]   read_format;
    reg  [3:0]   read_ahead;
    reg  [3:0]   unwritten;

    wire         read_clk;

    assign read_grant = rd_valid & rd_ready;

    // A pending hit waits for the store write of the newest eviction of its
    // line, which may be followed by the write of a later one. Writes leave
    // in allocation order, so it waits instead for every allocation up to
    // its lookup to be written: read_ahead counts the write completions
    // still to come. Up to WB_DEPTH allocations are unwritten at a time.
    wire [3:0]   unwritten_now  = unwritten + {3'd0, alloc_valid} - {3'd0, wr_done};
    wire         read_armed     = read_ahead == 4'd0;
    wire         read_last      = (read_ahead == 4'd1) & wr_done;
    wire         read_written   = wr_done & (wr_slot == read_row[7:2]) & (wr_line == fetch_addr[2:0]);
    wire         lookup_written = wr_done & (wr_slot == lookup_slot) & (wr_line == fetch_addr[2:0]);

    always @(posedge clk) begin
        if (reset)
            unwritten <= 4'd0;
        else
            unwritten <= unwritten_now;
    end

    always @(posedge clk) begin
        if (reset)
            read_request <= 1'b0;
        else if (hit_advance)
            read_request <= 1'b1;
        else if (read_grant)
            read_request <= 1'b0;
    end

    always @(posedge clk) begin
        if (reset)
            read_ahead <= 4'd0;
        else if (hit_advance)
            read_ahead <= lookup_pending ? unwritten_now : 4'd0;
        else if (~read_armed & wr_done)
            read_ahead <= read_ahead - 4'd1;
    end

    lce_clock_gate u_gate_read (
        .clk         (clk),
        .enable      (hit_advance),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (read_clk)
    );

    always @(posedge read_clk) begin
        read_pair <= ^fetch_addr[2:0] ^ lookup_flip;
        read_row  <= {lookup_slot, fetch_addr[2:1]};
        read_id   <= fetch_id;
    end

    // The format of a pending line is taken from its last write, since the
    // directory records it only after the completion.
    always @(posedge clk) begin
        if (hit_advance)
            read_format <= lookup_written ? wr_format : lookup_format;
        else if (read_request & read_written)
            read_format <= wr_format;
    end

    // The request is shown to the arbiter only while a fill credit is free.
    assign rd_valid                = read_request & read_armed & fill_credit_ok;
    assign rd_pair                 = read_pair;
    assign rd_row                  = read_row;
    assign rd_id                   = read_id;
    assign rd_format               = read_format;

    assign fill_credit_take_store  = read_grant;
    // The return input leaves the last credit while a fetch is being looked
    // up, so that a hit found in this cycle still has it at its grant.
    assign fill_credit_store_wants = rd_valid | (fetch_valid & ~fetch_missed);

    // Between the lookup and the grant the slot must not be freed, and once
    // the writes ahead are done the row must not be written, however long
    // the hit waits for a credit.
    assign fetch_hold_valid        = read_request;
    assign fetch_hold_slot         = read_row[7:2];
    assign fetch_hold_write        = read_request & (read_armed | read_last);
    assign fetch_hold_pair         = read_pair;
    assign fetch_hold_row          = read_row;

    // ========================================================================
    // Memory controller read port
    // ========================================================================

    reg          memory_loaded;
    reg  [26:0]  memory_addr;
    reg  [5:0]   memory_id;

    wire         memory_clk;

    always @(posedge clk) begin
        if (reset)
            memory_request <= 1'b0;
        else if (miss_advance)
            memory_request <= 1'b1;
        else if (mc_read_ready)
            memory_request <= 1'b0;
    end

    always @(posedge clk) begin
        if (reset)
            memory_loaded <= 1'b0;
        else
            memory_loaded <= miss_advance;
    end

    lce_clock_gate u_gate_memory (
        .clk         (clk),
        .enable      (miss_advance),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (memory_clk)
    );

    always @(posedge memory_clk) begin
        memory_addr <= fetch_addr;
        memory_id   <= fetch_id;
    end

    // Masking with reset keeps the port closed in the first cycle of reset,
    // before the register has been cleared.
    assign mc_read_valid = memory_request & ~reset;
    assign mc_read_addr  = memory_addr;
    assign mc_read_id    = memory_id;

    // ========================================================================
    // Return tracker
    // ========================================================================

    reg  [5:0]   tracker_entry [0:63];
    reg  [6:0]   tracker_write;
    reg  [6:0]   tracker_read;

    // The id is pushed from the mc_read register one edge after the miss,
    // which keeps the entry enables off the lookup path. Its return cannot
    // start before mc_read accepts it, no earlier than that same edge.
    wire         tracker_push = memory_loaded;
    wire         tracker_take = tracker_pop & tracker_valid;

    always @(posedge clk) begin
        if (reset) begin
            tracker_write <= 7'd0;
            tracker_read  <= 7'd0;
        end
        else begin
            if (tracker_push)
                tracker_write <= tracker_write + 7'd1;

            if (tracker_take)
                tracker_read <= tracker_read + 7'd1;
        end
    end

    always @(posedge clk) begin
        if (tracker_push)
            tracker_entry[tracker_write[5:0]] <= memory_id;
    end

    // The pointers carry a lap bit, so equal indices mean empty or full. A
    // miss waits for an empty mc_read register, so the previous push has
    // always landed when tracker_full is tested.
    assign tracker_full  = (tracker_write[6] != tracker_read[6]) &
                           (tracker_write[5:0] == tracker_read[5:0]);
    assign tracker_valid = tracker_write != tracker_read;
    assign tracker_id    = tracker_entry[tracker_read[5:0]];

    // ========================================================================
    // Events
    // ========================================================================

    always @(posedge clk) begin
        if (reset) begin
            event_fetch <= 1'b0;
            event_hit   <= 1'b0;
        end
        else begin
            event_fetch <= fetch_transfer;
            event_hit   <= hit_advance;
        end
    end

    assign event_miss = memory_loaded;

endmodule
