// ============================================================================
// lce_decompressor.v : decode pipeline from line entry to cache fill
// ============================================================================

module lce_decompressor #(
    parameter DICT_ENTRIES = 8,
    parameter FILL_DEPTH   = 6
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         store_line_valid,
    input  wire [511:0] store_line_data,
    input  wire [5:0]   store_line_id,
    input  wire [1:0]   store_line_format,

    input  wire         return_line_valid,
    input  wire [511:0] return_line_data,
    input  wire [5:0]   return_line_id,
    input  wire [1:0]   return_line_format,
    input  wire         return_line_zero,
    output wire         return_line_ready,

    input  wire         fill_credit_take_store,
    input  wire         fill_credit_take_return,
    output reg          fill_credit_ok,
    output reg          fill_credit_two,

    output wire         cache_fill_valid,
    input  wire         cache_fill_ready,
    output wire [5:0]   cache_fill_id,
    output wire         cache_fill_last,
    output wire [255:0] cache_fill_data,

    output wire [5:0]   error_events
);

    localparam COUNT_BITS = (FILL_DEPTH < 4) ? 2 : (FILL_DEPTH < 8) ? 3 : (FILL_DEPTH < 16) ? 4 : 5;

    localparam [COUNT_BITS-1:0] CREDITS = FILL_DEPTH;

    // ------------------------------------------------------------------------
    // Entry
    // ------------------------------------------------------------------------

    // A store line arrives at fixed latency and is never refused.
    assign return_line_ready = ~store_line_valid;

    wire entry_valid = store_line_valid | return_line_valid;

    // The upper sector of a one-sector line is cleared here as part of the
    // select, so that bits past the sector read as zero.
    wire select_store_upper  = store_line_valid & (store_line_format != 2'd1);
    wire select_return_upper = ~store_line_valid & (return_line_format != 2'd1);

    wire [511:0] entry_data;

    assign entry_data[255:0]   = ({256{store_line_valid}}    & store_line_data[255:0])
                               | ({256{~store_line_valid}}   & return_line_data[255:0]);
    assign entry_data[511:256] = ({256{select_store_upper}}  & store_line_data[511:256])
                               | ({256{select_return_upper}} & return_line_data[511:256]);

    wire [5:0] entry_id     = store_line_valid ? store_line_id     : return_line_id;
    wire [1:0] entry_format = store_line_valid ? store_line_format : return_line_format;
    wire       entry_zero   = ~store_line_valid & return_line_zero;

    // ------------------------------------------------------------------------
    // Header decode
    // ------------------------------------------------------------------------

    wire         header_valid;
    wire [5:0]   header_id;
    wire [479:0] header_payload;
    wire [31:0]  header_field;
    wire [31:0]  header_kind;
    wire [8:0]   header_split_root_literal;
    wire [8:0]   header_split_root_index;
    wire [9:0]   header_split_half_literal;
    wire [9:0]   header_split_half_index;
    wire [11:0]  header_split_quarter_literal;
    wire [11:0]  header_split_quarter_index;
    wire         header_tag_error;

    lce_header_decode u_header_decode (
        .clk                       (clk),
        .reset                     (reset),
        .scan_en                   (scan_en),
        .in_valid                  (entry_valid),
        .in_data                   (entry_data),
        .in_id                     (entry_id),
        .in_format                 (entry_format),
        .in_zero                   (entry_zero),
        .out_valid                 (header_valid),
        .out_id                    (header_id),
        .out_payload               (header_payload),
        .out_field                 (header_field),
        .out_kind                  (header_kind),
        .out_split_root_literal    (header_split_root_literal),
        .out_split_root_index      (header_split_root_index),
        .out_split_half_literal    (header_split_half_literal),
        .out_split_half_index      (header_split_half_index),
        .out_split_quarter_literal (header_split_quarter_literal),
        .out_split_quarter_index   (header_split_quarter_index),
        .out_tag_error             (header_tag_error)
    );

    // ------------------------------------------------------------------------
    // Unpacker
    // ------------------------------------------------------------------------

    wire         unpack_valid;
    wire [5:0]   unpack_id;
    wire [511:0] unpack_code;
    wire [31:0]  unpack_field;
    wire [31:0]  unpack_kind;
    wire [63:0]  unpack_rank;

    lce_unpacker #(
        .DICT_ENTRIES (DICT_ENTRIES)
    ) u_unpacker (
        .clk                      (clk),
        .reset                    (reset),
        .scan_en                  (scan_en),
        .in_valid                 (header_valid),
        .in_id                    (header_id),
        .in_payload               (header_payload),
        .in_field                 (header_field),
        .in_kind                  (header_kind),
        .in_split_root_literal    (header_split_root_literal),
        .in_split_root_index      (header_split_root_index),
        .in_split_half_literal    (header_split_half_literal),
        .in_split_half_index      (header_split_half_index),
        .in_split_quarter_literal (header_split_quarter_literal),
        .in_split_quarter_index   (header_split_quarter_index),
        .out_valid                (unpack_valid),
        .out_id                   (unpack_id),
        .out_code                 (unpack_code),
        .out_field                (unpack_field),
        .out_kind                 (unpack_kind),
        .out_rank                 (unpack_rank)
    );

    // ------------------------------------------------------------------------
    // Dictionary resolve
    // ------------------------------------------------------------------------

    wire [511:0] resolve_data;

    lce_dict_resolve #(
        .DICT_ENTRIES (DICT_ENTRIES)
    ) u_dict_resolve (
        .in_code  (unpack_code),
        .in_field (unpack_field),
        .in_kind  (unpack_kind),
        .in_rank  (unpack_rank),
        .out_data (resolve_data)
    );

    // ------------------------------------------------------------------------
    // Fill buffer
    // ------------------------------------------------------------------------

    // The resolve stage writes straight into a queue entry of the fill
    // buffer, which serves as that stage's register.
    wire fill_done;

    lce_fill_buffer #(
        .FILL_DEPTH (FILL_DEPTH)
    ) u_fill_buffer (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .in_valid         (unpack_valid),
        .in_id            (unpack_id),
        .in_data          (resolve_data),
        .cache_fill_valid (cache_fill_valid),
        .cache_fill_ready (cache_fill_ready),
        .cache_fill_id    (cache_fill_id),
        .cache_fill_last  (cache_fill_last),
        .cache_fill_data  (cache_fill_data),
        .fill_done        (fill_done)
    );

    // ------------------------------------------------------------------------
    // Fill credits
    // ------------------------------------------------------------------------

    reg  [COUNT_BITS-1:0] credit_count;
    wire [COUNT_BITS-1:0] credit_next = credit_count
                                      - {{(COUNT_BITS-1){1'b0}}, fill_credit_take_store}
                                      - {{(COUNT_BITS-1){1'b0}}, fill_credit_take_return}
                                      + {{(COUNT_BITS-1){1'b0}}, fill_done};

    always @(posedge clk) begin
        if (reset) begin
            credit_count    <= CREDITS;
            fill_credit_ok  <= 1'b1;
            fill_credit_two <= (FILL_DEPTH > 1);
        end else begin
            credit_count    <= credit_next;
            fill_credit_ok  <= (credit_next != {COUNT_BITS{1'b0}});
            fill_credit_two <= (credit_next > {{(COUNT_BITS-1){1'b0}}, 1'b1});
        end
    end

    // ------------------------------------------------------------------------
    // Error events
    // ------------------------------------------------------------------------

    assign error_events = {1'b0, header_tag_error, 4'b0000};

endmodule
