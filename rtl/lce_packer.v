// ============================================================================
// lce_packer.v : merge tree that packs codes behind the header
// ============================================================================

module lce_packer #(
    parameter DICT_ENTRIES = 8
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [511:0] in_data,
    input  wire [31:0]  in_head,     // tags, or word 0 for a raw line
    input  wire [16*((DICT_ENTRIES <= 4) ? 2 : (DICT_ENTRIES <= 8) ? 3 : 4)-1:0] in_index,
    input  wire [15:0]  in_lit,
    input  wire [15:0]  in_l1,       // left block lengths as {b, a}
    input  wire [15:0]  in_l2,
    input  wire [11:0]  in_l3,
    input  wire [7:0]   in_l4,
    input  wire [1:0]   in_format,
    input  wire [26:0]  in_addr,
    input  wire [5:0]   in_slot,

    output reg          out_valid,
    output reg  [511:0] out_data,
    output reg  [1:0]   out_format,
    output reg  [26:0]  out_addr,
    output reg  [5:0]   out_slot
);

    localparam INDEX_BITS = (DICT_ENTRIES <= 4) ? 2 : (DICT_ENTRIES <= 8) ? 3 : 4;

    // ------------------------------------------------------------------------
    // Stage 4: code fields and merge levels 1 to 3
    // ------------------------------------------------------------------------

    // Each level shifts the right-hand field up by the length of the left-hand
    // field, index bits first and then whole words, and ORs the two. Fields are
    // zero above their length and a block of n words fits in 32n bits.

    // code fields
    wire [511:0] v0;
    genvar w;
    generate
        for (w = 0; w < 16; w = w + 1) begin : g_field
            assign v0[32*w +: 32] = in_lit[w] ? in_data[32*w +: 32]
                                  : {{(32-INDEX_BITS){1'b0}}, in_index[INDEX_BITS*w +: INDEX_BITS]};
        end
    endgenerate

    // level 1 pairs
    wire [511:0] v1;
    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : g_l1
            wire [31:0] lf = v0[64*m      +: 32];
            wire [31:0] rf = v0[64*m + 32 +: 32];
            wire        a  = in_l1[2*m];
            wire        b  = in_l1[2*m+1];
            assign v1[64*m +: 64] = a ? {rf, lf}
                                  : b ? ({32'd0, lf} | ({32'd0, rf} << INDEX_BITS))
                                  : {32'd0, rf};
        end
    endgenerate

    // level 2 quads
    wire [511:0] v2;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_l2
            wire [63:0]  lf = v1[128*m      +: 64];
            wire [63:0]  rf = v1[128*m + 64 +: 64];
            wire [1:0]   a  = in_l2[4*m     +: 2];
            wire [1:0]   b  = in_l2[4*m + 2 +: 2];
            wire [127:0] f0 = {64'd0, rf};
            wire [127:0] f1 = b[0] ? f0 << INDEX_BITS       : f0;
            wire [127:0] f2 = b[1] ? f1 << (2*INDEX_BITS)   : f1;
            wire [127:0] f3 = a[0] ? f2 << 32               : f2;
            wire [127:0] f4 = a[1] ? f3 << 64               : f3;
            assign v2[128*m +: 128] = {64'd0, lf} | f4;
        end
    endgenerate

    // level 3 octets
    wire [511:0] v3;
    generate
        for (m = 0; m < 2; m = m + 1) begin : g_l3
            wire [127:0] lf = v2[256*m       +: 128];
            wire [127:0] rf = v2[256*m + 128 +: 128];
            wire [2:0]   a  = in_l3[6*m     +: 3];
            wire [2:0]   b  = in_l3[6*m + 3 +: 3];
            wire [255:0] f0 = {128'd0, rf};
            wire [255:0] f1 = b[0] ? f0 << INDEX_BITS       : f0;
            wire [255:0] f2 = b[1] ? f1 << (2*INDEX_BITS)   : f1;
            wire [255:0] f3 = b[2] ? f2 << (4*INDEX_BITS)   : f2;
            wire [255:0] f4 = a[0] ? f3 << 32               : f3;
            wire [255:0] f5 = a[1] ? f4 << 64               : f4;
            wire [255:0] f6 = a[2] ? f5 << 128              : f5;
            assign v3[256*m +: 256] = {128'd0, lf} | f6;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage 4 register
    // ------------------------------------------------------------------------

    wire gclk_a;

    lce_clock_gate u_gate_pack_a (
        .clk         (clk),
        .enable      (in_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (gclk_a)
    );

    reg         s4_valid;
    reg [511:0] s4_v3;
    reg [31:0]  s4_head;
    reg [7:0]   s4_l4;
    reg [1:0]   s4_format;
    reg [26:0]  s4_addr;
    reg [5:0]   s4_slot;

    always @(posedge gclk_a) begin
        s4_v3     <= v3;
        s4_head   <= in_head;
        s4_l4     <= in_l4;
        s4_format <= in_format;
        s4_addr   <= in_addr;
        s4_slot   <= in_slot;
    end

    always @(posedge clk) begin
        if (reset) s4_valid <= 1'b0;
        else       s4_valid <= in_valid;
    end

    // ------------------------------------------------------------------------
    // Stage 5: merge level 4 and header
    // ------------------------------------------------------------------------

    // The payload is cut to 480 bits, which holds the longest format 2
    // payload and words 1 to 15 of a raw line.
    wire [255:0] lf4    = s4_v3[255:0];
    wire [255:0] rf4    = s4_v3[511:256];
    wire [3:0]   a4     = s4_l4[3:0];
    wire [3:0]   b4     = s4_l4[7:4];
    wire [479:0] e0     = {224'd0, rf4};
    wire [479:0] e1     = b4[0] ? e0 << INDEX_BITS       : e0;
    wire [479:0] e2     = b4[1] ? e1 << (2*INDEX_BITS)   : e1;
    wire [479:0] e3     = b4[2] ? e2 << (4*INDEX_BITS)   : e2;
    wire [479:0] e4     = b4[3] ? e3 << (8*INDEX_BITS)   : e3;
    wire [479:0] e5     = a4[0] ? e4 << 32               : e4;
    wire [479:0] e6     = a4[1] ? e5 << 64               : e5;
    wire [479:0] e7     = a4[2] ? e6 << 128              : e6;
    wire [479:0] e8     = a4[3] ? e7 << 256              : e7;
    wire [479:0] pay    = {224'd0, lf4} | e8;
    wire [511:0] line_c = {pay, s4_head};

    // ------------------------------------------------------------------------
    // Stage 5 register
    // ------------------------------------------------------------------------

    wire gclk_b;

    lce_clock_gate u_gate_pack_b (
        .clk         (clk),
        .enable      (s4_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (gclk_b)
    );

    always @(posedge gclk_b) begin
        out_data   <= line_c;
        out_format <= s4_format;
        out_addr   <= s4_addr;
        out_slot   <= s4_slot;
    end

    always @(posedge clk) begin
        if (reset) out_valid <= 1'b0;
        else       out_valid <= s4_valid;
    end

endmodule
