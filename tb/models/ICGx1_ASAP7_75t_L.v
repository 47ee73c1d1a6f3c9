// ============================================================================
// ICGx1_ASAP7_75t_L.v : behavioural latch-based clock gate
// ============================================================================

module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latch;

    // The latch follows ENA and SE only while CLK is low. An enable that
    // changes at the rising edge is then already shut out, so a register
    // on GCLK samples at that edge with the gate decided in the low phase.
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
