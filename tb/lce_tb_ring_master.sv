// ============================================================================
// lce_tb_ring_master.sv : ring master and frame monitor for the bench
// ============================================================================

`timescale 1ns/1ps

module lce_tb_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output bit          ring_in_valid,
  output bit   [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  localparam int RESPONSE_TIMEOUT = 300;

  // ==========================================================================
  // Frame monitor
  // ==========================================================================

  bit [31:0] frame_word0 [$];
  bit [31:0] frame_word1 [$];
  bit        frame_open         = 1'b0;
  bit [31:0] frame_first        = '0;
  int        frame_errors       = 0;
  int        unknown_outputs    = 0;
  int        stray_frames       = 0;
  bit        access_in_progress = 1'b0;
  bit        out_of_reset       = 1'b0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_open   = 1'b0;
      out_of_reset = 1'b0;
      frame_word0.delete();
      frame_word1.delete();
    end else begin
      if (out_of_reset && ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data)))) begin
        unknown_outputs++;
        $display("ERROR: ring_out unknown at %0t (valid %b data %h)", $time, ring_out_valid, ring_out_data);
      end
      out_of_reset = 1'b1;

      if (frame_open) begin
        if (ring_out_valid !== 1'b1) begin
          frame_errors++;
          $display("ERROR: ring_out frame at %0t lost valid on its second word", $time);
        end
        frame_word0.push_back(frame_first);
        frame_word1.push_back(ring_out_data);
        if (!access_in_progress) begin
          stray_frames++;
          $display("ERROR: ring_out frame %h %h at %0t with no request on the ring", frame_first, ring_out_data, $time);
        end
        frame_open = 1'b0;
      end else if (ring_out_valid === 1'b1) begin
        frame_first = ring_out_data;
        frame_open  = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  // One process serves every request so that callers stay small. With now
  // set, word 0 is driven in the cycle that the current edge starts.
  bit        request_pending  = 1'b0;
  bit [31:0] request_word0    = '0;
  bit [31:0] request_word1    = '0;
  bit        request_now      = 1'b0;
  bit [31:0] response_first   = '0;
  bit [31:0] response_second  = '0;
  bit        response_answered = 1'b0;

  initial forever begin
    wait (request_pending);
    response_answered  = 1'b0;
    response_first     = '0;
    response_second    = '0;
    access_in_progress = 1'b1;
    if (!request_now)
      @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data  <= request_word0;
    @(posedge ring_clk);
    ring_in_valid <= ring_rst_n;
    ring_in_data  <= ring_rst_n ? request_word1 : '0;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= '0;

    for (int cycle = 0; cycle < RESPONSE_TIMEOUT && ring_rst_n; cycle++) begin
      @(posedge ring_clk);
      if (frame_word0.size() > 0) begin
        response_first    = frame_word0.pop_front();
        response_second   = frame_word1.pop_front();
        response_answered = 1'b1;
        break;
      end
    end
    access_in_progress = 1'b0;
    request_pending    = 1'b0;
  end

  // Ring reset drops whatever the master was sending
  always @(negedge ring_rst_n) begin
    ring_in_valid <= 1'b0;
    ring_in_data  <= '0;
  end

endmodule
