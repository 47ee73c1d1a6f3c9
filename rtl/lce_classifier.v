// ============================================================================
// lce_classifier.v : dictionary ranks, word tags and index values
// ============================================================================

module lce_classifier #(
    parameter DICT_ENTRIES = 8
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [511:0] in_data,
    input  wire [15:0]  in_zero,
    input  wire [15:0]  in_first,
    input  wire [119:0] in_eq,      // word i equals word j at bit i*(i-1)/2 + j, j < i
    input  wire [26:0]  in_addr,
    input  wire [5:0]   in_slot,

    output reg          out_valid,
    output reg  [511:0] out_data,
    output reg  [31:0]  out_tags,
    output reg  [16*((DICT_ENTRIES <= 4) ? 2 : (DICT_ENTRIES <= 8) ? 3 : 4)-1:0] out_index,
    output reg  [26:0]  out_addr,
    output reg  [5:0]   out_slot
);

    localparam INDEX_BITS = (DICT_ENTRIES <= 4) ? 2 : (DICT_ENTRIES <= 8) ? 3 : 4;

    wire [15:0] first = in_first;
    integer i, j, k, m, n;

    // ------------------------------------------------------------------------
    // Dictionary ranks
    // ------------------------------------------------------------------------

    // The rank of word m is the number of first occurrences in words 0 to
    // m-1. It is summed from aligned block counts picked by the bits of m.
    reg [1:0] c2 [0:7];     // words 2k to 2k+1
    reg [2:0] c4 [0:3];     // words 4k to 4k+3
    reg [3:0] c8;           // words 0 to 7
    reg [3:0] rank [0:15];

    always @* begin
        // block counts
        for (k = 0; k < 8; k = k + 1)
            c2[k] = {1'b0, first[2*k]} + {1'b0, first[2*k+1]};
        for (k = 0; k < 4; k = k + 1)
            c4[k] = {1'b0, c2[2*k]} + {1'b0, c2[2*k+1]};
        c8 = {1'b0, c4[0]} + {1'b0, c4[1]};

        // word ranks
        for (m = 0; m < 16; m = m + 1)
            rank[m] = (m[3] ? c8 : 4'd0)
                    + (m[2] ? {1'b0, c4[(m >> 2) & 2]} : 4'd0)
                    + (m[1] ? {2'b0, c2[(m >> 1) & 6]} : 4'd0)
                    + (m[0] ? {3'b0, first[m & 14]}    : 4'd0);
    end

    // dictionary membership
    reg [15:0] in_dict;     // read only for first occurrences

    always @* begin
        for (n = 0; n < 16; n = n + 1)
            in_dict[n] = (rank[n] < DICT_ENTRIES);
    end

    // ------------------------------------------------------------------------
    // Tags and index values
    // ------------------------------------------------------------------------

    reg [31:0]              tags_c;
    reg [16*INDEX_BITS-1:0] index_c;    // zero for a zero word, unused for a literal
    reg                     hit;
    reg [INDEX_BITS-1:0]    idx;

    always @* begin
        for (i = 0; i < 16; i = i + 1) begin
            hit = 1'b0;
            idx = {INDEX_BITS{1'b0}};

            // At most one earlier first occurrence can equal word i, so the
            // ranks are ORed together rather than selected.
            for (j = 0; j < i; j = j + 1)
                if (in_eq[i*(i-1)/2 + j] & first[j]) begin
                    hit = hit | in_dict[j];
                    idx = idx | rank[j][INDEX_BITS-1:0];
                end

            tags_c[2*i +: 2]                    = in_zero[i] ? 2'd0 : hit ? 2'd1 : 2'd2;
            index_c[INDEX_BITS*i +: INDEX_BITS] = idx;
        end
    end

    // ------------------------------------------------------------------------
    // Stage register
    // ------------------------------------------------------------------------

    wire gclk;

    lce_clock_gate u_gate_class (
        .clk         (clk),
        .enable      (in_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    always @(posedge gclk) begin
        out_data  <= in_data;
        out_tags  <= tags_c;
        out_index <= index_c;
        out_addr  <= in_addr;
        out_slot  <= in_slot;
    end

    always @(posedge clk) begin
        if (reset) out_valid <= 1'b0;
        else       out_valid <= in_valid;
    end

endmodule
