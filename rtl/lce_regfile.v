// ============================================================================
// lce_regfile.v : control, status, counters and sticky errors
// ============================================================================

module lce_regfile (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire        req_valid,
    input  wire        req_write,
    input  wire [7:0]  req_addr,
    input  wire [31:0] req_wdata,
    output reg  [31:0] req_rdata,
    output reg  [1:0]  req_status,

    output reg         flush_start,
    output reg         timeout_enable,
    output reg  [6:0]  watermark_high,
    output reg  [6:0]  watermark_low,
    output reg  [15:0] idle_timeout,

    input  wire        status_empty,
    input  wire [6:0]  slots_in_use,
    input  wire        drain_urgent,
    input  wire        drain_all,
    input  wire [5:0]  error_events,
    input  wire        event_evict,
    input  wire        event_fetch,
    input  wire        event_hit,
    input  wire        event_miss,
    input  wire        event_drained
);

    // ========================================================================
    // Register indices and values
    // ========================================================================

    localparam [7:0]  INDEX_ID           = 8'd0;
    localparam [7:0]  INDEX_CONTROL      = 8'd1;
    localparam [7:0]  INDEX_WATERMARK    = 8'd2;
    localparam [7:0]  INDEX_IDLE_TIMEOUT = 8'd3;
    localparam [7:0]  INDEX_STATUS       = 8'd4;
    localparam [7:0]  INDEX_ERRORS       = 8'd5;
    localparam [7:0]  INDEX_EVICTIONS    = 8'd6;
    localparam [7:0]  INDEX_FETCHES      = 8'd7;
    localparam [7:0]  INDEX_HITS         = 8'd8;
    localparam [7:0]  INDEX_MISSES       = 8'd9;
    localparam [7:0]  INDEX_DRAINED      = 8'd10;

    localparam [31:0] ID_VALUE           = 32'h4C43_0001;
    localparam [6:0]  HIGH_RESET         = 7'd48;
    localparam [6:0]  LOW_RESET          = 7'd16;
    localparam [15:0] TIMEOUT_RESET      = 16'd1024;

    localparam [1:0]  STATUS_DONE        = 2'd0;
    localparam [1:0]  STATUS_UNMAPPED    = 2'd2;

    // ========================================================================
    // Write decode
    // ========================================================================

    wire access_write    = req_valid & req_write;
    wire write_control   = access_write & (req_addr == INDEX_CONTROL);
    wire write_watermark = access_write & (req_addr == INDEX_WATERMARK);
    wire write_timeout   = access_write & (req_addr == INDEX_IDLE_TIMEOUT);
    wire write_errors    = access_write & (req_addr == INDEX_ERRORS);

    wire flush_request   = write_control & req_wdata[0];

    // ========================================================================
    // Control registers
    // ========================================================================

    reg flush_active;

    always @(posedge clk) begin
        if (reset) begin
            flush_start    <= 1'b0;
            flush_active   <= 1'b0;
            timeout_enable <= 1'b1;
            watermark_high <= HIGH_RESET;
            watermark_low  <= LOW_RESET;
            idle_timeout   <= TIMEOUT_RESET;
        end
        else begin
            flush_start <= flush_request;

            if (flush_request)
                flush_active <= 1'b1;
            else if (status_empty)
                flush_active <= 1'b0;

            if (write_control)
                timeout_enable <= req_wdata[1];

            if (write_watermark) begin
                watermark_high <= req_wdata[6:0];
                watermark_low  <= req_wdata[14:8];
            end

            if (write_timeout)
                idle_timeout <= req_wdata[15:0];
        end
    end

    // ========================================================================
    // Sticky errors
    // ========================================================================

    reg  [5:0] errors;
    wire [5:0] errors_clear = write_errors ? req_wdata[5:0] : 6'd0;

    // A new event wins over a clear of the same bit in the same cycle.
    always @(posedge clk) begin
        if (reset)
            errors <= 6'd0;
        else
            errors <= (errors & ~errors_clear) | error_events;
    end

    // ========================================================================
    // Event counters
    // ========================================================================

    wire        evict_clk;
    wire        fetch_clk;
    wire        hit_clk;
    wire        miss_clk;
    wire        drained_clk;

    reg  [31:0] evictions;
    reg  [31:0] fetches;
    reg  [31:0] hits;
    reg  [31:0] misses;
    reg  [31:0] drained;

    lce_clock_gate u_gate_evict (
        .clk         (clk),
        .enable      (event_evict),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (evict_clk)
    );

    lce_clock_gate u_gate_fetch (
        .clk         (clk),
        .enable      (event_fetch),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (fetch_clk)
    );

    lce_clock_gate u_gate_hit (
        .clk         (clk),
        .enable      (event_hit),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (hit_clk)
    );

    lce_clock_gate u_gate_miss (
        .clk         (clk),
        .enable      (event_miss),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (miss_clk)
    );

    lce_clock_gate u_gate_drained (
        .clk         (clk),
        .enable      (event_drained),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (drained_clk)
    );

    // Each counter clock runs only in a cycle of its event or of reset.
    always @(posedge evict_clk) begin
        if (reset)
            evictions <= 32'd0;
        else
            evictions <= evictions + 32'd1;
    end

    always @(posedge fetch_clk) begin
        if (reset)
            fetches <= 32'd0;
        else
            fetches <= fetches + 32'd1;
    end

    always @(posedge hit_clk) begin
        if (reset)
            hits <= 32'd0;
        else
            hits <= hits + 32'd1;
    end

    always @(posedge miss_clk) begin
        if (reset)
            misses <= 32'd0;
        else
            misses <= misses + 32'd1;
    end

    always @(posedge drained_clk) begin
        if (reset)
            drained <= 32'd0;
        else
            drained <= drained + 32'd1;
    end

    // ========================================================================
    // Read access
    // ========================================================================

    reg [31:0] read_data;
    reg [1:0]  read_status;

    always @* begin
        read_data   = 32'd0;
        read_status = STATUS_DONE;
        case (req_addr)
            INDEX_ID:           read_data = ID_VALUE;
            INDEX_CONTROL:      read_data = {30'd0, timeout_enable, flush_active};
            INDEX_WATERMARK:    read_data = {17'd0, watermark_low, 1'b0, watermark_high};
            INDEX_IDLE_TIMEOUT: read_data = {16'd0, idle_timeout};
            INDEX_STATUS:       read_data = {14'd0, drain_all, drain_urgent, 1'b0, slots_in_use, 7'd0, status_empty};
            INDEX_ERRORS:       read_data = {26'd0, errors};
            INDEX_EVICTIONS:    read_data = evictions;
            INDEX_FETCHES:      read_data = fetches;
            INDEX_HITS:         read_data = hits;
            INDEX_MISSES:       read_data = misses;
            INDEX_DRAINED:      read_data = drained;
            default:            read_status = STATUS_UNMAPPED;
        endcase
    end

    // The answer is held until the next access and is not reset, because the
    // ring node may still be sampling it across the clock domains.
    always @(posedge clk) begin
        if (req_valid) begin
            req_rdata  <= read_data;
            req_status <= read_status;
        end
    end

endmodule
