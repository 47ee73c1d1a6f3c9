// ============================================================================
// lce_store.v : two bank pairs of SRAM wrappers
// ============================================================================

module lce_store (
    input  wire         clk,

    input  wire [1:0]   pair_ce,
    input  wire [1:0]   pair_we,
    input  wire [7:0]   pair_row_0,
    input  wire [7:0]   pair_row_1,
    input  wire [511:0] pair_wdata_0,
    input  wire [511:0] pair_wdata_1,
    output wire [511:0] pair_rdata_0,
    output wire [511:0] pair_rdata_1
);

    // ========================================================================
    // Pair 0
    // ========================================================================

    // bank 0, sector 0, bits 255 to 0
    lce_sram u_pair0_bank0_word0 (
        .clk   (clk),
        .ce    (pair_ce[0]),
        .we    (pair_we[0]),
        .row   (pair_row_0),
        .wdata (pair_wdata_0[63:0]),
        .rdata (pair_rdata_0[63:0])
    );

    lce_sram u_pair0_bank0_word1 (
        .clk   (clk),
        .ce    (pair_ce[0]),
        .we    (pair_we[0]),
        .row   (pair_row_0),
        .wdata (pair_wdata_0[127:64]),
        .rdata (pair_rdata_0[127:64])
    );

    lce_sram u_pair0_bank0_word2 (
        .clk   (clk),
        .ce    (pair_ce[0]),
        .we    (pair_we[0]),
        .row   (pair_row_0),
        .wdata (pair_wdata_0[191:128]),
        .rdata (pair_rdata_0[191:128])
    );

    lce_sram u_pair0_bank0_word3 (
        .clk   (clk),
        .ce    (pair_ce[0]),
        .we    (pair_we[0]),
        .row   (pair_row_0),
        .wdata (pair_wdata_0[255:192]),
        .rdata (pair_rdata_0[255:192])
    );

    // bank 1, sector 1, bits 511 to 256
    lce_sram u_pair0_bank1_word0 (
        .clk   (clk),
        .ce    (pair_ce[0]),
        .we    (pair_we[0]),
        .row   (pair_row_0),
        .wdata (pair_wdata_0[319:256]),
        .rdata (pair_rdata_0[319:256])
    );

    lce_sram u_pair0_bank1_word1 (
        .clk   (clk),
        .ce    (pair_ce[0]),
        .we    (pair_we[0]),
        .row   (pair_row_0),
        .wdata (pair_wdata_0[383:320]),
        .rdata (pair_rdata_0[383:320])
    );

    lce_sram u_pair0_bank1_word2 (
        .clk   (clk),
        .ce    (pair_ce[0]),
        .we    (pair_we[0]),
        .row   (pair_row_0),
        .wdata (pair_wdata_0[447:384]),
        .rdata (pair_rdata_0[447:384])
    );

    lce_sram u_pair0_bank1_word3 (
        .clk   (clk),
        .ce    (pair_ce[0]),
        .we    (pair_we[0]),
        .row   (pair_row_0),
        .wdata (pair_wdata_0[511:448]),
        .rdata (pair_rdata_0[511:448])
    );

    // ========================================================================
    // Pair 1
    // ========================================================================

    // bank 0, sector 0, bits 255 to 0
    lce_sram u_pair1_bank0_word0 (
        .clk   (clk),
        .ce    (pair_ce[1]),
        .we    (pair_we[1]),
        .row   (pair_row_1),
        .wdata (pair_wdata_1[63:0]),
        .rdata (pair_rdata_1[63:0])
    );

    lce_sram u_pair1_bank0_word1 (
        .clk   (clk),
        .ce    (pair_ce[1]),
        .we    (pair_we[1]),
        .row   (pair_row_1),
        .wdata (pair_wdata_1[127:64]),
        .rdata (pair_rdata_1[127:64])
    );

    lce_sram u_pair1_bank0_word2 (
        .clk   (clk),
        .ce    (pair_ce[1]),
        .we    (pair_we[1]),
        .row   (pair_row_1),
        .wdata (pair_wdata_1[191:128]),
        .rdata (pair_rdata_1[191:128])
    );

    lce_sram u_pair1_bank0_word3 (
        .clk   (clk),
        .ce    (pair_ce[1]),
        .we    (pair_we[1]),
        .row   (pair_row_1),
        .wdata (pair_wdata_1[255:192]),
        .rdata (pair_rdata_1[255:192])
    );

    // bank 1, sector 1, bits 511 to 256
    lce_sram u_pair1_bank1_word0 (
        .clk   (clk),
        .ce    (pair_ce[1]),
        .we    (pair_we[1]),
        .row   (pair_row_1),
        .wdata (pair_wdata_1[319:256]),
        .rdata (pair_rdata_1[319:256])
    );

    lce_sram u_pair1_bank1_word1 (
        .clk   (clk),
        .ce    (pair_ce[1]),
        .we    (pair_we[1]),
        .row   (pair_row_1),
        .wdata (pair_wdata_1[383:320]),
        .rdata (pair_rdata_1[383:320])
    );

    lce_sram u_pair1_bank1_word2 (
        .clk   (clk),
        .ce    (pair_ce[1]),
        .we    (pair_we[1]),
        .row   (pair_row_1),
        .wdata (pair_wdata_1[447:384]),
        .rdata (pair_rdata_1[447:384])
    );

    lce_sram u_pair1_bank1_word3 (
        .clk   (clk),
        .ce    (pair_ce[1]),
        .we    (pair_we[1]),
        .row   (pair_row_1),
        .wdata (pair_wdata_1[511:448]),
        .rdata (pair_rdata_1[511:448])
    );

endmodule
