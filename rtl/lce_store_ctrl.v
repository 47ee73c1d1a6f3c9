// ============================================================================
// lce_store_ctrl.v : write buffer and bank pair arbiters of the store
// ============================================================================

module lce_store_ctrl #(
    parameter WB_DEPTH = 7
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         packed_valid,
    input  wire [511:0] packed_data,
    input  wire [1:0]   packed_format,
    input  wire [26:0]  packed_addr,
    input  wire [5:0]   packed_slot,
    input  wire [63:0]  slot_flips,

    output reg          wb_release,
    output reg          wr_done,
    output reg  [5:0]   wr_slot,
    output reg  [2:0]   wr_line,
    output reg  [1:0]   wr_format,
    input  wire         drain_urgent,

    input  wire         rd_valid,
    input  wire         rd_pair,
    input  wire [7:0]   rd_row,
    input  wire [5:0]   rd_id,
    input  wire [1:0]   rd_format,
    output wire         rd_ready,

    input  wire         fetch_hold_write,
    input  wire         fetch_hold_pair,
    input  wire [7:0]   fetch_hold_row,

    output reg          store_line_valid,
    output reg  [511:0] store_line_data,
    output reg  [5:0]   store_line_id,
    output reg  [1:0]   store_line_format,

    input  wire         dr_valid,
    input  wire         dr_pair,
    input  wire [7:0]   dr_row,
    output wire         dr_ready,
    output reg          dr_data_valid,
    output reg  [511:0] dr_data,

    output reg  [1:0]   pair_ce,
    output reg  [1:0]   pair_we,
    output reg  [7:0]   pair_row_0,
    output reg  [7:0]   pair_row_1,
    output wire [511:0] pair_wdata_0,
    output wire [511:0] pair_wdata_1,
    input  wire [511:0] pair_rdata_0,
    input  wire [511:0] pair_rdata_1,

    output wire         idle
);

    localparam POINTER_BITS = 3;

    // ========================================================================
    // Write buffer
    // ========================================================================

    wire [511:0]            entry_data   [0:WB_DEPTH-1];
    reg  [1:0]              entry_format [0:WB_DEPTH-1];
    reg  [5:0]              entry_slot   [0:WB_DEPTH-1];
    reg  [2:0]              entry_line   [0:WB_DEPTH-1];
    reg                     entry_pair   [0:WB_DEPTH-1];

    reg  [POINTER_BITS-1:0] wb_head;
    reg  [POINTER_BITS-1:0] wb_tail;
    reg  [POINTER_BITS:0]   wb_count;

    wire                    head_valid = wb_count != 0;
    wire                    head_pair  = entry_pair[wb_head];
    wire [7:0]              head_row   = {entry_slot[wb_head], entry_line[wb_head][2:1]};
    wire                    pop;

    wire [POINTER_BITS-1:0] head_next  = wb_head == WB_DEPTH - 1 ? {POINTER_BITS{1'b0}} : wb_head + 1'b1;
    wire [POINTER_BITS-1:0] tail_next  = wb_tail == WB_DEPTH - 1 ? {POINTER_BITS{1'b0}} : wb_tail + 1'b1;

    always @(posedge clk) begin
        if (reset) begin
            wb_head  <= {POINTER_BITS{1'b0}};
            wb_tail  <= {POINTER_BITS{1'b0}};
            wb_count <= {(POINTER_BITS+1){1'b0}};
        end else begin
            if (packed_valid)
                wb_tail <= tail_next;
            if (pop)
                wb_head <= head_next;
            wb_count <= wb_count + {{POINTER_BITS{1'b0}}, packed_valid} - {{POINTER_BITS{1'b0}}, pop};
        end
    end

    wire         packed_flip = slot_flips[packed_slot];

    genvar e;
    generate
        for (e = 0; e < WB_DEPTH; e = e + 1) begin : entry
            wire         load = packed_valid && wb_tail == e;
            wire         entry_clk;
            reg  [511:0] data;

            lce_clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .reset       (reset),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= packed_data;
            end

            assign entry_data[e] = data;

            always @(posedge clk) begin
                if (load) begin
                    entry_format[e] <= packed_format;
                    entry_slot[e]   <= packed_slot;
                    entry_line[e]   <= packed_addr[2:0];
                    entry_pair[e]   <= ^packed_addr[2:0] ^ packed_flip;
                end
            end
        end
    endgenerate

    assign idle = !head_valid;

    // ========================================================================
    // Pair arbiters
    // ========================================================================

    // Fetch read, then write, then drain. While drain_urgent is high the
    // drain takes a pair that the write also wants.
    // A fetch hit holds its pair and row until its grant, so the head waits
    // while it would write that row. A pair and row name one line of one
    // slot.
    wire       head_held = fetch_hold_write && fetch_hold_pair == head_pair
                           && fetch_hold_row == head_row;

    wire [1:0] fetch_want;
    wire [1:0] write_want;
    wire [1:0] drain_want;
    wire [1:0] fetch_grant;
    wire [1:0] write_grant;
    wire [1:0] drain_grant;

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : arbiter
            assign fetch_want[p]  = rd_valid && rd_pair == p;
            assign write_want[p]  = head_valid && head_pair == p && !head_held;
            assign drain_want[p]  = dr_valid && dr_pair == p;
            assign fetch_grant[p] = fetch_want[p];
            assign write_grant[p] = write_want[p] && !fetch_want[p]
                                    && !(drain_urgent && drain_want[p]);
            assign drain_grant[p] = drain_want[p] && !fetch_want[p]
                                    && !(write_want[p] && !drain_urgent);
        end
    endgenerate

    assign rd_ready = 1'b1;
    assign dr_ready = |drain_grant;
    assign pop      = |write_grant;

    // ========================================================================
    // Macro address registers
    // ========================================================================

    always @(posedge clk) begin
        if (reset) begin
            pair_ce <= 2'b00;
            pair_we <= 2'b00;
        end else begin
            pair_ce <= fetch_grant | write_grant | drain_grant;
            pair_we <= write_grant;
        end
    end

    always @(posedge clk) begin
        if (fetch_grant[0])
            pair_row_0 <= rd_row;
        else if (write_grant[0])
            pair_row_0 <= head_row;
        else if (drain_grant[0])
            pair_row_0 <= dr_row;

        if (fetch_grant[1])
            pair_row_1 <= rd_row;
        else if (write_grant[1])
            pair_row_1 <= head_row;
        else if (drain_grant[1])
            pair_row_1 <= dr_row;
    end

    // One write per cycle at most, so both pairs share the write data
    // register and only the pair with its write enable takes it.
    reg  [511:0] write_data;
    wire         write_clk;

    lce_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (pop),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (write_clk)
    );

    always @(posedge write_clk) begin
        write_data <= entry_data[wb_head];
    end

    assign pair_wdata_0 = write_data;
    assign pair_wdata_1 = write_data;

    // ========================================================================
    // Write completion
    // ========================================================================

    always @(posedge clk) begin
        if (reset) begin
            wr_done    <= 1'b0;
            wb_release <= 1'b0;
        end else begin
            wr_done    <= pop;
            wb_release <= pop;
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            wr_slot   <= entry_slot[wb_head];
            wr_line   <= entry_line[wb_head];
            wr_format <= entry_format[wb_head];
        end
    end

    // ========================================================================
    // Read pipelines
    // ========================================================================

    // Stage 1 holds the grant while the macro samples, stage 2 the cycle in
    // which the macro drives its data.
    reg        fetch_stage1;
    reg        fetch_stage2;
    reg        fetch_pair1;
    reg        fetch_pair2;
    reg [5:0]  fetch_id1;
    reg [5:0]  fetch_id2;
    reg [1:0]  fetch_format1;
    reg [1:0]  fetch_format2;

    reg        drain_stage1;
    reg        drain_stage2;
    reg        drain_pair1;
    reg        drain_pair2;

    always @(posedge clk) begin
        if (reset) begin
            fetch_stage1     <= 1'b0;
            fetch_stage2     <= 1'b0;
            store_line_valid <= 1'b0;
            drain_stage1     <= 1'b0;
            drain_stage2     <= 1'b0;
            dr_data_valid    <= 1'b0;
        end else begin
            fetch_stage1     <= rd_valid;
            fetch_stage2     <= fetch_stage1;
            store_line_valid <= fetch_stage2;
            drain_stage1     <= dr_ready;
            drain_stage2     <= drain_stage1;
            dr_data_valid    <= drain_stage2;
        end
    end

    always @(posedge clk) begin
        if (rd_valid) begin
            fetch_pair1   <= rd_pair;
            fetch_id1     <= rd_id;
            fetch_format1 <= rd_format;
        end
        if (fetch_stage1) begin
            fetch_pair2   <= fetch_pair1;
            fetch_id2     <= fetch_id1;
            fetch_format2 <= fetch_format1;
        end
        if (fetch_stage2) begin
            store_line_id     <= fetch_id2;
            store_line_format <= fetch_format2;
        end
        if (dr_ready)
            drain_pair1 <= dr_pair;
        if (drain_stage1)
            drain_pair2 <= drain_pair1;
    end

    // ========================================================================
    // Read registers
    // ========================================================================

    wire fetch_clk;
    wire drain_clk;

    lce_clock_gate u_fetch_gate (
        .clk         (clk),
        .enable      (fetch_stage2),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (fetch_clk)
    );

    lce_clock_gate u_drain_gate (
        .clk         (clk),
        .enable      (drain_stage2),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (drain_clk)
    );

    always @(posedge fetch_clk) begin
        store_line_data <= fetch_pair2 ? pair_rdata_1 : pair_rdata_0;
    end

    // The drain keeps its line here until it moves it on, so this register
    // loads only when a drain read returns.
    always @(posedge drain_clk) begin
        dr_data <= drain_pair2 ? pair_rdata_1 : pair_rdata_0;
    end

endmodule
