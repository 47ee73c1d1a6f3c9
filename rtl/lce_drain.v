// ============================================================================
// lce_drain.v : drain engine, line buffer and mc_write port
// ============================================================================

module lce_drain (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         drain_start,
    input  wire [5:0]   drain_slot,
    input  wire [23:0]  drain_region,
    input  wire [7:0]   drain_valid_bits,
    input  wire [7:0]   drain_pending_bits,
    input  wire [15:0]  drain_formats,
    input  wire         drain_flip,
    output wire         drain_line_done,
    output wire [5:0]   drain_line_slot,
    output wire [2:0]   drain_line_index,
    output wire         drain_busy,
    output wire [5:0]   drain_busy_slot,
    output reg          drain_walk_done,

    output wire         dr_valid,
    output wire         dr_pair,
    output wire [7:0]   dr_row,
    input  wire         dr_ready,
    input  wire         dr_data_valid,
    input  wire [511:0] dr_data,

    output wire         mc_write_valid,
    input  wire         mc_write_ready,
    output reg  [26:0]  mc_write_addr,
    output reg  [1:0]   mc_write_format,
    output reg          mc_write_last,
    output reg  [255:0] mc_write_data,

    output wire         event_drained,
    output wire         idle
);

    integer k;

    // ========================================================================
    // Walk over the valid lines
    // ========================================================================

    // The walk of a slot starts in the cycle of drain_start
    reg        active;
    reg  [7:0] remaining;

    wire       walking = active || drain_start;
    wire [7:0] unread  = drain_start ? 8'hff : remaining;
    wire [7:0] to_read = unread & drain_valid_bits;

    reg  [2:0] next_index;
    reg        next_found;
    reg        more_found;

    always @* begin
        next_index = 3'd0;
        next_found = 1'b0;
        more_found = 1'b0;
        for (k = 7; k >= 0; k = k - 1) begin
            if (to_read[k]) begin
                more_found = more_found || next_found;
                next_index = k[2:0];
                next_found = 1'b1;
            end
        end
    end

    wire [7:0]  next_bit     = 8'd1 << next_index;
    wire [26:0] next_addr    = {drain_region, next_index};
    wire [1:0]  next_format  = drain_formats[next_index*2 +: 2];

    // ========================================================================
    // Line count
    // ========================================================================

    // A read is issued only while at most one line is in flight, in the read
    // register or in the line buffer. Every read then finds the read register
    // free when its data returns, and bursts still follow back to back.
    reg         flight1;
    reg         flight2;
    reg         held;
    reg         buffered;

    // The read register holds a line from the cycle of dr_data_valid on.
    wire        held_now = dr_data_valid || held;
    wire [2:0]  lines    = {2'd0, flight1} + {2'd0, flight2} + {2'd0, held_now} + {2'd0, buffered};

    assign dr_valid = walking && next_found
                      && !drain_pending_bits[next_index] && lines <= 3'd1;
    assign dr_pair  = ^next_addr[2:0] ^ drain_flip;
    assign dr_row   = {drain_slot, next_index[2:1]};

    wire        issue = dr_valid && dr_ready;

    // The walk ends with the read of its last valid line, or when no valid
    // line is left to read. The directory may then start the next slot
    // while this one's lines are still on their way to mc_write.
    wire        last_read = issue && !more_found;
    wire        walk_end  = walking && (!next_found || last_read);

    always @(posedge clk) begin
        if (reset) begin
            active          <= 1'b0;
            remaining       <= 8'd0;
            drain_walk_done <= 1'b0;
        end else begin
            active          <= walking && !walk_end;
            remaining       <= unread & ~(issue ? next_bit : 8'd0);
            drain_walk_done <= walk_end;
        end
    end

    // ========================================================================
    // Reads in flight
    // ========================================================================

    reg  [26:0] flight_addr1;
    reg  [26:0] flight_addr2;
    reg  [26:0] held_addr;
    reg  [1:0]  flight_format1;
    reg  [1:0]  flight_format2;
    reg  [1:0]  held_format;
    reg  [5:0]  flight_slot1;
    reg  [5:0]  flight_slot2;
    reg  [5:0]  held_slot;

    // ========================================================================
    // Port stage and line buffer
    // ========================================================================

    reg  [26:0]  buffer_addr;
    reg  [1:0]   buffer_format;
    reg  [5:0]   buffer_slot;
    reg  [5:0]   port_slot;
    reg  [511:0] buffer_data;
    reg  [255:0] upper_data;
    reg          write_valid;

    // The port takes a new line when it is empty or sending its last beat.
    wire         port_free   = !write_valid || (mc_write_ready && mc_write_last);
    wire         port_from_buffer = port_free && buffered;
    wire         port_from_held   = port_free && !buffered && held_now;
    wire         port_load   = port_from_buffer || port_from_held;
    wire         upper_send  = write_valid && mc_write_ready && !mc_write_last;

    wire         buffer_leave = port_from_buffer;
    wire         buffer_load  = held_now && !port_from_held && (!buffered || buffer_leave);
    wire         held_leave   = port_from_held || buffer_load;

    wire [26:0]  line_addr   = buffered ? buffer_addr   : held_addr;
    wire [1:0]   line_format = buffered ? buffer_format : held_format;
    wire [5:0]   line_slot   = buffered ? buffer_slot   : held_slot;
    wire [511:0] line_data   = buffered ? buffer_data   : dr_data;
    wire         two_beats   = line_format != 2'd1;

    always @(posedge clk) begin
        if (reset) begin
            flight1  <= 1'b0;
            flight2  <= 1'b0;
            held     <= 1'b0;
            buffered <= 1'b0;
        end else begin
            flight1  <= issue;
            flight2  <= flight1;
            held     <= held_now && !held_leave;
            buffered <= buffer_load || (buffered && !buffer_leave);
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            flight_addr1   <= next_addr;
            flight_format1 <= next_format;
            flight_slot1   <= drain_slot;
        end
        if (flight1) begin
            flight_addr2   <= flight_addr1;
            flight_format2 <= flight_format1;
            flight_slot2   <= flight_slot1;
        end
        if (flight2) begin
            held_addr   <= flight_addr2;
            held_format <= flight_format2;
            held_slot   <= flight_slot2;
        end
        if (buffer_load) begin
            buffer_addr   <= held_addr;
            buffer_format <= held_format;
        end
    end

    wire buffer_clk;
    wire port_clk;
    wire upper_clk;

    lce_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (buffer_load),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (buffer_clk)
    );

    lce_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (port_load || upper_send),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (port_clk)
    );

    lce_clock_gate u_upper_gate (
        .clk         (clk),
        .enable      (port_load),
        .reset       (reset),
        .test_enable (scan_en),
        .gclk        (upper_clk)
    );

    // Slot tags on the gated clocks, to keep the load enables light
    always @(posedge buffer_clk) begin
        buffer_data <= dr_data;
        buffer_slot <= held_slot;
    end

    always @(posedge upper_clk) begin
        upper_data <= line_data[511:256];
        port_slot  <= line_slot;
    end

    always @(posedge port_clk) begin
        mc_write_data <= port_load ? line_data[255:0] : upper_data;
    end

    // ========================================================================
    // mc_write port
    // ========================================================================

    always @(posedge clk) begin
        if (reset) begin
            write_valid   <= 1'b0;
            mc_write_last <= 1'b0;
        end else if (port_load) begin
            write_valid   <= 1'b1;
            mc_write_last <= !two_beats;
        end else if (upper_send) begin
            write_valid   <= 1'b1;
            mc_write_last <= 1'b1;
        end else if (mc_write_ready) begin
            write_valid   <= 1'b0;
            mc_write_last <= 1'b0;
        end
    end

    // Masking with reset keeps the port closed in the first cycle of reset,
    // before the register has been cleared.
    assign mc_write_valid = write_valid & ~reset;

    always @(posedge clk) begin
        if (port_load) begin
            mc_write_addr   <= line_addr;
            mc_write_format <= line_format;
        end
    end

    // ========================================================================
    // Line done
    // ========================================================================

    assign drain_line_done  = write_valid && mc_write_ready && mc_write_last;
    assign drain_line_slot  = port_slot;
    assign drain_line_index = mc_write_addr[2:0];
    assign event_drained    = drain_line_done;

    // Lines leave in the order they were read, so a slot whose walk has
    // ended has no line left in the drain once the oldest line is of
    // another slot.
    assign drain_busy      = flight1 || flight2 || held_now || buffered || write_valid;
    assign drain_busy_slot = write_valid ? port_slot
                             : buffered ? buffer_slot
                             : held_now ? held_slot
                             : flight2 ? flight_slot2
                             : flight_slot1;
    assign idle            = !active && !drain_busy;

endmodule
