// ============================================================================
// lce_dict_resolve.v : dictionary selection, zero and raw words
// ============================================================================

module lce_dict_resolve #(
    parameter DICT_ENTRIES = 8
) (
    input  wire [511:0] in_code,
    input  wire [31:0]  in_field,
    input  wire [31:0]  in_kind,
    input  wire [63:0]  in_rank,

    output wire [511:0] out_data
);

    localparam INDEX_BITS = (DICT_ENTRIES <= 4) ? 2 : (DICT_ENTRIES <= 8) ? 3 : 4;

    localparam [3:0] INDEX_MASK = (1 << INDEX_BITS) - 1;

    genvar word;
    genvar source;
    genvar position;

    // ------------------------------------------------------------------------
    // Dictionary literals
    // ------------------------------------------------------------------------

    wire [15:0] entry;
    wire [15:0] literal;
    wire [15:0] index;

    generate
        for (word = 0; word < 16; word = word + 1) begin : g_entry
            assign literal[word] = (in_kind[2*word+1:2*word] == 2'd2);
            assign index[word]   = (in_kind[2*word+1:2*word] == 2'd1);
            assign entry[word]   = literal[word] & (in_rank[4*word+3:4*word] < DICT_ENTRIES);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Word selection
    // ------------------------------------------------------------------------

    // An index word takes the dictionary literal of its rank among the
    // words before it. An index that names none of them reads as zero.
    wire field = (in_kind[1:0] == 2'd3);

    assign out_data[31:0] = ({32{literal[0]}} & in_code[31:0])
                          | ({32{field}}      & in_field);

    generate
        for (word = 1; word < 16; word = word + 1) begin : g_word
            wire [3:0]    value = in_code[32*word+3:32*word] & INDEX_MASK;
            wire [word:0] select;

            for (source = 0; source < word; source = source + 1) begin : g_source
                assign select[source] = index[word] & entry[source]
                                      & (in_rank[4*source+3:4*source] == value);
            end
            assign select[word] = literal[word];

            for (position = 0; position < 32; position = position + 1) begin : g_bit
                wire [word:0] column;
                for (source = 0; source <= word; source = source + 1) begin : g_source
                    assign column[source] = in_code[32*source+position];
                end
                assign out_data[32*word+position] = |(column & select);
            end
        end
    endgenerate

endmodule
