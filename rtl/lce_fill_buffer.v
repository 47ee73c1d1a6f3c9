// ============================================================================
// lce_fill_buffer.v : fill line buffer and cache_fill port
// ============================================================================

module lce_fill_buffer #(
    parameter FILL_DEPTH = 6
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [5:0]   in_id,
    input  wire [511:0] in_data,

    output wire         cache_fill_valid,
    input  wire         cache_fill_ready,
    output reg  [5:0]   cache_fill_id,
    output reg          cache_fill_last,
    output reg  [255:0] cache_fill_data,

    output wire         fill_done
);

    // The output register and its upper half hold one line, so the queue
    // holds the other FILL_DEPTH - 1.
    localparam ENTRIES = FILL_DEPTH - 1;

    localparam [ENTRIES-1:0] FIRST_SLOT = 1;

    // ------------------------------------------------------------------------
    // Queue pointers
    // ------------------------------------------------------------------------

    reg [ENTRIES-1:0] write_select;
    reg [ENTRIES-1:0] read_select;
    reg [ENTRIES-1:0] entry_full;
    reg               fill_valid;

    wire beat_first_done  = fill_valid & cache_fill_ready & ~cache_fill_last;
    wire beat_second_done = fill_valid & cache_fill_ready & cache_fill_last;
    wire head_free        = ~fill_valid | beat_second_done;
    wire queue_ready      = |(entry_full & read_select);
    wire head_load        = head_free & queue_ready;

    assign fill_done = beat_second_done;

    always @(posedge clk) begin
        if (reset) begin
            write_select <= FIRST_SLOT;
            read_select  <= FIRST_SLOT;
            entry_full   <= {ENTRIES{1'b0}};
        end else begin
            if (in_valid) begin
                write_select <= (write_select << 1) | (write_select >> (ENTRIES - 1));
            end
            if (head_load) begin
                read_select <= (read_select << 1) | (read_select >> (ENTRIES - 1));
            end
            entry_full <= (entry_full & ~({ENTRIES{head_load}} & read_select))
                        | ({ENTRIES{in_valid}} & write_select);
        end
    end

    // ------------------------------------------------------------------------
    // Queue entries
    // ------------------------------------------------------------------------

    wire [511:0] read_data [0:ENTRIES];
    wire [5:0]   read_id   [0:ENTRIES];

    assign read_data[0] = 512'd0;
    assign read_id[0]   = 6'd0;

    genvar slot;
    generate
        for (slot = 0; slot < ENTRIES; slot = slot + 1) begin : g_entry
            wire        gclk_entry;
            reg [511:0] data;
            reg [5:0]   id;

            lce_clock_gate u_gate_entry (
                .clk         (clk),
                .enable      (in_valid & write_select[slot]),
                .reset       (reset),
                .test_enable (scan_en),
                .gclk        (gclk_entry)
            );

            always @(posedge gclk_entry) begin
                data <= in_data;
                id   <= in_id;
            end

            assign read_data[slot+1] = read_data[slot] | ({512{read_select[slot]}} & data);
            assign read_id[slot+1]   = read_id[slot]   | ({6{read_select[slot]}} & id);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    wire         gclk_lower;
    wire         gclk_upper;
    reg  [255:0] upper_data;

    lce_clock_gate u_gate_lower (
        .clk         (clk),
        .enable      (head_load | beat_first_done),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (gclk_lower)
    );

    lce_clock_gate u_gate_upper (
        .clk         (clk),
        .enable      (head_load),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (gclk_upper)
    );

    always @(posedge clk) begin
        if (reset) begin
            fill_valid      <= 1'b0;
            cache_fill_last <= 1'b0;
        end else begin
            fill_valid <= head_load | (fill_valid & ~beat_second_done);
            if (head_load) begin
                cache_fill_last <= 1'b0;
            end else if (beat_first_done) begin
                cache_fill_last <= 1'b1;
            end
        end
    end

    // Masking with reset keeps the port closed in the first cycle of reset,
    // before the register has been cleared.
    assign cache_fill_valid = fill_valid & ~reset;

    always @(posedge gclk_lower) begin
        cache_fill_data <= head_load ? read_data[ENTRIES][255:0] : upper_data;
    end

    always @(posedge gclk_upper) begin
        upper_data    <= read_data[ENTRIES][511:256];
        cache_fill_id <= read_id[ENTRIES];
    end

endmodule
