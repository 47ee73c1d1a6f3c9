// ============================================================================
// lce_compressor.v : five-stage line compression pipeline
// ============================================================================

module lce_compressor #(
    parameter DICT_ENTRIES = 8
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         line_valid,
    input  wire [511:0] line_data,
    input  wire [26:0]  line_addr,
    input  wire [5:0]   line_slot,

    // A line leaves five cycles after it enters, and the pipeline does not
    // stall. Unused bits of packed_data are zero.
    output wire         packed_valid,
    output wire [511:0] packed_data,     // header and codes, or the raw line
    output wire [1:0]   packed_format,
    output wire [26:0]  packed_addr,
    output wire [5:0]   packed_slot
);

    localparam INDEX_BITS = (DICT_ENTRIES <= 4) ? 2 : (DICT_ENTRIES <= 8) ? 3 : 4;

    // ------------------------------------------------------------------------
    // Stage signals
    // ------------------------------------------------------------------------

    // match array to classifier
    wire         m_valid;
    wire [511:0] m_data;
    wire [15:0]  m_zero;
    wire [15:0]  m_first;
    wire [119:0] m_eq;
    wire [26:0]  m_addr;
    wire [5:0]   m_slot;

    // classifier to length scan
    wire                     c_valid;
    wire [511:0]             c_data;
    wire [31:0]              c_tags;
    wire [16*INDEX_BITS-1:0] c_index;
    wire [26:0]              c_addr;
    wire [5:0]               c_slot;

    // length scan to packer
    wire                     s_valid;
    wire [511:0]             s_data;
    wire [31:0]              s_head;
    wire [16*INDEX_BITS-1:0] s_index;
    wire [15:0]              s_lit;
    wire [15:0]              s_l1;
    wire [15:0]              s_l2;
    wire [11:0]              s_l3;
    wire [7:0]               s_l4;
    wire [1:0]               s_format;
    wire [26:0]              s_addr;
    wire [5:0]               s_slot;

    // ------------------------------------------------------------------------
    // Stage 1: match array
    // ------------------------------------------------------------------------

    lce_match_array u_match (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (line_valid),
        .in_data   (line_data),
        .in_addr   (line_addr),
        .in_slot   (line_slot),
        .out_valid (m_valid),
        .out_data  (m_data),
        .out_zero  (m_zero),
        .out_first (m_first),
        .out_eq    (m_eq),
        .out_addr  (m_addr),
        .out_slot  (m_slot)
    );

    // ------------------------------------------------------------------------
    // Stage 2: classifier
    // ------------------------------------------------------------------------

    lce_classifier #(
        .DICT_ENTRIES (DICT_ENTRIES)
    ) u_class (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (m_valid),
        .in_data   (m_data),
        .in_zero   (m_zero),
        .in_first  (m_first),
        .in_eq     (m_eq),
        .in_addr   (m_addr),
        .in_slot   (m_slot),
        .out_valid (c_valid),
        .out_data  (c_data),
        .out_tags  (c_tags),
        .out_index (c_index),
        .out_addr  (c_addr),
        .out_slot  (c_slot)
    );

    // ------------------------------------------------------------------------
    // Stage 3: length scan
    // ------------------------------------------------------------------------

    lce_length_scan #(
        .DICT_ENTRIES (DICT_ENTRIES)
    ) u_scan (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .in_valid   (c_valid),
        .in_data    (c_data),
        .in_tags    (c_tags),
        .in_index   (c_index),
        .in_addr    (c_addr),
        .in_slot    (c_slot),
        .out_valid  (s_valid),
        .out_data   (s_data),
        .out_head   (s_head),
        .out_index  (s_index),
        .out_lit    (s_lit),
        .out_l1     (s_l1),
        .out_l2     (s_l2),
        .out_l3     (s_l3),
        .out_l4     (s_l4),
        .out_format (s_format),
        .out_addr   (s_addr),
        .out_slot   (s_slot)
    );

    // ------------------------------------------------------------------------
    // Stages 4 and 5: packer
    // ------------------------------------------------------------------------

    lce_packer #(
        .DICT_ENTRIES (DICT_ENTRIES)
    ) u_pack (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .in_valid   (s_valid),
        .in_data    (s_data),
        .in_head    (s_head),
        .in_index   (s_index),
        .in_lit     (s_lit),
        .in_l1      (s_l1),
        .in_l2      (s_l2),
        .in_l3      (s_l3),
        .in_l4      (s_l4),
        .in_format  (s_format),
        .in_addr    (s_addr),
        .in_slot    (s_slot),
        .out_valid  (packed_valid),
        .out_data   (packed_data),
        .out_format (packed_format),
        .out_addr   (packed_addr),
        .out_slot   (packed_slot)
    );

endmodule
