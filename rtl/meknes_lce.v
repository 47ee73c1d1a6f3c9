// ============================================================================
// meknes_lce.v : line compression lane, top level
// ============================================================================

module meknes_lce #(
    parameter DICT_ENTRIES = 4
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    input  wire         cache_evict_valid,
    output wire         cache_evict_ready,
    input  wire [26:0]  cache_evict_addr,
    input  wire         cache_evict_last,
    input  wire [255:0] cache_evict_data,

    input  wire         cache_fetch_valid,
    output wire         cache_fetch_ready,
    input  wire [26:0]  cache_fetch_addr,
    input  wire [5:0]   cache_fetch_id,

    output wire         cache_fill_valid,
    input  wire         cache_fill_ready,
    output wire [5:0]   cache_fill_id,
    output wire         cache_fill_last,
    output wire [255:0] cache_fill_data,

    output wire         mc_write_valid,
    input  wire         mc_write_ready,
    output wire [26:0]  mc_write_addr,
    output wire [1:0]   mc_write_format,
    output wire         mc_write_last,
    output wire [255:0] mc_write_data,

    output wire         mc_read_valid,
    input  wire         mc_read_ready,
    output wire [26:0]  mc_read_addr,
    output wire [5:0]   mc_read_id,

    input  wire         mc_return_valid,
    output wire         mc_return_ready,
    input  wire [5:0]   mc_return_id,
    input  wire [1:0]   mc_return_format,
    input  wire         mc_return_last,
    input  wire [255:0] mc_return_data,

    input  wire         ring_in_valid,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [31:0]  ring_out_data,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [16:0]  scan_in,
    output wire [16:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    wire core_reset;
    wire ring_reset;

    lce_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .scan_mode (scan_mode),
        .reset     (core_reset)
    );

    lce_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .scan_mode (scan_mode),
        .reset     (ring_reset)
    );

    // The flow stitches the scan chains; until then the outputs are low.
    assign scan_out = 17'd0;

    // ------------------------------------------------------------------------
    // Internal signals
    // ------------------------------------------------------------------------
    wire         alloc_valid;
    wire [26:0]  alloc_addr;
    wire [5:0]   alloc_slot;
    wire         alloc_ok;

    wire         line_valid;
    wire [511:0] line_data;
    wire [26:0]  line_addr;
    wire [5:0]   line_slot;

    wire         packed_valid;
    wire [511:0] packed_data;
    wire [1:0]   packed_format;
    wire [26:0]  packed_addr;
    wire [5:0]   packed_slot;

    wire         wb_release;
    wire         wr_done;
    wire [5:0]   wr_slot;
    wire [2:0]   wr_line;
    wire [1:0]   wr_format;

    wire         lookup_valid;
    wire [26:0]  lookup_addr;
    wire         lookup_hit;
    wire         lookup_pending;
    wire [5:0]   lookup_slot;
    wire [1:0]   lookup_format;
    wire         lookup_flip;
    wire         fetch_hold_valid;
    wire [5:0]   fetch_hold_slot;
    wire         fetch_hold_write;
    wire         fetch_hold_pair;
    wire [7:0]   fetch_hold_row;

    wire         rd_valid;
    wire         rd_pair;
    wire [7:0]   rd_row;
    wire [5:0]   rd_id;
    wire [1:0]   rd_format;
    wire         rd_ready;

    wire         store_line_valid;
    wire [511:0] store_line_data;
    wire [5:0]   store_line_id;
    wire [1:0]   store_line_format;

    wire         fill_credit_ok;
    wire         fill_credit_two;
    wire         fill_credit_take_store;
    wire         fill_credit_take_return;
    wire         fill_credit_store_wants;

    wire         tracker_valid;
    wire [5:0]   tracker_id;
    wire         tracker_pop;

    wire         return_line_valid;
    wire [511:0] return_line_data;
    wire [5:0]   return_line_id;
    wire [1:0]   return_line_format;
    wire         return_line_zero;
    wire         return_line_ready;

    wire         drain_start;
    wire [5:0]   drain_slot;
    wire [23:0]  drain_region;
    wire         drain_flip;
    wire [63:0]  slot_flips;
    wire [7:0]   drain_valid_bits;
    wire [7:0]   drain_pending_bits;
    wire [15:0]  drain_formats;
    wire         drain_line_done;
    wire [5:0]   drain_line_slot;
    wire [2:0]   drain_line_index;
    wire         drain_busy;
    wire [5:0]   drain_busy_slot;
    wire         drain_walk_done;

    wire         dr_valid;
    wire         dr_pair;
    wire [7:0]   dr_row;
    wire         dr_ready;
    wire         dr_data_valid;
    wire [511:0] dr_data;

    wire [1:0]   pair_ce;
    wire [1:0]   pair_we;
    wire [7:0]   pair_row_0;
    wire [7:0]   pair_row_1;
    wire [511:0] pair_wdata_0;
    wire [511:0] pair_wdata_1;
    wire [511:0] pair_rdata_0;
    wire [511:0] pair_rdata_1;

    wire         req_valid;
    wire         req_write;
    wire [7:0]   req_addr;
    wire [31:0]  req_wdata;
    wire [31:0]  req_rdata;
    wire [1:0]   req_status;

    wire         flush_start;
    wire         timeout_enable;
    wire [6:0]   watermark_high;
    wire [6:0]   watermark_low;
    wire [15:0]  idle_timeout;
    wire         status_empty;
    wire [6:0]   slots_in_use;
    wire         drain_urgent;
    wire         drain_all;

    wire         evict_idle;
    wire         store_idle;
    wire         drain_idle;
    wire         event_evict;
    wire         event_fetch;
    wire         event_hit;
    wire         event_miss;
    wire         event_drained;
    wire         error_evict_framing;
    wire [5:0]   return_errors;
    wire [5:0]   decode_errors;
    wire [5:0]   error_events;

    // ------------------------------------------------------------------------
    // Eviction path
    // ------------------------------------------------------------------------
    lce_evict_input u_evict_input (
        .clk                 (core_clk),
        .reset               (core_reset),
        .scan_en             (scan_en),
        .cache_evict_valid   (cache_evict_valid),
        .cache_evict_ready   (cache_evict_ready),
        .cache_evict_addr    (cache_evict_addr),
        .cache_evict_last    (cache_evict_last),
        .cache_evict_data    (cache_evict_data),
        .alloc_valid         (alloc_valid),
        .alloc_addr          (alloc_addr),
        .alloc_slot          (alloc_slot),
        .alloc_ok            (alloc_ok),
        .line_valid          (line_valid),
        .line_data           (line_data),
        .line_addr           (line_addr),
        .line_slot           (line_slot),
        .wb_release          (wb_release),
        .idle                (evict_idle),
        .event_evict         (event_evict),
        .error_evict_framing (error_evict_framing)
    );

    lce_compressor #(
        .DICT_ENTRIES (DICT_ENTRIES)
    ) u_compressor (
        .clk           (core_clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .line_valid    (line_valid),
        .line_data     (line_data),
        .line_addr     (line_addr),
        .line_slot     (line_slot),
        .packed_valid  (packed_valid),
        .packed_data   (packed_data),
        .packed_format (packed_format),
        .packed_addr   (packed_addr),
        .packed_slot   (packed_slot)
    );

    // ------------------------------------------------------------------------
    // Directory, store and drain
    // ------------------------------------------------------------------------
    lce_directory u_directory (
        .clk                (core_clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .alloc_valid        (alloc_valid),
        .alloc_addr         (alloc_addr),
        .alloc_slot         (alloc_slot),
        .alloc_ok           (alloc_ok),
        .lookup_valid       (lookup_valid),
        .lookup_addr        (lookup_addr),
        .lookup_hit         (lookup_hit),
        .lookup_pending     (lookup_pending),
        .lookup_slot        (lookup_slot),
        .lookup_format      (lookup_format),
        .lookup_flip        (lookup_flip),
        .fetch_hold_valid   (fetch_hold_valid),
        .fetch_hold_slot    (fetch_hold_slot),
        .wr_done            (wr_done),
        .wr_slot            (wr_slot),
        .wr_line            (wr_line),
        .wr_format          (wr_format),
        .drain_start        (drain_start),
        .drain_slot         (drain_slot),
        .drain_region       (drain_region),
        .drain_valid_bits   (drain_valid_bits),
        .drain_pending_bits (drain_pending_bits),
        .drain_formats      (drain_formats),
        .drain_flip         (drain_flip),
        .slot_flips         (slot_flips),
        .drain_line_done    (drain_line_done),
        .drain_line_slot    (drain_line_slot),
        .drain_line_index   (drain_line_index),
        .drain_busy         (drain_busy),
        .drain_busy_slot    (drain_busy_slot),
        .drain_walk_done    (drain_walk_done),
        .flush_start        (flush_start),
        .timeout_enable     (timeout_enable),
        .watermark_high     (watermark_high),
        .watermark_low      (watermark_low),
        .idle_timeout       (idle_timeout),
        .evict_activity     (event_evict),
        .slots_in_use       (slots_in_use),
        .drain_urgent       (drain_urgent),
        .drain_all          (drain_all)
    );

    lce_store_ctrl u_store_ctrl (
        .clk               (core_clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .packed_valid      (packed_valid),
        .packed_data       (packed_data),
        .packed_format     (packed_format),
        .packed_addr       (packed_addr),
        .packed_slot       (packed_slot),
        .slot_flips        (slot_flips),
        .wb_release        (wb_release),
        .wr_done           (wr_done),
        .wr_slot           (wr_slot),
        .wr_line           (wr_line),
        .wr_format         (wr_format),
        .drain_urgent      (drain_urgent),
        .rd_valid          (rd_valid),
        .rd_pair           (rd_pair),
        .rd_row            (rd_row),
        .rd_id             (rd_id),
        .rd_format         (rd_format),
        .rd_ready          (rd_ready),
        .fetch_hold_write  (fetch_hold_write),
        .fetch_hold_pair   (fetch_hold_pair),
        .fetch_hold_row    (fetch_hold_row),
        .store_line_valid  (store_line_valid),
        .store_line_data   (store_line_data),
        .store_line_id     (store_line_id),
        .store_line_format (store_line_format),
        .dr_valid          (dr_valid),
        .dr_pair           (dr_pair),
        .dr_row            (dr_row),
        .dr_ready          (dr_ready),
        .dr_data_valid     (dr_data_valid),
        .dr_data           (dr_data),
        .pair_ce           (pair_ce),
        .pair_we           (pair_we),
        .pair_row_0        (pair_row_0),
        .pair_row_1        (pair_row_1),
        .pair_wdata_0      (pair_wdata_0),
        .pair_wdata_1      (pair_wdata_1),
        .pair_rdata_0      (pair_rdata_0),
        .pair_rdata_1      (pair_rdata_1),
        .idle              (store_idle)
    );

    lce_store u_store (
        .clk          (core_clk),
        .pair_ce      (pair_ce),
        .pair_we      (pair_we),
        .pair_row_0   (pair_row_0),
        .pair_row_1   (pair_row_1),
        .pair_wdata_0 (pair_wdata_0),
        .pair_wdata_1 (pair_wdata_1),
        .pair_rdata_0 (pair_rdata_0),
        .pair_rdata_1 (pair_rdata_1)
    );

    lce_drain u_drain (
        .clk                (core_clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .drain_start        (drain_start),
        .drain_slot         (drain_slot),
        .drain_region       (drain_region),
        .drain_valid_bits   (drain_valid_bits),
        .drain_pending_bits (drain_pending_bits),
        .drain_formats      (drain_formats),
        .drain_flip         (drain_flip),
        .drain_line_done    (drain_line_done),
        .drain_line_slot    (drain_line_slot),
        .drain_line_index   (drain_line_index),
        .drain_busy         (drain_busy),
        .drain_busy_slot    (drain_busy_slot),
        .drain_walk_done    (drain_walk_done),
        .dr_valid           (dr_valid),
        .dr_pair            (dr_pair),
        .dr_row             (dr_row),
        .dr_ready           (dr_ready),
        .dr_data_valid      (dr_data_valid),
        .dr_data            (dr_data),
        .mc_write_valid     (mc_write_valid),
        .mc_write_ready     (mc_write_ready),
        .mc_write_addr      (mc_write_addr),
        .mc_write_format    (mc_write_format),
        .mc_write_last      (mc_write_last),
        .mc_write_data      (mc_write_data),
        .event_drained      (event_drained),
        .idle               (drain_idle)
    );

    // ------------------------------------------------------------------------
    // Fetch path
    // ------------------------------------------------------------------------
    lce_fetch u_fetch (
        .clk                     (core_clk),
        .reset                   (core_reset),
        .scan_en                 (scan_en),
        .cache_fetch_valid       (cache_fetch_valid),
        .cache_fetch_ready       (cache_fetch_ready),
        .cache_fetch_addr        (cache_fetch_addr),
        .cache_fetch_id          (cache_fetch_id),
        .lookup_valid            (lookup_valid),
        .lookup_addr             (lookup_addr),
        .lookup_hit              (lookup_hit),
        .lookup_pending          (lookup_pending),
        .lookup_slot             (lookup_slot),
        .lookup_format           (lookup_format),
        .lookup_flip             (lookup_flip),
        .fetch_hold_valid        (fetch_hold_valid),
        .fetch_hold_slot         (fetch_hold_slot),
        .fetch_hold_write        (fetch_hold_write),
        .fetch_hold_pair         (fetch_hold_pair),
        .fetch_hold_row          (fetch_hold_row),
        .alloc_valid             (alloc_valid),
        .wr_done                 (wr_done),
        .wr_slot                 (wr_slot),
        .wr_line                 (wr_line),
        .wr_format               (wr_format),
        .rd_valid                (rd_valid),
        .rd_pair                 (rd_pair),
        .rd_row                  (rd_row),
        .rd_id                   (rd_id),
        .rd_format               (rd_format),
        .rd_ready                (rd_ready),
        .fill_credit_ok          (fill_credit_ok),
        .fill_credit_take_store  (fill_credit_take_store),
        .fill_credit_store_wants (fill_credit_store_wants),
        .mc_read_valid           (mc_read_valid),
        .mc_read_ready           (mc_read_ready),
        .mc_read_addr            (mc_read_addr),
        .mc_read_id              (mc_read_id),
        .tracker_valid           (tracker_valid),
        .tracker_id              (tracker_id),
        .tracker_pop             (tracker_pop),
        .event_fetch             (event_fetch),
        .event_hit               (event_hit),
        .event_miss              (event_miss)
    );

    lce_return_input u_return_input (
        .clk                     (core_clk),
        .reset                   (core_reset),
        .scan_en                 (scan_en),
        .mc_return_valid         (mc_return_valid),
        .mc_return_ready         (mc_return_ready),
        .mc_return_id            (mc_return_id),
        .mc_return_format        (mc_return_format),
        .mc_return_last          (mc_return_last),
        .mc_return_data          (mc_return_data),
        .tracker_valid           (tracker_valid),
        .tracker_id              (tracker_id),
        .tracker_pop             (tracker_pop),
        .fill_credit_ok          (fill_credit_ok),
        .fill_credit_two         (fill_credit_two),
        .fill_credit_store_wants (fill_credit_store_wants),
        .fill_credit_take_store  (fill_credit_take_store),
        .fill_credit_take_return (fill_credit_take_return),
        .return_line_valid       (return_line_valid),
        .return_line_data        (return_line_data),
        .return_line_id          (return_line_id),
        .return_line_format      (return_line_format),
        .return_line_zero        (return_line_zero),
        .return_line_ready       (return_line_ready),
        .error_events            (return_errors)
    );

    lce_decompressor #(
        .DICT_ENTRIES (DICT_ENTRIES)
    ) u_decompressor (
        .clk                     (core_clk),
        .reset                   (core_reset),
        .scan_en                 (scan_en),
        .store_line_valid        (store_line_valid),
        .store_line_data         (store_line_data),
        .store_line_id           (store_line_id),
        .store_line_format       (store_line_format),
        .return_line_valid       (return_line_valid),
        .return_line_data        (return_line_data),
        .return_line_id          (return_line_id),
        .return_line_format      (return_line_format),
        .return_line_zero        (return_line_zero),
        .return_line_ready       (return_line_ready),
        .fill_credit_take_store  (fill_credit_take_store),
        .fill_credit_take_return (fill_credit_take_return),
        .fill_credit_ok          (fill_credit_ok),
        .fill_credit_two         (fill_credit_two),
        .cache_fill_valid        (cache_fill_valid),
        .cache_fill_ready        (cache_fill_ready),
        .cache_fill_id           (cache_fill_id),
        .cache_fill_last         (cache_fill_last),
        .cache_fill_data         (cache_fill_data),
        .error_events            (decode_errors)
    );

    // ------------------------------------------------------------------------
    // Registers and ring
    // ------------------------------------------------------------------------
    assign status_empty = evict_idle & store_idle & drain_idle & (slots_in_use == 7'd0);
    assign error_events = return_errors | decode_errors | {error_evict_framing, 5'd0};

    lce_regfile u_regfile (
        .clk            (core_clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .req_valid      (req_valid),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .req_rdata      (req_rdata),
        .req_status     (req_status),
        .flush_start    (flush_start),
        .timeout_enable (timeout_enable),
        .watermark_high (watermark_high),
        .watermark_low  (watermark_low),
        .idle_timeout   (idle_timeout),
        .status_empty   (status_empty),
        .slots_in_use   (slots_in_use),
        .drain_urgent   (drain_urgent),
        .drain_all      (drain_all),
        .error_events   (error_events),
        .event_evict    (event_evict),
        .event_fetch    (event_fetch),
        .event_hit      (event_hit),
        .event_miss     (event_miss),
        .event_drained  (event_drained)
    );

    lce_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .core_clk       (core_clk),
        .core_reset     (core_reset),
        .req_valid      (req_valid),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .req_rdata      (req_rdata),
        .req_status     (req_status)
    );

endmodule
