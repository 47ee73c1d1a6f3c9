// ============================================================================
// lce_ring_node.v : register ring node and core handshake
// ============================================================================

module lce_ring_node (
    input  wire        ring_clk,
    input  wire        ring_reset,
    input  wire        ring_in_valid,
    input  wire [31:0] ring_in_data,
    output wire        ring_out_valid,
    output reg  [31:0] ring_out_data,

    input  wire        core_clk,
    input  wire        core_reset,
    output reg         req_valid,
    output wire        req_write,
    output wire [7:0]  req_addr,
    output wire [31:0] req_wdata,
    input  wire [31:0] req_rdata,
    input  wire [1:0]  req_status
);

    // ========================================================================
    // Frame fields
    // ========================================================================

    localparam [1:0] TYPE_READ        = 2'd1;
    localparam [1:0] TYPE_WRITE       = 2'd2;
    localparam [1:0] TYPE_RESPONSE    = 2'd3;

    localparam [1:0] STATUS_RESET     = 2'd1;

    localparam [2:0] STATE_IDLE       = 3'd0;
    localparam [2:0] STATE_DATA       = 3'd1;
    localparam [2:0] STATE_START      = 3'd2;
    localparam [2:0] STATE_WAIT       = 3'd3;
    localparam [2:0] STATE_REPLY      = 3'd4;
    localparam [2:0] STATE_REPLY_DATA = 3'd5;

    // ========================================================================
    // Input register
    // ========================================================================

    reg        in_valid;
    reg        in_second;
    reg [31:0] in_data;
    reg        word_phase;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            in_valid   <= 1'b0;
            in_second  <= 1'b0;
            word_phase <= 1'b0;
        end
        else begin
            in_valid <= ring_in_valid;
            if (ring_in_valid) begin
                in_second  <= word_phase;
                word_phase <= ~word_phase;
            end
        end
    end

    always @(posedge ring_clk) begin
        if (ring_in_valid)
            in_data <= ring_in_data;
    end

    // ========================================================================
    // Frame decode
    // ========================================================================

    wire [1:0]  in_type      = in_data[31:30];
    wire [5:0]  in_hops      = in_data[29:24];
    wire        in_request   = (in_type == TYPE_READ) | (in_type == TYPE_WRITE);
    wire        in_command   = in_valid & ~in_second;
    wire        in_payload   = in_valid & in_second;
    wire        take_command = in_command & in_request & (in_hops == 6'd0);

    reg         take_payload;

    always @(posedge ring_clk) begin
        if (ring_reset)
            take_payload <= 1'b0;
        else if (in_command)
            take_payload <= take_command;
    end

    wire        forward      = (in_command & ~take_command) | (in_payload & ~take_payload);
    wire [5:0]  forward_hops = in_request ? in_hops - 6'd1 : in_hops;
    wire [31:0] forward_word = in_second ? in_data : {in_type, forward_hops, in_data[23:0]};

    // ========================================================================
    // Access registers
    // ========================================================================

    // A request that reaches a busy node is dropped. The ring master keeps one
    // request on the ring at a time, so this only follows a protocol fault.
    reg  [2:0]  state;
    reg         request;
    reg         access_write;
    reg  [7:0]  access_addr;
    reg  [31:0] access_data;
    reg  [1:0]  access_status;

    wire        request_core;
    wire        acknowledge_ring;
    wire        core_ready_ring;
    reg         core_ready;
    reg         acknowledge;

    wire        state_idle       = (state == STATE_IDLE);
    wire        state_data       = (state == STATE_DATA);
    wire        state_start      = (state == STATE_START);
    wire        state_wait       = (state == STATE_WAIT);
    wire        state_reply      = (state == STATE_REPLY);
    wire        state_reply_data = (state == STATE_REPLY_DATA);

    wire        capture          = state_idle & take_command;
    wire        capture_data     = state_data & in_payload & take_payload;
    wire        refuse           = (state_start | state_wait) & ~core_ready_ring & ~acknowledge_ring;
    wire        complete         = state_wait & acknowledge_ring;

    // The response goes out only when nothing can arrive to be forwarded
    // during its two words.
    wire        path_clear       = ~in_valid & ~ring_in_valid;
    wire        send_command     = state_reply & path_clear;
    wire        send_payload     = state_reply_data;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            state   <= STATE_IDLE;
            request <= 1'b0;
        end
        else begin
            case (state)
                STATE_IDLE: begin
                    if (take_command)
                        state <= STATE_DATA;
                end
                STATE_DATA: begin
                    if (capture_data)
                        state <= STATE_START;
                end
                STATE_START: begin
                    if (refuse) begin
                        state <= STATE_REPLY;
                    end
                    else if (core_ready_ring & ~acknowledge_ring) begin
                        state   <= STATE_WAIT;
                        request <= 1'b1;
                    end
                end
                STATE_WAIT: begin
                    if (complete | refuse) begin
                        state   <= STATE_REPLY;
                        request <= 1'b0;
                    end
                end
                STATE_REPLY: begin
                    if (send_command)
                        state <= STATE_REPLY_DATA;
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    always @(posedge ring_clk) begin
        if (capture) begin
            access_write <= (in_type == TYPE_WRITE);
            access_addr  <= in_data[7:0];
        end
    end

    always @(posedge ring_clk) begin
        if (capture_data)
            access_data <= access_write ? in_data : 32'd0;
        else if (complete & ~access_write)
            access_data <= req_rdata;
    end

    always @(posedge ring_clk) begin
        if (refuse)
            access_status <= STATUS_RESET;
        else if (complete)
            access_status <= req_status;
    end

    // ========================================================================
    // Output register
    // ========================================================================

    wire [31:0] response_command = {TYPE_RESPONSE, 6'd0, access_status, 14'd0, access_addr};

    reg out_valid;

    always @(posedge ring_clk) begin
        if (ring_reset)
            out_valid <= 1'b0;
        else
            out_valid <= forward | send_command | send_payload;
    end

    // Masking with the ring reset keeps the ring closed in the first cycle
    // of reset, before the register has been cleared.
    assign ring_out_valid = out_valid & ~ring_reset;

    always @(posedge ring_clk) begin
        if (send_command)
            ring_out_data <= response_command;
        else if (send_payload)
            ring_out_data <= access_data;
        else if (forward)
            ring_out_data <= forward_word;
    end

    // ========================================================================
    // Domain crossings
    // ========================================================================

    // Address, write data and read data stay stable while the request or the
    // acknowledge is high, so only the handshake bits are synchronized.
    lce_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk (core_clk),
        .d   (request),
        .q   (request_core)
    );

    lce_sync #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk (ring_clk),
        .d   (acknowledge),
        .q   (acknowledge_ring)
    );

    lce_sync #(
        .WIDTH (1)
    ) u_core_ready_sync (
        .clk (ring_clk),
        .d   (core_ready),
        .q   (core_ready_ring)
    );

    // ========================================================================
    // Core side of the handshake
    // ========================================================================

    // A core reset clears core_ready, which stays low until the request has
    // been seen low. A stale access is then never repeated, and the ring side
    // sees even a reset shorter than a ring_clk period and withdraws its request.
    always @(posedge core_clk) begin
        if (core_reset) begin
            core_ready  <= 1'b0;
            req_valid   <= 1'b0;
            acknowledge <= 1'b0;
        end
        else begin
            core_ready  <= core_ready | ~request_core;
            req_valid   <= request_core & core_ready & ~acknowledge & ~req_valid;
            acknowledge <= req_valid | (acknowledge & request_core);
        end
    end

    assign req_write = access_write;
    assign req_addr  = access_addr;
    assign req_wdata = access_data;

endmodule
