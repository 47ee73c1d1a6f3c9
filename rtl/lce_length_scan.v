// ============================================================================
// lce_length_scan.v : code lengths, merge shifts and line format
// ============================================================================

module lce_length_scan #(
    parameter DICT_ENTRIES = 8
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [511:0] in_data,
    input  wire [31:0]  in_tags,
    input  wire [16*((DICT_ENTRIES <= 4) ? 2 : (DICT_ENTRIES <= 8) ? 3 : 4)-1:0] in_index,
    input  wire [26:0]  in_addr,
    input  wire [5:0]   in_slot,

    output reg          out_valid,
    output reg  [511:0] out_data,
    output reg  [31:0]  out_head,    // tags, or word 0 for a raw line
    output reg  [16*((DICT_ENTRIES <= 4) ? 2 : (DICT_ENTRIES <= 8) ? 3 : 4)-1:0] out_index,
    output reg  [15:0]  out_lit,     // literal words, words 1 to 15 for a raw line

    // Each merge node of the packer shifts its right-hand block by the length
    // of its left-hand block, 32*a + INDEX_BITS*b bits, sent as {b, a}.
    output reg  [15:0]  out_l1,      // 1 bit each, left block word 2m
    output reg  [15:0]  out_l2,      // 2 bits each, left block words 4m to 4m+1
    output reg  [11:0]  out_l3,      // 3 bits each, left block words 8m to 8m+3
    output reg  [7:0]   out_l4,      // 4 bits each, left block words 0 to 7
    output reg  [1:0]   out_format,
    output reg  [26:0]  out_addr,
    output reg  [5:0]   out_slot
);

    localparam INDEX_BITS = (DICT_ENTRIES <= 4) ? 2 : (DICT_ENTRIES <= 8) ? 3 : 4;

    // ------------------------------------------------------------------------
    // Code lengths
    // ------------------------------------------------------------------------

    integer i;
    reg [15:0] lit, idx;
    reg [1:0]  a2 [0:7], b2 [0:7];   // pair counts
    reg [2:0]  a4 [0:3], b4 [0:3];   // quad counts
    reg [3:0]  a8 [0:1], b8 [0:1];   // octet counts
    reg [4:0]  na, nb;               // line counts
    reg [9:0]  plen;                 // payload bits
    reg        fmt1, fmt2, raw;
    reg [1:0]  format_c;
    reg [15:0] l1_c, l2_c;
    reg [11:0] l3_c;
    reg [7:0]  l4_c;

    always @* begin
        // word kinds
        for (i = 0; i < 16; i = i + 1) begin
            lit[i] = in_tags[2*i+1];
            idx[i] = in_tags[2*i];
        end

        // pair counts
        for (i = 0; i < 8; i = i + 1) begin
            a2[i] = {1'b0, lit[2*i]} + {1'b0, lit[2*i+1]};
            b2[i] = {1'b0, idx[2*i]} + {1'b0, idx[2*i+1]};
        end

        // quad counts
        for (i = 0; i < 4; i = i + 1) begin
            a4[i] = {1'b0, a2[2*i]} + {1'b0, a2[2*i+1]};
            b4[i] = {1'b0, b2[2*i]} + {1'b0, b2[2*i+1]};
        end

        // octet counts
        for (i = 0; i < 2; i = i + 1) begin
            a8[i] = {1'b0, a4[2*i]} + {1'b0, a4[2*i+1]};
            b8[i] = {1'b0, b4[2*i]} + {1'b0, b4[2*i+1]};
        end

        // line counts
        na = {1'b0, a8[0]} + {1'b0, a8[1]};
        nb = {1'b0, b8[0]} + {1'b0, b8[1]};

        // payload length behind the header
        plen = {na, 5'd0} + nb * INDEX_BITS;

        // line format
        fmt1     = (plen <= 10'd224);
        fmt2     = (plen <= 10'd480);
        raw      = ~fmt2;
        format_c = fmt1 ? 2'd1 : fmt2 ? 2'd2 : 2'd0;

        // Send a raw line through the packer with word 0 as the header, no
        // code for word 0 and words 1 to 15 as literals. It then comes out
        // unchanged without a separate bypass.
        for (i = 0; i < 8; i = i + 1)
            l1_c[2*i +: 2] = raw ? ((i == 0) ? 2'b00 : 2'b01) : {idx[2*i], lit[2*i]};
        for (i = 0; i < 4; i = i + 1)
            l2_c[4*i +: 4] = raw ? ((i == 0) ? 4'b0001 : 4'b0010) : {b2[2*i], a2[2*i]};
        for (i = 0; i < 2; i = i + 1)
            l3_c[6*i +: 6] = raw ? ((i == 0) ? 6'b000011 : 6'b000100) : {b4[2*i], a4[2*i]};
        l4_c = raw ? 8'b00000111 : {b8[0], a8[0]};
    end

    // ------------------------------------------------------------------------
    // Stage register
    // ------------------------------------------------------------------------

    wire gclk;

    lce_clock_gate u_gate_scan (
        .clk         (clk),
        .enable      (in_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    always @(posedge gclk) begin
        out_data   <= in_data;
        out_head   <= raw ? in_data[31:0] : in_tags;
        out_index  <= in_index;
        out_lit    <= raw ? 16'hfffe : lit;
        out_l1     <= l1_c;
        out_l2     <= l2_c;
        out_l3     <= l3_c;
        out_l4     <= l4_c;
        out_format <= format_c;
        out_addr   <= in_addr;
        out_slot   <= in_slot;
    end

    always @(posedge clk) begin
        if (reset) out_valid <= 1'b0;
        else       out_valid <= in_valid;
    end

endmodule
