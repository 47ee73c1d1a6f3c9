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

  // Word log for probes, by ring cycle
  longint    ring_cycle         = 0;
  bit        log_enable         = 1'b0;
  bit [31:0] log_data  [$];
  longint    log_cycle [$];
  realtime   log_time  [$];

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      frame_open   = 1'b0;
      out_of_reset = 1'b0;
      frame_word0.delete();
      frame_word1.delete();
    end else begin
      if (log_enable && ring_out_valid === 1'b1) begin
        log_data.push_back(ring_out_data);
        log_cycle.push_back(ring_cycle);
        log_time.push_back($realtime);
      end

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

  // ==========================================================================
  // Chained requests
  // ==========================================================================

  // Word 0 of each request goes out at the edge that samples the last word
  // of the frame answering the request before it, the earliest that the
  // one-request rule allows.
  bit        chain_pending   = 1'b0;
  bit [31:0] chain_request0  [$];
  bit [31:0] chain_request1  [$];
  bit [31:0] chain_response0 [$];
  bit [31:0] chain_response1 [$];
  int        chain_timeouts  = 0;

  initial forever begin
    bit        first_seen;
    bit        answered;
    bit [31:0] first_word;

    wait (chain_pending);
    access_in_progress = 1'b1;
    @(posedge ring_clk);
    while (chain_request0.size() > 0 && ring_rst_n) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= chain_request0.pop_front();
      @(posedge ring_clk);
      ring_in_data  <= chain_request1.pop_front();
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_in_data  <= '0;

      first_seen = 1'b0;
      answered   = 1'b0;
      for (int cycle = 0; cycle < RESPONSE_TIMEOUT && !answered; cycle++) begin
        if (first_seen) begin
          chain_response0.push_back(first_word);
          chain_response1.push_back(ring_out_data);
          answered = 1'b1;
        end else if (ring_out_valid === 1'b1) begin
          first_word = ring_out_data;
          first_seen = 1'b1;
        end
        if (!answered)
          @(posedge ring_clk);
      end
      if (!answered)
        chain_timeouts++;
    end
    @(posedge ring_clk);
    frame_word0.delete();
    frame_word1.delete();
    access_in_progress = 1'b0;
    chain_pending      = 1'b0;
  end

  // ==========================================================================
  // Scripted words
  // ==========================================================================

  // One word a cycle from the script, valid or idle, with no regard for the
  // one-request rule. Frames that come back are not paired with requests.
  bit        script_pending = 1'b0;
  bit        script_valid [$];
  bit [31:0] script_data  [$];
  realtime   script_start_time;

  initial forever begin
    wait (script_pending);
    access_in_progress = 1'b1;
    @(posedge ring_clk);
    script_start_time = $realtime;
    while (script_valid.size() > 0) begin
      ring_in_valid <= script_valid.pop_front();
      ring_in_data  <= script_data.pop_front();
      @(posedge ring_clk);
    end
    ring_in_valid <= 1'b0;
    ring_in_data  <= '0;
    script_pending = 1'b0;
  end

  // Ring reset drops whatever the master was sending
  always @(negedge ring_rst_n) begin
    ring_in_valid <= 1'b0;
    ring_in_data  <= '0;
  end

endmodule
