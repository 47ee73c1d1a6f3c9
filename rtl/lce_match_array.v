// ============================================================================
// lce_match_array.v : zero flags, word equality and first occurrences
// ============================================================================

module lce_match_array (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [511:0] in_data,
    input  wire [26:0]  in_addr,
    input  wire [5:0]   in_slot,

    output reg          out_valid,
    output reg  [511:0] out_data,
    output reg  [15:0]  out_zero,
    output reg  [15:0]  out_first,
    output reg  [119:0] out_eq,     // word i equals word j at bit i*(i-1)/2 + j, j < i
    output reg  [26:0]  out_addr,
    output reg  [5:0]   out_slot
);

    // ------------------------------------------------------------------------
    // Word compare
    // ------------------------------------------------------------------------

    reg [15:0]  zero_c;
    reg [15:0]  first_c;
    reg [119:0] eq_c;
    integer i, j;

    always @* begin
        // zero words
        for (i = 0; i < 16; i = i + 1)
            zero_c[i] = ~|in_data[32*i +: 32];

        // equality with earlier words
        for (i = 1; i < 16; i = i + 1)
            for (j = 0; j < i; j = j + 1)
                eq_c[i*(i-1)/2 + j] = (in_data[32*i +: 32] == in_data[32*j +: 32]);

        // Find first occurrences here rather than in the classifier, so that
        // the classifier starts its rank count from a register.
        for (i = 0; i < 16; i = i + 1) begin
            first_c[i] = ~zero_c[i];
            for (j = 0; j < i; j = j + 1)
                if (eq_c[i*(i-1)/2 + j])
                    first_c[i] = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Stage register
    // ------------------------------------------------------------------------

    wire gclk;

    lce_clock_gate u_gate_match (
        .clk         (clk),
        .enable      (in_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    always @(posedge gclk) begin
        out_data  <= in_data;
        out_zero  <= zero_c;
        out_first <= first_c;
        out_eq    <= eq_c;
        out_addr  <= in_addr;
        out_slot  <= in_slot;
    end

    always @(posedge clk) begin
        if (reset) out_valid <= 1'b0;
        else       out_valid <= in_valid;
    end

endmodule
