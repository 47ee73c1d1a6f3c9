// ============================================================================
// lce_tb_ring_pair.sv : two lanes on one register ring
// ============================================================================

`timescale 1ns/1ps

module lce_tb_ring_pair;

  // ==========================================================================
  // Parameters
  // ==========================================================================

  localparam real RING_PERIOD_NS    = 10.0;
  localparam real CORE_PERIOD_NS    = 0.9375;
  localparam real INPUT_DELAY_NS    = 0.1;
  localparam int  LANES             = 2;
  localparam int  SETTLE_CYCLES     = 30;
  localparam int  ERROR_PRINT_LIMIT = 40;

  localparam bit [7:0] REG_ID           = 8'd0;
  localparam bit [7:0] REG_CONTROL      = 8'd1;
  localparam bit [7:0] REG_WATERMARK    = 8'd2;
  localparam bit [7:0] REG_IDLE_TIMEOUT = 8'd3;
  localparam bit [7:0] REG_STATUS       = 8'd4;

  localparam bit [31:0] ID_VALUE           = 32'h4C43_0001;
  localparam bit [31:0] CONTROL_RESET      = 32'h0000_0002;
  localparam bit [31:0] WATERMARK_RESET    = 32'h0000_1030;
  localparam bit [31:0] IDLE_TIMEOUT_RESET = 32'h0000_0400;

  localparam bit [1:0] FRAME_READ      = 2'd1;
  localparam bit [1:0] FRAME_WRITE     = 2'd2;
  localparam bit [1:0] FRAME_RESPONSE  = 2'd3;
  localparam bit [1:0] STATUS_DONE     = 2'd0;
  localparam bit [1:0] STATUS_UNMAPPED = 2'd2;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  bit core_clk   = 1'b0;
  bit ring_clk   = 1'b0;
  bit core_rst_n = 1'b0;
  bit ring_rst_n = 1'b0;

  initial forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(RING_PERIOD_NS / 4.0);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  wire dut_core_rst_n;
  wire dut_ring_rst_n;

  assign #(INPUT_DELAY_NS) dut_core_rst_n = core_rst_n;
  assign #(INPUT_DELAY_NS) dut_ring_rst_n = ring_rst_n;

  // ==========================================================================
  // Ring and lanes
  // ==========================================================================

  bit          master_valid;
  bit  [31:0]  master_data;
  wire         ring_valid [LANES + 1];
  wire [31:0]  ring_data  [LANES + 1];

  assign #(INPUT_DELAY_NS) ring_valid[0] = master_valid;
  assign #(INPUT_DELAY_NS) ring_data[0]  = master_data;

  wire         fill_valid   [LANES];
  wire         write_valid  [LANES];
  wire         read_valid   [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    wire         cache_evict_ready;
    wire         cache_fetch_ready;
    wire [5:0]   cache_fill_id;
    wire         cache_fill_last;
    wire [255:0] cache_fill_data;
    wire [26:0]  mc_write_addr;
    wire [1:0]   mc_write_format;
    wire         mc_write_last;
    wire [255:0] mc_write_data;
    wire [26:0]  mc_read_addr;
    wire [5:0]   mc_read_id;
    wire         mc_return_ready;
    wire [16:0]  scan_out;

    meknes_lce dut (
      .core_clk          (core_clk),
      .core_rst_n        (dut_core_rst_n),
      .ring_clk          (ring_clk),
      .ring_rst_n        (dut_ring_rst_n),
      .cache_evict_valid (1'b0),
      .cache_evict_ready (cache_evict_ready),
      .cache_evict_addr  (27'd0),
      .cache_evict_last  (1'b0),
      .cache_evict_data  (256'd0),
      .cache_fetch_valid (1'b0),
      .cache_fetch_ready (cache_fetch_ready),
      .cache_fetch_addr  (27'd0),
      .cache_fetch_id    (6'd0),
      .cache_fill_valid  (fill_valid[lane]),
      .cache_fill_ready  (1'b1),
      .cache_fill_id     (cache_fill_id),
      .cache_fill_last   (cache_fill_last),
      .cache_fill_data   (cache_fill_data),
      .mc_write_valid    (write_valid[lane]),
      .mc_write_ready    (1'b1),
      .mc_write_addr     (mc_write_addr),
      .mc_write_format   (mc_write_format),
      .mc_write_last     (mc_write_last),
      .mc_write_data     (mc_write_data),
      .mc_read_valid     (read_valid[lane]),
      .mc_read_ready     (1'b1),
      .mc_read_addr      (mc_read_addr),
      .mc_read_id        (mc_read_id),
      .mc_return_valid   (1'b0),
      .mc_return_ready   (mc_return_ready),
      .mc_return_id      (6'd0),
      .mc_return_format  (2'd0),
      .mc_return_last    (1'b0),
      .mc_return_data    (256'd0),
      .ring_in_valid     (ring_valid[lane]),
      .ring_in_data      (ring_data[lane]),
      .ring_out_valid    (ring_valid[lane + 1]),
      .ring_out_data     (ring_data[lane + 1]),
      .scan_en           (1'b0),
      .scan_mode         (1'b0),
      .scan_in           (17'd0),
      .scan_out          (scan_out)
    );
  end

  lce_tb_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (master_valid),
    .ring_in_data   (master_data),
    .ring_out_valid (ring_valid[LANES]),
    .ring_out_data  (ring_data[LANES])
  );

  // ==========================================================================
  // Errors
  // ==========================================================================

  int error_count = 0;
  int accesses    = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT)
      $display("ERROR: %0t: %s", $time, message);
  endfunction

  // The memory and cache channels stay idle, so no lane offers anything
  always @(posedge core_clk)
    if (core_rst_n)
      for (int lane = 0; lane < LANES; lane++)
        if ({fill_valid[lane], write_valid[lane], read_valid[lane]} !== 3'b000)
          report_error($sformatf("lane %0d: fill, write and read valid %b%b%b with idle channels",
                                 lane, fill_valid[lane], write_valid[lane], read_valid[lane]));

  // ==========================================================================
  // Ring access
  // ==========================================================================

  // One request, its one response, then a quiet ring for SETTLE_CYCLES, so
  // that a second frame for the same request shows as a stray frame.
  task automatic ring_access(input  bit [1:0]  kind,
                             input  bit [5:0]  hops,
                             input  bit [7:0]  index,
                             input  bit [31:0] data,
                             output bit [31:0] word0,
                             output bit [31:0] word1,
                             output bit        answered);
    ring.request_word0   = {kind, hops, 2'b00, 14'b0, index};
    ring.request_word1   = data;
    ring.request_now     = 1'b0;
    ring.request_pending = 1'b1;
    wait (!ring.request_pending);
    word0    = ring.response_first;
    word1    = ring.response_second;
    answered = ring.response_answered;
    accesses++;
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
  endtask

  task automatic lane_access(int lane, bit write, bit [7:0] index, bit [31:0] data,
                             bit [1:0] status, output bit [31:0] value);
    bit [31:0] word0;
    bit        answered;
    ring_access(write ? FRAME_WRITE : FRAME_READ, 6'(lane), index, data, word0, value, answered);
    if (!answered)
      report_error($sformatf("lane %0d: %s of register %0d got no response", lane, write ? "write" : "read", index));
    else if (word0 != {FRAME_RESPONSE, 6'd0, status, 14'b0, index})
      report_error($sformatf("lane %0d: %s of register %0d answered with word 0 %h, expected status %0d",
                             lane, write ? "write" : "read", index, word0, status));
    else if (write && value != data)
      report_error($sformatf("lane %0d: write of register %0d answered with %h, written %h", lane, index, value, data));
  endtask

  task automatic lane_write(int lane, bit [7:0] index, bit [31:0] data);
    bit [31:0] value;
    lane_access(lane, 1'b1, index, data, STATUS_DONE, value);
  endtask

  task automatic lane_check(int lane, bit [7:0] index, bit [31:0] expected, bit [31:0] mask, string label);
    bit [31:0] value;
    lane_access(lane, 1'b0, index, 32'h0, STATUS_DONE, value);
    if ((value & mask) != (expected & mask))
      report_error($sformatf("%s: lane %0d register %0d reads %h, expected %h under mask %h",
                             label, lane, index, value, expected, mask));
  endtask

  task automatic check_both(bit [31:0] watermark [LANES], bit [31:0] idle_timeout [LANES], string label);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_check(lane, REG_WATERMARK, watermark[lane], 32'h7F7F, label);
      lane_check(lane, REG_IDLE_TIMEOUT, idle_timeout[lane], 32'hFFFF, label);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    bit [31:0] watermark    [LANES];
    bit [31:0] idle_timeout [LANES];
    bit [31:0] word0;
    bit [31:0] word1;
    bit [31:0] value;
    bit        answered;

    // Both domains of both lanes held in reset with their clocks running
    repeat (8) @(posedge ring_clk);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (4) @(posedge ring_clk);

    // Reset values and identity
    for (int lane = 0; lane < LANES; lane++) begin
      watermark[lane]    = WATERMARK_RESET;
      idle_timeout[lane] = IDLE_TIMEOUT_RESET;
      lane_check(lane, REG_ID, ID_VALUE, 32'hFFFF_FFFF, "reset");
      lane_check(lane, REG_CONTROL, CONTROL_RESET, 32'h3, "reset");
    end
    check_both(watermark, idle_timeout, "reset");

    // Lane 1 alone, then lane 0 alone
    watermark[1]    = 32'h0000_0A28;
    idle_timeout[1] = 32'h0000_1234;
    lane_write(1, REG_WATERMARK, watermark[1]);
    lane_write(1, REG_IDLE_TIMEOUT, idle_timeout[1]);
    check_both(watermark, idle_timeout, "lane 1 written");

    watermark[0]    = 32'h0000_0C3A;
    idle_timeout[0] = 32'h0000_0077;
    lane_write(0, REG_WATERMARK, watermark[0]);
    lane_write(0, REG_IDLE_TIMEOUT, idle_timeout[0]);
    check_both(watermark, idle_timeout, "lane 0 written");

    // Flush of lane 1 with the timeout of lane 0 disabled
    lane_write(0, REG_CONTROL, 32'h0);
    lane_check(0, REG_CONTROL, 32'h0, 32'h3, "lane 0 timeout off");
    lane_check(1, REG_CONTROL, CONTROL_RESET, 32'h3, "lane 0 timeout off");
    lane_write(1, REG_CONTROL, 32'h3);
    lane_check(0, REG_CONTROL, 32'h0, 32'h3, "lane 1 flushed");
    lane_check(1, REG_CONTROL, CONTROL_RESET, 32'h3, "lane 1 flushed");
    lane_check(1, REG_STATUS, 32'h1, 32'h3_7F01, "lane 1 flushed");
    check_both(watermark, idle_timeout, "lane 1 flushed");

    // Unmapped index on lane 1
    lane_access(1, 1'b0, 8'd11, 32'h0, STATUS_UNMAPPED, value);
    if (value != 0)
      report_error($sformatf("lane 1: unmapped index 11 reads %h", value));

    // A request past both lanes comes back to the master untaken
    ring_access(FRAME_WRITE, 6'd2, REG_WATERMARK, 32'h0000_0511, word0, word1, answered);
    if (!answered || word0 != {FRAME_WRITE, 6'd0, 2'b00, 14'b0, REG_WATERMARK} || word1 != 32'h0000_0511)
      report_error($sformatf("write with hops 2 came back as %0d %h %h", answered, word0, word1));
    check_both(watermark, idle_timeout, "write past both lanes");

    // Every request had one response
    if (ring.stray_frames != 0 || ring.frame_errors != 0 || ring.unknown_outputs != 0)
      report_error($sformatf("ring: %0d stray frames, %0d broken frames, %0d unknown outputs",
                             ring.stray_frames, ring.frame_errors, ring.unknown_outputs));
    $display("ring pair: %0d accesses, %0d stray frames, %0d broken frames", accesses, ring.stray_frames, ring.frame_errors);

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish;
  end

  initial begin
    #(200_000);
    $display("ERROR: time limit reached");
    $display("BENCH FAIL");
    $error("time limit reached");
    $finish;
  end

endmodule
