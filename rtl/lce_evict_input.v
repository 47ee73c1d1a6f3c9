// ============================================================================
// lce_evict_input.v : eviction port, line assembly and slot allocation
// ============================================================================

module lce_evict_input #(
    parameter WB_DEPTH = 7
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         cache_evict_valid,
    output wire         cache_evict_ready,
    input  wire [26:0]  cache_evict_addr,
    input  wire         cache_evict_last,
    input  wire [255:0] cache_evict_data,

    output wire         alloc_valid,
    output wire [26:0]  alloc_addr,
    input  wire [5:0]   alloc_slot,
    input  wire         alloc_ok,

    output wire         line_valid,
    output wire [511:0] line_data,
    output wire [26:0]  line_addr,
    output wire [5:0]   line_slot,

    input  wire         wb_release,

    output wire         idle,
    output wire         event_evict,
    output wire         error_evict_framing
);

    localparam CREDIT_BITS = (WB_DEPTH < 4)  ? 2 :
                             (WB_DEPTH < 8)  ? 3 :
                             (WB_DEPTH < 16) ? 4 : 5;

    localparam [CREDIT_BITS-1:0] CREDIT_RESET = WB_DEPTH;

    // ========================================================================
    // Port handshake
    // ========================================================================

    reg                    evict_ready;
    reg                    line_open;
    reg  [CREDIT_BITS-1:0] credit_count;

    wire evict_transfer = cache_evict_valid & evict_ready;
    wire beat0_transfer = evict_transfer & ~line_open;
    wire beat1_transfer = evict_transfer & line_open;
    wire line_open_next = line_open ^ evict_transfer;

    // A credit spent in this cycle always opens a line, so the credit test
    // for the next beat 0 needs only the count and a returning credit.
    wire credit_free    = (credit_count != {CREDIT_BITS{1'b0}}) | wb_release;

    // Ready for beat 0 is decided a cycle ahead, from an alloc_ok that may
    // not yet count the previous line's slot. The directory keeps a margin
    // of two free slots in alloc_ok for that reason.
    always @(posedge clk) begin
        if (reset) begin
            evict_ready  <= 1'b0;
            line_open    <= 1'b0;
            credit_count <= CREDIT_RESET;
        end
        else begin
            evict_ready <= line_open_next | (credit_free & alloc_ok);
            line_open   <= line_open_next;

            if (beat0_transfer & ~wb_release)
                credit_count <= credit_count - 1'b1;
            else if (wb_release & ~beat0_transfer)
                credit_count <= credit_count + 1'b1;
        end
    end

    // Masking with reset keeps the port closed in the first cycle of reset,
    // before the register has been cleared.
    assign cache_evict_ready = evict_ready & ~reset;

    // ========================================================================
    // Port registers
    // ========================================================================

    reg          beat_valid;
    reg          beat_last;
    reg  [26:0]  beat0_addr;
    reg  [255:0] beat0_data;
    reg  [255:0] beat1_data;

    wire         beat0_clk;
    wire         beat1_clk;

    always @(posedge clk) begin
        if (reset)
            beat_valid <= 1'b0;
        else
            beat_valid <= evict_transfer;
    end

    always @(posedge clk) begin
        beat_last <= cache_evict_last;
    end

    lce_clock_gate u_gate_beat0 (
        .clk         (clk),
        .enable      (beat0_transfer),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (beat0_clk)
    );

    lce_clock_gate u_gate_beat1 (
        .clk         (clk),
        .enable      (beat1_transfer),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (beat1_clk)
    );

    // The address of beat 1 is not used, so beat0_addr holds for the line.
    always @(posedge beat0_clk) begin
        beat0_addr <= cache_evict_addr;
        beat0_data <= cache_evict_data;
    end

    always @(posedge beat1_clk) begin
        beat1_data <= cache_evict_data;
    end

    // ========================================================================
    // Slot allocation
    // ========================================================================

    reg          slot_fresh;
    reg  [5:0]   slot_held;

    // alloc_slot is used straight from the directory in the cycle after the
    // allocation and from a local copy later, so the directory may reload
    // it freely while beat 1 is late.
    always @(posedge clk) begin
        if (reset)
            slot_fresh <= 1'b0;
        else
            slot_fresh <= alloc_valid;
    end

    always @(posedge clk) begin
        if (slot_fresh)
            slot_held <= alloc_slot;
    end

    // In the cycle after a transfer, line_open is high if it was beat 0.
    assign alloc_valid = beat_valid & line_open;
    assign alloc_addr  = beat0_addr;

    // ========================================================================
    // Line output
    // ========================================================================

    assign line_valid          = beat_valid & ~line_open;
    assign line_data           = {beat1_data, beat0_data};
    assign line_addr           = beat0_addr;
    assign line_slot           = slot_fresh ? alloc_slot : slot_held;

    // ========================================================================
    // Status and events
    // ========================================================================

    // last must be low on beat 0 and high on beat 1
    assign error_evict_framing = beat_valid & ~(beat_last ^ line_open);
    assign event_evict         = line_valid;
    assign idle                = ~line_open & ~beat_valid;

endmodule
