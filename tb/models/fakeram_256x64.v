// ============================================================================
// fakeram_256x64.v : behavioural 256x64 SRAM for simulation
// ============================================================================

module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] rows [0:255];

    // A write replaces the row, and every enabled access shows the row's
    // content from before the edge. rd_out holds while ce_in is low.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                rows[addr_in] <= wd_in;

            rd_out <= rows[addr_in];
        end
    end

endmodule
