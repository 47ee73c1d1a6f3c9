// ============================================================================
// lce_reset_sync.v : reset synchronizer with scan bypass
// ============================================================================

module lce_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    output wire reset
);

    wire reset_port = ~rst_n;
    wire reset_sampled;

    lce_sync #(
        .WIDTH (1)
    ) u_sync (
        .clk (clk),
        .d   (reset_port),
        .q   (reset_sampled)
    );

    // The port drives the reset directly in scan mode, so that test can control it.
    assign reset = scan_mode ? reset_port : reset_sampled;

endmodule
