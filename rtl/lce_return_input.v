// ============================================================================
// lce_return_input.v : mc_return port, framing and return checks
// ============================================================================

module lce_return_input (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         mc_return_valid,
    output wire         mc_return_ready,
    input  wire [5:0]   mc_return_id,
    input  wire [1:0]   mc_return_format,
    input  wire         mc_return_last,
    input  wire [255:0] mc_return_data,

    input  wire         tracker_valid,
    input  wire [5:0]   tracker_id,
    output wire         tracker_pop,

    input  wire         fill_credit_ok,
    input  wire         fill_credit_two,
    input  wire         fill_credit_store_wants,
    input  wire         fill_credit_take_store,
    output wire         fill_credit_take_return,

    output wire         return_line_valid,
    output wire [511:0] return_line_data,
    output wire [5:0]   return_line_id,
    output wire [1:0]   return_line_format,
    output wire         return_line_zero,
    input  wire         return_line_ready,

    output reg  [5:0]   error_events
);

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    reg  return_ready;
    wire beat_taken = mc_return_valid & return_ready;

    reg       beat_valid;
    reg       beat_first;
    reg       beat_last;
    reg [5:0] beat_id;
    reg [1:0] beat_format;
    reg       at_start;
    reg       at_second;

    always @(posedge clk) begin
        if (reset) begin
            beat_valid  <= 1'b0;
            beat_first  <= 1'b0;
            beat_last   <= 1'b0;
            beat_id     <= 6'd0;
            beat_format <= 2'd0;
            at_start    <= 1'b1;
            at_second   <= 1'b0;
        end else begin
            beat_valid <= beat_taken;
            if (beat_taken) begin
                beat_first  <= at_start;
                beat_last   <= mc_return_last;
                beat_id     <= mc_return_id;
                beat_format <= mc_return_format;
                at_start    <= mc_return_last;
                at_second   <= at_start & ~mc_return_last;
            end
        end
    end

    // Beat 0 of a return goes to the lower half and beat 1 to the upper
    // half. Later beats of an overlong return are dropped.
    wire         gclk_lower;
    wire         gclk_upper;
    reg  [255:0] lower_data;
    reg  [255:0] upper_data;

    lce_clock_gate u_gate_lower (
        .clk         (clk),
        .enable      (beat_taken & at_start),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (gclk_lower)
    );

    lce_clock_gate u_gate_upper (
        .clk         (clk),
        .enable      (beat_taken & at_second),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (gclk_upper)
    );

    always @(posedge gclk_lower) begin
        lower_data <= mc_return_data;
    end

    always @(posedge gclk_upper) begin
        upper_data <= mc_return_data;
    end

    assign return_line_data = {upper_data, lower_data};

    // ------------------------------------------------------------------------
    // Return checks
    // ------------------------------------------------------------------------

    reg       return_expected;
    reg [5:0] return_id;
    reg [1:0] return_format;
    reg [1:0] return_count;

    wire       opening       = beat_valid & beat_first;
    wire       expected      = opening ? tracker_valid : return_expected;
    wire [5:0] line_id       = opening ? tracker_id    : return_id;
    wire [1:0] line_format   = opening ? beat_format   : return_format;
    wire [1:0] count_step    = (return_count == 2'd3) ? 2'd3 : return_count + 2'd1;
    wire [1:0] line_count    = opening    ? 2'd1       :
                               beat_valid ? count_step :
                                            return_count;
    wire       framing_wrong = (line_format == 2'd1) ? (line_count != 2'd1) : (line_count != 2'd2);
    wire       closing       = beat_valid & beat_last & expected;

    always @(posedge clk) begin
        if (reset) begin
            return_expected <= 1'b0;
            return_id       <= 6'd0;
            return_format   <= 2'd0;
            return_count    <= 2'd0;
        end else if (beat_valid) begin
            return_expected <= expected;
            return_id       <= line_id;
            return_format   <= line_format;
            return_count    <= line_count;
        end
    end

    assign tracker_pop = opening & tracker_valid;

    always @(posedge clk) begin
        if (reset) begin
            error_events <= 6'd0;
        end else begin
            error_events[0] <= opening & ~tracker_valid;
            error_events[1] <= opening & tracker_valid & (beat_id != tracker_id);
            error_events[2] <= opening & tracker_valid & (beat_format == 2'd3);
            error_events[3] <= closing & framing_wrong;
            error_events[4] <= 1'b0;
            error_events[5] <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Fill credit
    // ------------------------------------------------------------------------

    // A return takes its credit once its first beat passes the tracker
    // check. It leaves the last free credit to a store read that asks for
    // one in the same cycle.
    reg  credit_wanted;
    reg  credit_held;
    wire credit_free = fill_credit_ok & (fill_credit_two | ~fill_credit_store_wants);
    wire credit_take = ((opening & tracker_valid) | credit_wanted) & credit_free;
    wire credit_ready = credit_held | credit_take;

    assign fill_credit_take_return = credit_take;

    // ------------------------------------------------------------------------
    // Line handoff
    // ------------------------------------------------------------------------

    reg  pending;
    wire line_present = closing | pending;
    wire commit       = return_line_valid & return_line_ready;

    assign return_line_valid  = line_present & credit_ready;
    assign return_line_id     = line_id;
    assign return_line_format = line_format;
    assign return_line_zero   = (line_format == 2'd3) | framing_wrong;

    always @(posedge clk) begin
        if (reset) begin
            credit_wanted <= 1'b0;
            credit_held   <= 1'b0;
            pending       <= 1'b0;
        end else begin
            credit_wanted <= ((opening & tracker_valid) | credit_wanted) & ~credit_take;
            credit_held   <= credit_ready & ~commit;
            pending       <= line_present & ~commit;
        end
    end

    // ------------------------------------------------------------------------
    // Port ready
    // ------------------------------------------------------------------------

    // The ready register looks one cycle ahead. A line that is complete in
    // the next cycle blocks beat 0 of the following return unless it will
    // surely be taken then, which needs its credit in hand and no store line
    // entering. A store line enters three cycles after its grant, so two
    // delay flops predict it.
    reg [1:0] store_delay;

    wire line_next   = (beat_taken & mc_return_last) | (line_present & ~commit);
    wire commit_next = credit_ready & ~commit & ~store_delay[1];

    always @(posedge clk) begin
        if (reset) begin
            store_delay  <= 2'b00;
            return_ready <= 1'b0;
        end else begin
            store_delay  <= {store_delay[0], fill_credit_take_store};
            return_ready <= ~line_next | commit_next;
        end
    end

    // Masking with reset keeps the port closed in the first cycle of reset,
    // before the register has been cleared.
    assign mc_return_ready = return_ready & ~reset;

endmodule
