// ============================================================================
// lce_unpacker.v : split tree that extracts each word's code
// ============================================================================

module lce_unpacker #(
    parameter DICT_ENTRIES = 8
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [5:0]   in_id,
    input  wire [479:0] in_payload,
    input  wire [31:0]  in_field,
    input  wire [31:0]  in_kind,
    input  wire [8:0]   in_split_root_literal,
    input  wire [8:0]   in_split_root_index,
    input  wire [9:0]   in_split_half_literal,
    input  wire [9:0]   in_split_half_index,
    input  wire [11:0]  in_split_quarter_literal,
    input  wire [11:0]  in_split_quarter_index,

    output reg          out_valid,
    output reg  [5:0]   out_id,
    output reg  [511:0] out_code,
    output reg  [31:0]  out_field,
    output reg  [31:0]  out_kind,
    output reg  [63:0]  out_rank
);

    localparam INDEX_BITS = (DICT_ENTRIES <= 4) ? 2 : (DICT_ENTRIES <= 8) ? 3 : 4;

    // A split shifts the right-hand codes down by 32 bits per literal
    // (coarse step) and INDEX_BITS per index (fine step) of the left half.
    localparam ROOT_COARSE    = 256 + 8 * INDEX_BITS;
    localparam HALF_COARSE    = 128 + 4 * INDEX_BITS;
    localparam QUARTER_COARSE = 64 + 2 * INDEX_BITS;

    genvar position;
    genvar step;
    genvar node;

    // ------------------------------------------------------------------------
    // Root split (words 0-7 against 8-15)
    // ------------------------------------------------------------------------

    wire [ROOT_COARSE-1:0] root_coarse;
    wire [255:0]           root_right;

    generate
        for (position = 0; position < ROOT_COARSE; position = position + 1) begin : g_root_coarse
            wire [8:0] column;
            for (step = 0; step < 9; step = step + 1) begin : g_step
                if (32 * step + position < 480) begin : g_in
                    assign column[step] = in_payload[32*step+position];
                end else begin : g_out
                    assign column[step] = 1'b0;
                end
            end
            assign root_coarse[position] = |(column & in_split_root_literal);
        end

        for (position = 0; position < 256; position = position + 1) begin : g_root_fine
            wire [8:0] column;
            for (step = 0; step < 9; step = step + 1) begin : g_step
                assign column[step] = root_coarse[INDEX_BITS*step+position];
            end
            assign root_right[position] = |(column & in_split_root_index);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Half splits (four words against four)
    // ------------------------------------------------------------------------

    wire [511:0] half_vector = {root_right, in_payload[255:0]};
    wire [511:0] quarter_vector;

    generate
        for (node = 0; node < 2; node = node + 1) begin : g_half
            wire [255:0]           vector = half_vector[256*node+255:256*node];
            wire [4:0]             literal_select = in_split_half_literal[5*node+4:5*node];
            wire [4:0]             index_select   = in_split_half_index[5*node+4:5*node];
            wire [HALF_COARSE-1:0] coarse;
            wire [127:0]           right;

            for (position = 0; position < HALF_COARSE; position = position + 1) begin : g_coarse
                wire [4:0] column;
                for (step = 0; step < 5; step = step + 1) begin : g_step
                    if (32 * step + position < 256) begin : g_in
                        assign column[step] = vector[32*step+position];
                    end else begin : g_out
                        assign column[step] = 1'b0;
                    end
                end
                assign coarse[position] = |(column & literal_select);
            end

            for (position = 0; position < 128; position = position + 1) begin : g_fine
                wire [4:0] column;
                for (step = 0; step < 5; step = step + 1) begin : g_step
                    assign column[step] = coarse[INDEX_BITS*step+position];
                end
                assign right[position] = |(column & index_select);
            end

            assign quarter_vector[256*node+127:256*node]     = vector[127:0];
            assign quarter_vector[256*node+255:256*node+128] = right;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // First stage register
    // ------------------------------------------------------------------------

    wire gclk_first;

    lce_clock_gate u_gate_first (
        .clk         (clk),
        .enable      (in_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (gclk_first)
    );

    reg         first_valid;
    reg [5:0]   first_id;
    reg [511:0] first_vector;
    reg [31:0]  first_field;
    reg [31:0]  first_kind;
    reg [11:0]  first_split_literal;
    reg [11:0]  first_split_index;

    always @(posedge clk) begin
        if (reset) begin
            first_valid <= 1'b0;
        end else begin
            first_valid <= in_valid;
        end
    end

    always @(posedge gclk_first) begin
        first_id            <= in_id;
        first_vector        <= quarter_vector;
        first_field         <= in_field;
        first_kind          <= in_kind;
        first_split_literal <= in_split_quarter_literal;
        first_split_index   <= in_split_quarter_index;
    end

    // ------------------------------------------------------------------------
    // Quarter splits (two words against two)
    // ------------------------------------------------------------------------

    wire [511:0] pair_vector;

    generate
        for (node = 0; node < 4; node = node + 1) begin : g_quarter
            wire [127:0]              vector = first_vector[128*node+127:128*node];
            wire [2:0]                literal_select = first_split_literal[3*node+2:3*node];
            wire [2:0]                index_select   = first_split_index[3*node+2:3*node];
            wire [QUARTER_COARSE-1:0] coarse;
            wire [63:0]               right;

            for (position = 0; position < QUARTER_COARSE; position = position + 1) begin : g_coarse
                wire [2:0] column;
                for (step = 0; step < 3; step = step + 1) begin : g_step
                    if (32 * step + position < 128) begin : g_in
                        assign column[step] = vector[32*step+position];
                    end else begin : g_out
                        assign column[step] = 1'b0;
                    end
                end
                assign coarse[position] = |(column & literal_select);
            end

            for (position = 0; position < 64; position = position + 1) begin : g_fine
                wire [2:0] column;
                for (step = 0; step < 3; step = step + 1) begin : g_step
                    assign column[step] = coarse[INDEX_BITS*step+position];
                end
                assign right[position] = |(column & index_select);
            end

            assign pair_vector[128*node+63:128*node]    = vector[63:0];
            assign pair_vector[128*node+127:128*node+64] = right;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pair splits (one word against one)
    // ------------------------------------------------------------------------

    wire [511:0] code;

    generate
        for (node = 0; node < 8; node = node + 1) begin : g_pair
            wire [63:0] vector = pair_vector[64*node+63:64*node];
            wire [1:0]  kind   = first_kind[4*node+1:4*node];
            wire [31:0] after_index = vector[INDEX_BITS+31:INDEX_BITS];

            assign code[64*node+31:64*node]    = vector[31:0];
            assign code[64*node+63:64*node+32] = (kind == 2'd2) ? vector[63:32] :
                                                 (kind == 2'd1) ? after_index :
                                                                  vector[31:0];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Literal ranks
    // ------------------------------------------------------------------------

    // The rank of a word is the number of literals before it. Ranks are
    // counted here from the word kinds, where the stage has time to spare.
    wire [15:0] literal;
    wire [2:0]  block_literals [0:3];
    wire [3:0]  block_base     [0:3];
    wire [63:0] rank;

    generate
        for (node = 0; node < 16; node = node + 1) begin : g_literal
            assign literal[node] = (first_kind[2*node+1:2*node] == 2'd2);
        end

        for (node = 0; node < 4; node = node + 1) begin : g_block
            assign block_literals[node] = {2'b00, literal[4*node]}
                                        + {2'b00, literal[4*node+1]}
                                        + {2'b00, literal[4*node+2]}
                                        + {2'b00, literal[4*node+3]};
        end
    endgenerate

    assign block_base[0] = 4'd0;
    assign block_base[1] = {1'b0, block_literals[0]};
    assign block_base[2] = {1'b0, block_literals[0]} + {1'b0, block_literals[1]};
    assign block_base[3] = {1'b0, block_literals[0]} + {1'b0, block_literals[1]}
                         + {1'b0, block_literals[2]};

    generate
        for (node = 0; node < 4; node = node + 1) begin : g_rank
            assign rank[16*node+3:16*node]   = block_base[node];
            assign rank[16*node+7:16*node+4] = block_base[node] + {3'b000, literal[4*node]};
            assign rank[16*node+11:16*node+8] = block_base[node] + {3'b000, literal[4*node]}
                                              + {3'b000, literal[4*node+1]};
            assign rank[16*node+15:16*node+12] = block_base[node] + {3'b000, literal[4*node]}
                                               + {3'b000, literal[4*node+1]}
                                               + {3'b000, literal[4*node+2]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Second stage register
    // ------------------------------------------------------------------------

    wire gclk_second;

    lce_clock_gate u_gate_second (
        .clk         (clk),
        .enable      (first_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (gclk_second)
    );

    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= first_valid;
        end
    end

    always @(posedge gclk_second) begin
        out_id    <= first_id;
        out_code  <= code;
        out_field <= first_field;
        out_kind  <= first_kind;
        out_rank  <= rank;
    end

endmodule
