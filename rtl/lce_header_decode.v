// ============================================================================
// lce_header_decode.v : word kinds and split counts of a line
// ============================================================================

module lce_header_decode (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [511:0] in_data,
    input  wire [5:0]   in_id,
    input  wire [1:0]   in_format,
    input  wire         in_zero,

    output reg          out_valid,
    output reg  [5:0]   out_id,
    output reg  [479:0] out_payload,
    output reg  [31:0]  out_field,
    output reg  [31:0]  out_kind,
    output reg  [8:0]   out_split_root_literal,
    output reg  [8:0]   out_split_root_index,
    output reg  [9:0]   out_split_half_literal,
    output reg  [9:0]   out_split_half_index,
    output reg  [11:0]  out_split_quarter_literal,
    output reg  [11:0]  out_split_quarter_index,
    output reg          out_tag_error
);

    // ------------------------------------------------------------------------
    // Word tags
    // ------------------------------------------------------------------------

    wire raw  = (in_format == 2'd0);
    wire zero = in_zero | (in_format == 2'd3);

    wire [15:0] literal;
    wire [15:0] index;
    wire [15:0] reserved;
    wire [15:0] killed;
    wire [31:0] kind;

    genvar word;
    generate
        for (word = 0; word < 16; word = word + 1) begin : g_word
            wire [1:0] tag = in_data[2*word+1:2*word];

            assign literal[word]  = raw ? (word != 0) : (tag == 2'd2);
            assign index[word]    = ~raw & (tag == 2'd1);
            assign reserved[word] = ~raw & (tag == 2'd3);
            assign killed[word]   = |reserved[word:0];

            // Word 0 of a raw line reads the header bits themselves (kind 3).
            assign kind[2*word+1:2*word] = zero         ? 2'd0 :
                                           raw          ? ((word == 0) ? 2'd3 : 2'd2) :
                                           killed[word] ? 2'd0 :
                                                          tag;
        end
    endgenerate

    wire tag_error = in_valid & ~raw & ~zero & (|reserved);

    // ------------------------------------------------------------------------
    // Block counts
    // ------------------------------------------------------------------------

    wire [2:0] block_literals [0:3];

    genvar block;
    generate
        for (block = 0; block < 4; block = block + 1) begin : g_block
            assign block_literals[block] = {2'b00, literal[4*block]}
                                         + {2'b00, literal[4*block+1]}
                                         + {2'b00, literal[4*block+2]}
                                         + {2'b00, literal[4*block+3]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Split counts
    // ------------------------------------------------------------------------

    wire [3:0] root_literals = {1'b0, block_literals[0]} + {1'b0, block_literals[1]};
    wire [3:0] root_indexes  = {3'b000, index[0]} + {3'b000, index[1]}
                             + {3'b000, index[2]} + {3'b000, index[3]}
                             + {3'b000, index[4]} + {3'b000, index[5]}
                             + {3'b000, index[6]} + {3'b000, index[7]};

    wire [2:0] half_literals [0:1];
    wire [2:0] half_indexes  [0:1];
    wire [1:0] quarter_literals [0:3];
    wire [1:0] quarter_indexes  [0:3];

    wire [9:0]  split_half_literal;
    wire [9:0]  split_half_index;
    wire [11:0] split_quarter_literal;
    wire [11:0] split_quarter_index;

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_half
            assign half_literals[half] = block_literals[2*half];
            assign half_indexes[half]  = {2'b00, index[8*half]}   + {2'b00, index[8*half+1]}
                                       + {2'b00, index[8*half+2]} + {2'b00, index[8*half+3]};

            assign split_half_literal[5*half+4:5*half] = 5'b00001 << half_literals[half];
            assign split_half_index[5*half+4:5*half]   = 5'b00001 << half_indexes[half];
        end
    endgenerate

    genvar quarter;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_quarter
            assign quarter_literals[quarter] = {1'b0, literal[4*quarter]} + {1'b0, literal[4*quarter+1]};
            assign quarter_indexes[quarter]  = {1'b0, index[4*quarter]}   + {1'b0, index[4*quarter+1]};

            assign split_quarter_literal[3*quarter+2:3*quarter] = 3'b001 << quarter_literals[quarter];
            assign split_quarter_index[3*quarter+2:3*quarter]   = 3'b001 << quarter_indexes[quarter];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage register
    // ------------------------------------------------------------------------

    wire gclk_header;

    lce_clock_gate u_gate_header (
        .clk         (clk),
        .enable      (in_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (gclk_header)
    );

    always @(posedge clk) begin
        if (reset) begin
            out_valid     <= 1'b0;
            out_tag_error <= 1'b0;
        end else begin
            out_valid     <= in_valid;
            out_tag_error <= tag_error;
        end
    end

    always @(posedge gclk_header) begin
        out_id                    <= in_id;
        out_payload               <= in_data[511:32];
        out_field                 <= in_data[31:0];
        out_kind                  <= kind;
        out_split_root_literal    <= 9'b000000001 << root_literals;
        out_split_root_index      <= 9'b000000001 << root_indexes;
        out_split_half_literal    <= split_half_literal;
        out_split_half_index      <= split_half_index;
        out_split_quarter_literal <= split_quarter_literal;
        out_split_quarter_index   <= split_quarter_index;
    end

endmodule
