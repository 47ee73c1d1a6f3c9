// ============================================================================
// lce_clock_gate.v : wrapper of the integrated clock gate cell
// ============================================================================

module lce_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire reset,
    input  wire test_enable,
    output wire gclk
);

    // Reset opens the gate so that every gated register sees the reset edge.
    wire gate_enable = enable | reset;

    ICGx1_ASAP7_75t_L u_icg (
        .GCLK (gclk),
        .ENA  (gate_enable),
        .SE   (test_enable),
        .CLK  (clk)
    );

endmodule
