// ============================================================================
// meknes_lce_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module meknes_lce_tb;

  // ==========================================================================
  // Parameters
  // ==========================================================================

  localparam int    DICT_ENTRIES        = 4;
  localparam int    INDEX_BITS          = DICT_ENTRIES <= 4 ? 2 : DICT_ENTRIES <= 8 ? 3 : 4;
  localparam real   RING_PERIOD_NS      = 10.0;
  localparam int    FETCH_IDS           = 64;
  localparam int    SLOTS               = 64;
  localparam int    WB_DEPTH            = 7;
  localparam int    FILL_DEPTH          = 6;
  localparam int    HIGH_WATERMARK      = 48;
  localparam int    HIT_LATENCY_LIMIT   = 8;
  localparam int    RESET_SETTLE_EDGES  = 3;
  localparam int    RING_RESET_SETTLE   = 2;
  localparam int    ERROR_PRINT_LIMIT   = 40;

  localparam bit [1:0] TAG_ZERO    = 2'd0;
  localparam bit [1:0] TAG_INDEX   = 2'd1;
  localparam bit [1:0] TAG_LITERAL = 2'd2;

  // Register map
  localparam bit [7:0] REG_ID           = 8'd0;
  localparam bit [7:0] REG_CONTROL      = 8'd1;
  localparam bit [7:0] REG_WATERMARK    = 8'd2;
  localparam bit [7:0] REG_IDLE_TIMEOUT = 8'd3;
  localparam bit [7:0] REG_STATUS       = 8'd4;
  localparam bit [7:0] REG_ERRORS       = 8'd5;
  localparam bit [7:0] REG_EVICTIONS    = 8'd6;
  localparam bit [7:0] REG_FETCHES      = 8'd7;
  localparam bit [7:0] REG_HITS         = 8'd8;
  localparam bit [7:0] REG_MISSES       = 8'd9;
  localparam bit [7:0] REG_DRAINED      = 8'd10;

  localparam bit [31:0] ID_VALUE               = 32'h4C43_0001;
  localparam bit [31:0] CONTROL_RESET          = 32'h0000_0002;
  localparam bit [31:0] WATERMARK_RESET        = 32'h0000_1030;
  localparam bit [31:0] IDLE_TIMEOUT_RESET     = 32'h0000_0400;

  localparam bit [31:0] ERROR_RETURN_UNEXPECTED = 32'h01;
  localparam bit [31:0] ERROR_RETURN_ID         = 32'h02;
  localparam bit [31:0] ERROR_RETURN_FORMAT     = 32'h04;
  localparam bit [31:0] ERROR_RETURN_FRAMING    = 32'h08;
  localparam bit [31:0] ERROR_RETURN_TAG        = 32'h10;
  localparam bit [31:0] ERROR_EVICT_FRAMING     = 32'h20;

  // Ring frame types and status
  localparam bit [1:0] FRAME_READ     = 2'd1;
  localparam bit [1:0] FRAME_WRITE    = 2'd2;
  localparam bit [1:0] FRAME_RESPONSE = 2'd3;
  localparam bit [1:0] STATUS_DONE     = 2'd0;
  localparam bit [1:0] STATUS_RESET    = 2'd1;
  localparam bit [1:0] STATUS_UNMAPPED = 2'd2;

  // Channels of the stall model
  localparam int CH_EVICT  = 0;
  localparam int CH_FETCH  = 1;
  localparam int CH_FILL   = 2;
  localparam int CH_WRITE  = 3;
  localparam int CH_READ   = 4;
  localparam int CH_RETURN = 5;
  localparam int CHANNELS  = 6;

  // Line kinds of the traffic generator
  localparam int LINE_SMALL  = 0;
  localparam int LINE_MEDIUM = 1;
  localparam int LINE_RAW    = 2;

  // Return faults of the memory controller model
  localparam int FAULT_FORMAT = 1;
  localparam int FAULT_SHORT  = 2;
  localparam int FAULT_LONG   = 3;
  localparam int FAULT_TAG    = 4;
  localparam int FAULT_ID     = 5;
  localparam int TAG_FAULT_WORD = 5;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real core_period_ns = 0.9375;
  bit  core_clk       = 1'b0;
  bit  ring_clk       = 1'b0;
  bit  core_rst_n     = 1'b0;
  bit  ring_rst_n     = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(RING_PERIOD_NS / 4.0);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  bit          cache_evict_valid = 1'b0;
  logic        cache_evict_ready;
  bit  [26:0]  cache_evict_addr  = '0;
  bit          cache_evict_last  = 1'b0;
  bit  [255:0] cache_evict_data  = '0;

  bit          cache_fetch_valid = 1'b0;
  logic        cache_fetch_ready;
  bit  [26:0]  cache_fetch_addr  = '0;
  bit  [5:0]   cache_fetch_id    = '0;

  logic        cache_fill_valid;
  bit          cache_fill_ready  = 1'b0;
  logic [5:0]  cache_fill_id;
  logic        cache_fill_last;
  logic [255:0] cache_fill_data;

  logic        mc_write_valid;
  bit          mc_write_ready    = 1'b0;
  logic [26:0] mc_write_addr;
  logic [1:0]  mc_write_format;
  logic        mc_write_last;
  logic [255:0] mc_write_data;

  logic        mc_read_valid;
  bit          mc_read_ready     = 1'b0;
  logic [26:0] mc_read_addr;
  logic [5:0]  mc_read_id;

  bit          mc_return_valid   = 1'b0;
  logic        mc_return_ready;
  bit  [5:0]   mc_return_id      = '0;
  bit  [1:0]   mc_return_format  = '0;
  bit          mc_return_last    = 1'b0;
  bit  [255:0] mc_return_data    = '0;

  bit          ring_in_valid;
  bit  [31:0]  ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  bit          scan_en           = 1'b0;
  bit          scan_mode         = 1'b0;
  bit  [16:0]  scan_in           = '0;
  logic [16:0] scan_out;

  // Inputs reach the design a tenth of a nanosecond after the bench drives
  // them, so that no register behind a gated or buffered clock can see a
  // value driven at the same edge, in RTL and in gate-level runs alike.
  localparam real INPUT_DELAY_NS = 0.1;

  wire          dut_core_rst_n;
  wire          dut_ring_rst_n;
  wire          dut_cache_evict_valid;
  wire [26:0]   dut_cache_evict_addr;
  wire          dut_cache_evict_last;
  wire [255:0]  dut_cache_evict_data;
  wire          dut_cache_fetch_valid;
  wire [26:0]   dut_cache_fetch_addr;
  wire [5:0]    dut_cache_fetch_id;
  wire          dut_cache_fill_ready;
  wire          dut_mc_write_ready;
  wire          dut_mc_read_ready;
  wire          dut_mc_return_valid;
  wire [5:0]    dut_mc_return_id;
  wire [1:0]    dut_mc_return_format;
  wire          dut_mc_return_last;
  wire [255:0]  dut_mc_return_data;
  wire          dut_ring_in_valid;
  wire [31:0]   dut_ring_in_data;
  wire          dut_scan_en;
  wire          dut_scan_mode;
  wire [16:0]   dut_scan_in;

  assign #(INPUT_DELAY_NS) dut_core_rst_n         = core_rst_n;
  assign #(INPUT_DELAY_NS) dut_ring_rst_n         = ring_rst_n;
  assign #(INPUT_DELAY_NS) dut_cache_evict_valid  = cache_evict_valid;
  assign #(INPUT_DELAY_NS) dut_cache_evict_addr   = cache_evict_addr;
  assign #(INPUT_DELAY_NS) dut_cache_evict_last   = cache_evict_last;
  assign #(INPUT_DELAY_NS) dut_cache_evict_data   = cache_evict_data;
  assign #(INPUT_DELAY_NS) dut_cache_fetch_valid  = cache_fetch_valid;
  assign #(INPUT_DELAY_NS) dut_cache_fetch_addr   = cache_fetch_addr;
  assign #(INPUT_DELAY_NS) dut_cache_fetch_id     = cache_fetch_id;
  assign #(INPUT_DELAY_NS) dut_cache_fill_ready   = cache_fill_ready;
  assign #(INPUT_DELAY_NS) dut_mc_write_ready     = mc_write_ready;
  assign #(INPUT_DELAY_NS) dut_mc_read_ready      = mc_read_ready;
  assign #(INPUT_DELAY_NS) dut_mc_return_valid    = mc_return_valid;
  assign #(INPUT_DELAY_NS) dut_mc_return_id       = mc_return_id;
  assign #(INPUT_DELAY_NS) dut_mc_return_format   = mc_return_format;
  assign #(INPUT_DELAY_NS) dut_mc_return_last     = mc_return_last;
  assign #(INPUT_DELAY_NS) dut_mc_return_data     = mc_return_data;
  assign #(INPUT_DELAY_NS) dut_ring_in_valid      = ring_in_valid;
  assign #(INPUT_DELAY_NS) dut_ring_in_data       = ring_in_data;
  assign #(INPUT_DELAY_NS) dut_scan_en            = scan_en;
  assign #(INPUT_DELAY_NS) dut_scan_mode          = scan_mode;
  assign #(INPUT_DELAY_NS) dut_scan_in            = scan_in;

  meknes_lce dut (
    .core_clk          (core_clk),
    .core_rst_n        (dut_core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (dut_ring_rst_n),
    .cache_evict_valid (dut_cache_evict_valid),
    .cache_evict_ready (cache_evict_ready),
    .cache_evict_addr  (dut_cache_evict_addr),
    .cache_evict_last  (dut_cache_evict_last),
    .cache_evict_data  (dut_cache_evict_data),
    .cache_fetch_valid (dut_cache_fetch_valid),
    .cache_fetch_ready (cache_fetch_ready),
    .cache_fetch_addr  (dut_cache_fetch_addr),
    .cache_fetch_id    (dut_cache_fetch_id),
    .cache_fill_valid  (cache_fill_valid),
    .cache_fill_ready  (dut_cache_fill_ready),
    .cache_fill_id     (cache_fill_id),
    .cache_fill_last   (cache_fill_last),
    .cache_fill_data   (cache_fill_data),
    .mc_write_valid    (mc_write_valid),
    .mc_write_ready    (dut_mc_write_ready),
    .mc_write_addr     (mc_write_addr),
    .mc_write_format   (mc_write_format),
    .mc_write_last     (mc_write_last),
    .mc_write_data     (mc_write_data),
    .mc_read_valid     (mc_read_valid),
    .mc_read_ready     (dut_mc_read_ready),
    .mc_read_addr      (mc_read_addr),
    .mc_read_id        (mc_read_id),
    .mc_return_valid   (dut_mc_return_valid),
    .mc_return_ready   (mc_return_ready),
    .mc_return_id      (dut_mc_return_id),
    .mc_return_format  (dut_mc_return_format),
    .mc_return_last    (dut_mc_return_last),
    .mc_return_data    (dut_mc_return_data),
    .ring_in_valid     (dut_ring_in_valid),
    .ring_in_data      (dut_ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (dut_scan_en),
    .scan_mode         (dut_scan_mode),
    .scan_in           (dut_scan_in),
    .scan_out          (scan_out)
  );

  lce_tb_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Errors and random numbers
  // ==========================================================================

  int              error_count   = 0;
  longint          edge_count    = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT)
      $display("ERROR: edge %0d (%0t): %s", edge_count, $time, message);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Kept in classes so that every caller shares one copy of the code
  class random_source;
    static longint unsigned state = 64'h2545_F491_4F6C_DD1D;

    static function bit [31:0] word();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[31:0] ^ state[63:32];
    endfunction

    static function int below(int limit);
      return (limit <= 1) ? 0 : int'(word() % limit);
    endfunction

    static function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Line format
  // ==========================================================================

  class line_codec;

    static function void compress(input  bit [511:0] line,
                                          output bit [1:0]   format,
                                          output bit [511:0] image);
      bit [31:0]  dictionary [DICT_ENTRIES];
      int         dictionary_size;
      bit [575:0] coded;
      int         position;
      bit [31:0]  word;
      int         match;

      coded           = '0;
      dictionary_size = 0;
      position        = 32;
      for (int k = 0; k < 16; k++) begin
        word  = line[32*k +: 32];
        match = -1;
        for (int entry = 0; entry < dictionary_size; entry++)
          if (match < 0 && dictionary[entry] == word)
            match = entry;

        if (word == 0) begin
          coded[2*k +: 2] = TAG_ZERO;
        end else if (match >= 0) begin
          coded[2*k +: 2] = TAG_INDEX;
          for (int b = 0; b < INDEX_BITS; b++)
            coded[position + b] = match[b];
          position += INDEX_BITS;
        end else begin
          coded[2*k +: 2]       = TAG_LITERAL;
          coded[position +: 32] = word;
          position += 32;
          if (dictionary_size < DICT_ENTRIES) begin
            dictionary[dictionary_size] = word;
            dictionary_size++;
          end
        end
      end

      if (position <= 256) begin
        format = 2'd1;
        image  = {256'b0, coded[255:0]};
      end else if (position <= 512) begin
        format = 2'd2;
        image  = coded[511:0];
      end else begin
        format = 2'd0;
        image  = line;
      end
    endfunction

    // A tag of 3 zeroes its word and every word after it. Bits past the
    // sectors of the format read as zero.
    static function bit [511:0] decompress(input  bit [1:0]   format,
                                                   input  bit [511:0] image,
                                                   output bit         tag_error);
      bit [31:0]   dictionary [DICT_ENTRIES];
      int          dictionary_size;
      bit [1023:0] source;
      bit [511:0]  line;
      int          position;
      bit [1:0]    tag;
      int          index;
      bit [31:0]   word;

      tag_error = 1'b0;
      if (format == 2'd0)
        return image;
      if (format == 2'd3)
        return '0;

      source          = {512'b0, (format == 2'd1) ? {256'b0, image[255:0]} : image};
      line            = '0;
      dictionary_size = 0;
      position        = 32;
      for (int k = 0; k < 16; k++) begin
        tag = source[2*k +: 2];
        if (tag == 2'd3)
          tag_error = 1'b1;
        word = '0;
        if (!tag_error) begin
          if (tag == TAG_INDEX) begin
            index = 0;
            for (int b = 0; b < INDEX_BITS; b++)
              index[b] = source[position + b];
            position += INDEX_BITS;
            word = (index < dictionary_size) ? dictionary[index] : '0;
          end else if (tag == TAG_LITERAL) begin
            word = source[position +: 32];
            position += 32;
            if (dictionary_size < DICT_ENTRIES) begin
              dictionary[dictionary_size] = word;
              dictionary_size++;
            end
          end
        end
        line[32*k +: 32] = word;
      end
      return line;
    endfunction

    static function bit [1:0] format_of(bit [511:0] line);
      bit [1:0]   format;
      bit [511:0] image;
      line_codec::compress(line, format, image);
      return format;
    endfunction

    // Line data
    static function bit [511:0] unwritten(bit [26:0] addr);
      bit [511:0] line;
      bit [31:0]  word;
      for (int k = 0; k < 16; k++) begin
        word  = {addr, 5'(k)};
        word ^= word >> 16;
        word *= 32'h7FEB_352D;
        word ^= word >> 15;
        word *= 32'h846C_A68B;
        word ^= word >> 16;
        line[32*k +: 32] = word | 32'h1;
      end
      return line;
    endfunction

    static function bit [511:0] random_line(int kind);
      bit [31:0]  values [16];
      bit [511:0] line;
      int         literals;

      for (int k = 0; k < 16; k++)
        values[k] = random_source::word() | 32'h1;
      line = '0;
      case (kind)
        LINE_SMALL: begin
          for (int k = 0; k < 16; k++)
            line[32*k +: 32] = random_source::chance(50) ? 32'h0 : values[random_source::below(3)];
        end
        LINE_MEDIUM: begin
          literals = 8 + random_source::below(6);
          for (int k = 0; k < 16; k++)
            line[32*k +: 32] = (k < literals) ? values[k] : random_source::chance(30) ? 32'h0 : values[random_source::below(DICT_ENTRIES)];
        end
        LINE_RAW: begin
          for (int k = 0; k < 16; k++)
            line[32*k +: 32] = values[k];
        end
        default: line = '0;
      endcase
      return line;
    endfunction

  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Newest line accepted on cache_evict, and every version still owed to
  // memory, per line address
  bit [511:0] newest        [bit [26:0]];
  bit [511:0] history       [bit [26:0]][$];
  int         written_index [bit [26:0]];
  bit [1:0]   expect_format [bit [26:0]];

  // Memory controller contents
  bit [1:0]   memory_format [bit [26:0]];
  bit [511:0] memory_image  [bit [26:0]];

  function automatic bit [511:0] memory_value(bit [26:0] addr);
    bit tag_error;
    if (memory_format.exists(addr))
      return line_codec::decompress(memory_format[addr], memory_image[addr], tag_error);
    return line_codec::unwritten(addr);
  endfunction

  function automatic bit [511:0] current_value(bit [26:0] addr);
    if (newest.exists(addr))
      return newest[addr];
    return memory_value(addr);
  endfunction

  function automatic void check_drained_line(bit [26:0] addr, bit [1:0] format, bit [511:0] image);
    bit [511:0] value;
    bit [1:0]   expected_format;
    bit [511:0] expected_image;
    bit         tag_error;
    int         found;

    value = line_codec::decompress(format, image, tag_error);
    found = -1;
    if (history.exists(addr))
      for (int version = written_index[addr]; version < history[addr].size() && found < 0; version++)
        if (history[addr][version] == value)
          found = version;
    if (found < 0) begin
      report_error($sformatf("mc_write line %h format %0d decodes to %h, which is no eviction still owed to memory",
                             addr, format, value));
      return;
    end
    written_index[addr] = found;

    line_codec::compress(value, expected_format, expected_image);
    if (format != expected_format || image != expected_image)
      report_error($sformatf("mc_write line %h: format %0d image %h, expected format %0d image %h",
                             addr, format, image, expected_format, expected_image));
    if (expect_format.exists(addr) && format != expect_format[addr])
      report_error($sformatf("mc_write line %h: format %0d, the line's coded size gives %0d",
                             addr, format, expect_format[addr]));
  endfunction

  // ==========================================================================
  // Channel model state
  // ==========================================================================

  typedef struct {
    bit [26:0]  addr;
    bit [511:0] data;
    longint     start_edge;
    bit         bad_last;
    int         beat1_delay;
  } evict_item_t;

  typedef struct {
    bit [26:0]  addr;
    longint     start_edge;
  } fetch_item_t;

  typedef struct {
    bit [5:0]    id;
    bit [1:0]    format;
    int          beats;
    bit [1023:0] data;
    longint      ready_edge;
  } return_item_t;

  int          stall_percent [CHANNELS];
  int          stall_longest [CHANNELS];
  int          stall_left    [CHANNELS];
  int          latency_shortest = 6;
  int          latency_longest  = 6;
  bit          write_hold       = 1'b0;
  bit          read_hold        = 1'b0;
  bit          fill_hold        = 1'b0;
  bit          models_in_reset  = 1'b1;
  longint      core_release_edge = 12;

  // Eviction source
  evict_item_t evict_queue [$];
  bit          evict_second_beat;
  longint      evict_beat0_edge;
  int          evictions_started;
  int          evictions_accepted;

  // Fetch source and fill sink
  fetch_item_t fetch_queue [$];
  bit [5:0]    fetch_next_id;
  bit          fetch_active    [FETCH_IDS];
  bit [26:0]   fetch_addr      [FETCH_IDS];
  bit [511:0]  fetch_expected  [FETCH_IDS];
  bit          fetch_read_seen [FETCH_IDS];
  int          fetch_version   [FETCH_IDS];
  bit          fetch_either    [FETCH_IDS];
  bit [511:0]  fetch_later     [FETCH_IDS];
  longint      fetch_edge      [FETCH_IDS];
  longint      fill_edge       [FETCH_IDS];
  bit          fill_second     [FETCH_IDS];
  bit [255:0]  fill_low        [FETCH_IDS];
  int          fetches_accepted;
  int          fetches_outstanding;
  int          fills_done;
  longint      last_fetch_edge;
  bit [5:0]    last_fetch_id;

  // Memory controller model
  bit          write_second;
  bit [26:0]   write_addr;
  bit [1:0]    write_format;
  bit [255:0]  write_low;
  int          lines_drained;
  longint      write_last_edge;
  int          evictions_at_first_write;
  return_item_t return_queue [$];
  int          return_beat;
  int          reads_accepted;
  int          fault_queue [$];
  int          faults_applied;

  // Workload measurement
  bit          recording;
  longint      evict_line_edges [$];
  longint      fill_line_edges  [$];

  // Beat 0 edges of evictions and mc_write beats, kept until a run clears them
  longint      evict_start_edges [$];
  bit [26:0]   evict_start_addrs [$];
  longint      write_beat_edges  [$];
  int          writes_of_line    [bit [26:0]];

  function automatic bit stalled(int channel);
    if (stall_left[channel] > 0) begin
      stall_left[channel]--;
      return 1'b1;
    end
    if (stall_longest[channel] > 0 && random_source::chance(stall_percent[channel])) begin
      stall_left[channel] = random_source::below(stall_longest[channel]);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void set_stalls(int percent, int longest);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      stall_percent[channel] = percent;
      stall_longest[channel] = longest;
      stall_left[channel]    = 0;
    end
  endfunction

  // ==========================================================================
  // Channel models
  // ==========================================================================

  // Both ends of every channel reset with the core, so anything in flight
  // is dropped here and the lines that the lane held revert to memory.
  task automatic clear_channel_models();
    cache_evict_valid <= 1'b0;
    cache_fetch_valid <= 1'b0;
    cache_fill_ready  <= 1'b0;
    mc_write_ready    <= 1'b0;
    mc_read_ready     <= 1'b0;
    mc_return_valid   <= 1'b0;

    evict_queue.delete();
    fetch_queue.delete();
    return_queue.delete();
    fault_queue.delete();
    newest.delete();
    history.delete();
    written_index.delete();
    for (int id = 0; id < FETCH_IDS; id++) begin
      fetch_active[id]    = 1'b0;
      fetch_read_seen[id] = 1'b0;
      fill_second[id]     = 1'b0;
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      stall_left[channel] = 0;
    evict_second_beat        = 1'b0;
    write_second             = 1'b0;
    return_beat              = 0;
    evictions_started        = 0;
    evictions_accepted       = 0;
    fetches_accepted         = 0;
    fetches_outstanding      = 0;
    fills_done               = 0;
    lines_drained            = 0;
    reads_accepted           = 0;
    evictions_at_first_write = -1;
    evict_start_edges.delete();
    evict_start_addrs.delete();
    write_beat_edges.delete();
    writes_of_line.delete();
  endtask

  function automatic int free_fetch_id();
    for (int step = 0; step < FETCH_IDS; step++)
      if (!fetch_active[6'(fetch_next_id + step)])
        return int'(6'(fetch_next_id + step));
    return -1;
  endfunction

  task automatic drive_channels(bit evict_taken, bit fetch_taken, bit return_taken);
    evict_item_t  evict_item;
    fetch_item_t  fetch_item;
    return_item_t return_item;
    int           id;

    // Eviction source
    if (!cache_evict_valid || evict_taken) begin
      if (evict_queue.size() > 0 && evict_queue[0].start_edge <= edge_count + 1 && !stalled(CH_EVICT)) begin
        evict_item = evict_queue[0];
        cache_evict_valid <= 1'b1;
        cache_evict_addr  <= evict_item.addr;
        cache_evict_data  <= evict_second_beat ? evict_item.data[511:256] : evict_item.data[255:0];
        cache_evict_last  <= evict_second_beat ^ evict_item.bad_last;
      end else begin
        cache_evict_valid <= 1'b0;
      end
    end

    // Fetch source
    if (!cache_fetch_valid || fetch_taken) begin
      id = free_fetch_id();
      if (fetch_queue.size() > 0 && fetch_queue[0].start_edge <= edge_count + 1 && id >= 0 && !stalled(CH_FETCH)) begin
        fetch_item = fetch_queue[0];
        cache_fetch_valid <= 1'b1;
        cache_fetch_addr  <= fetch_item.addr;
        cache_fetch_id    <= 6'(id);
        fetch_next_id      = 6'(id + 1);
      end else begin
        cache_fetch_valid <= 1'b0;
      end
    end

    // Sinks
    cache_fill_ready <= !fill_hold && !stalled(CH_FILL);
    mc_write_ready   <= !write_hold && !stalled(CH_WRITE);
    mc_read_ready    <= !read_hold && !stalled(CH_READ);

    // Return source
    if (!mc_return_valid || return_taken) begin
      if (return_queue.size() > 0 && return_queue[0].ready_edge <= edge_count + 1 && !stalled(CH_RETURN)) begin
        return_item = return_queue[0];
        mc_return_valid  <= 1'b1;
        mc_return_id     <= return_item.id;
        mc_return_format <= return_item.format;
        mc_return_last   <= (return_beat == return_item.beats - 1);
        mc_return_data   <= return_item.data[256*return_beat +: 256];
      end else begin
        mc_return_valid <= 1'b0;
      end
    end
  endtask

  initial clear_channel_models();

  always @(negedge core_rst_n) begin
    if (!models_in_reset) begin
      models_in_reset = 1'b1;
      clear_channel_models();
    end
  end

  always @(posedge core_clk) begin
    bit           evict_taken;
    bit           fetch_taken;
    bit           return_taken;
    bit [5:0]     id;
    bit [511:0]   line;
    return_item_t return_item;
    int           match;
    bit           tag_error;

    edge_count++;
    evict_taken  = 1'b0;
    fetch_taken  = 1'b0;
    return_taken = 1'b0;

    if (models_in_reset) begin
      if (edge_count >= core_release_edge) begin
        core_rst_n     <= 1'b1;
        models_in_reset = 1'b0;
        drive_channels(1'b0, 1'b0, 1'b0);
      end
    end else begin

      // Evictions, taken ahead of a fetch in the same cycle
      if (cache_evict_valid && cache_evict_ready === 1'b1) begin
        evict_taken = 1'b1;
        if (evict_queue.size() == 0) begin
          report_error("eviction transfer with no line in the source");
        end else if (!evict_second_beat) begin
          newest[evict_queue[0].addr] = evict_queue[0].data;
          history[evict_queue[0].addr].push_back(evict_queue[0].data);
          if (!written_index.exists(evict_queue[0].addr))
            written_index[evict_queue[0].addr] = 0;
          evict_beat0_edge  = edge_count;
          evict_start_edges.push_back(edge_count);
          evict_start_addrs.push_back(evict_queue[0].addr);
          evict_second_beat = 1'b1;
          evictions_started++;
          evict_queue[0].start_edge = edge_count + evict_queue[0].beat1_delay;
        end else begin
          void'(evict_queue.pop_front());
          evict_second_beat = 1'b0;
          evictions_accepted++;
          if (recording)
            evict_line_edges.push_back(edge_count);
        end
      end

      // Fetches
      if (cache_fetch_valid && cache_fetch_ready === 1'b1) begin
        fetch_taken = 1'b1;
        id          = cache_fetch_id;
        void'(fetch_queue.pop_front());
        fetch_active[id]    = 1'b1;
        fetch_read_seen[id] = 1'b0;
        fetch_either[id]    = 1'b0;
        fetch_version[id]   = history.exists(cache_fetch_addr) ? history[cache_fetch_addr].size() : 0;
        fetch_addr[id]      = cache_fetch_addr;
        fetch_expected[id]  = current_value(cache_fetch_addr);
        fetch_edge[id]      = edge_count;
        fill_second[id]     = 1'b0;
        last_fetch_edge     = edge_count;
        last_fetch_id       = id;
        fetches_accepted++;
        fetches_outstanding++;
      end

      // Fills
      if (cache_fill_valid === 1'b1 && cache_fill_ready) begin
        id = cache_fill_id;
        if (!fetch_active[id]) begin
          report_error($sformatf("cache_fill beat for id %0d with no fetch outstanding", id));
        end else if (!fill_second[id]) begin
          if (cache_fill_last !== 1'b0)
            report_error($sformatf("cache_fill id %0d: last high on beat 0", id));
          fill_low[id]    = cache_fill_data;
          fill_edge[id]   = edge_count;
          fill_second[id] = 1'b1;
        end else begin
          if (cache_fill_last !== 1'b1)
            report_error($sformatf("cache_fill id %0d: last low on beat 1", id));
          line = {cache_fill_data, fill_low[id]};
          if (line !== fetch_expected[id] && !(fetch_either[id] && line === fetch_later[id]))
            report_error($sformatf("cache_fill id %0d line %h (fetched at edge %0d): got %h, expected %h",
                                   id, fetch_addr[id], fetch_edge[id], line, fetch_expected[id]));
          fetch_active[id] = 1'b0;
          fill_second[id]  = 1'b0;
          fills_done++;
          fetches_outstanding--;
          if (recording)
            fill_line_edges.push_back(edge_count);
        end
      end

      // Memory writes, ahead of a read in the same cycle
      if (mc_write_valid === 1'b1 && mc_write_ready) begin
        if (evictions_at_first_write < 0)
          evictions_at_first_write = evictions_started;
        write_beat_edges.push_back(edge_count);
        if (!write_second)
          writes_of_line[mc_write_addr] = writes_of_line.exists(mc_write_addr) ? writes_of_line[mc_write_addr] + 1 : 1;
        if (!write_second) begin
          write_addr   = mc_write_addr;
          write_format = mc_write_format;
          write_low    = mc_write_data;
          if (mc_write_format == 2'd3)
            report_error($sformatf("mc_write line %h with format 3", mc_write_addr));
          if (mc_write_format == 2'd1) begin
            if (mc_write_last !== 1'b1)
              report_error($sformatf("mc_write line %h format 1: last low on its only beat", mc_write_addr));
            check_drained_line(write_addr, 2'd1, {256'b0, write_low});
            memory_format[write_addr] = 2'd1;
            memory_image[write_addr]  = {256'b0, write_low};
            lines_drained++;
            write_last_edge = edge_count;
          end else begin
            if (mc_write_last !== 1'b0)
              report_error($sformatf("mc_write line %h format %0d: last high on beat 0", mc_write_addr, mc_write_format));
            write_second = 1'b1;
          end
        end else begin
          if (mc_write_last !== 1'b1)
            report_error($sformatf("mc_write line %h: last low on beat 1", write_addr));
          if (mc_write_addr !== write_addr || mc_write_format !== write_format)
            report_error($sformatf("mc_write line %h format %0d: beat 1 carries line %h format %0d",
                                   write_addr, write_format, mc_write_addr, mc_write_format));
          check_drained_line(write_addr, write_format, {mc_write_data, write_low});
          memory_format[write_addr] = write_format;
          memory_image[write_addr]  = {mc_write_data, write_low};
          write_second = 1'b0;
          lines_drained++;
          write_last_edge = edge_count;
        end
      end

      // Memory reads, answered from the contents at acceptance
      if (mc_read_valid === 1'b1 && mc_read_ready) begin
        reads_accepted++;
        return_item.id         = mc_read_id;
        return_item.format     = memory_format.exists(mc_read_addr) ? memory_format[mc_read_addr] : 2'd0;
        return_item.data       = {512'b0, memory_format.exists(mc_read_addr) ? memory_image[mc_read_addr] : line_codec::unwritten(mc_read_addr)};
        return_item.beats      = (return_item.format == 2'd1) ? 1 : 2;
        return_item.ready_edge = edge_count + latency_shortest + random_source::below(latency_longest - latency_shortest + 1);

        match = -1;
        for (int fetch = 0; fetch < FETCH_IDS; fetch++)
          if (fetch_active[fetch] && !fetch_read_seen[fetch] && fetch_addr[fetch] == mc_read_addr)
            if (match < 0 || fetch_edge[fetch] < fetch_edge[match])
              match = fetch;
        if (match < 0) begin
          report_error($sformatf("mc_read of line %h with no fetch of it outstanding", mc_read_addr));
        end else begin
          fetch_read_seen[match] = 1'b1;

          // A miss whose read was held until the drain wrote a newer line
          // may return either line, so a version evicted after the fetch is
          // also taken. An older one never is.
          line = line_codec::decompress(return_item.format, return_item.data[511:0], tag_error);
          if (line != fetch_expected[match] && history.exists(mc_read_addr))
            for (int version = fetch_version[match]; version < history[mc_read_addr].size(); version++)
              if (history[mc_read_addr][version] == line) begin
                fetch_either[match] = 1'b1;
                fetch_later[match]  = line;
              end
        end

        if (fault_queue.size() > 0) begin
          faults_applied++;
          case (fault_queue.pop_front())
            FAULT_FORMAT: begin
              return_item.format = 2'd3;
              return_item.beats  = 2;
              line = '0;
            end
            FAULT_SHORT: begin
              if (return_item.format == 2'd1)
                report_error("short return fault needs a two-sector line");
              return_item.beats = 1;
              line = '0;
            end
            FAULT_LONG: begin
              return_item.beats = (return_item.format == 2'd1) ? 2 : 3;
              return_item.data[1023:512] = {line_codec::random_line(LINE_RAW)};
              line = line_codec::random_line(LINE_RAW);
              if (return_item.format == 2'd1)
                return_item.data[511:256] = line[255:0];
              line = '0;
            end
            FAULT_TAG: begin
              if (return_item.format == 2'd0)
                report_error("tag fault needs a coded line");
              return_item.data[2*TAG_FAULT_WORD +: 2] = 2'd3;
              line = line_codec::decompress(return_item.format, return_item.data[511:0], tag_error);
            end
            default: begin
              return_item.id = mc_read_id ^ 6'h20;
              line = memory_value(mc_read_addr);
            end
          endcase
          if (match >= 0) begin
            fetch_expected[match] = line;
            fetch_either[match]   = 1'b0;
          end
        end
        return_queue.push_back(return_item);
      end

      // Returns
      if (mc_return_valid && mc_return_ready === 1'b1) begin
        return_taken = 1'b1;
        return_beat++;
        if (return_beat >= return_queue[0].beats) begin
          void'(return_queue.pop_front());
          return_beat = 0;
        end
      end

      drive_channels(evict_taken, fetch_taken, return_taken);
    end
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================

  int     core_reset_edges = 0;
  int     unknown_outputs  = 0;
  longint watchdog_edges   = 20000;

  // Parallel branches join by this count rather than by join, whose sync
  // the simulator can lose when it splits large functions.
  int     forked           = 0;

  // Edges are counted from the reset pin, which follows the bench's reset by
  // the input delay. A reset driven less than that before an edge would
  // otherwise be counted from that edge, one early.
  always @(posedge core_clk) begin
    if (!dut_core_rst_n) begin
      core_reset_edges++;
      if (core_reset_edges > RESET_SETTLE_EDGES &&
          ({cache_evict_ready, cache_fetch_ready, mc_return_ready, cache_fill_valid, mc_write_valid, mc_read_valid} !== 6'b0))
        report_error($sformatf("core reset held %0d edges: evict_ready %b fetch_ready %b return_ready %b fill_valid %b write_valid %b read_valid %b",
                               core_reset_edges, cache_evict_ready, cache_fetch_ready, mc_return_ready,
                               cache_fill_valid, mc_write_valid, mc_read_valid));
    end else begin
      core_reset_edges = 0;
      if ($isunknown({cache_evict_ready, cache_fetch_ready, mc_return_ready, cache_fill_valid, mc_write_valid, mc_read_valid}) ||
          (cache_fill_valid === 1'b1 && $isunknown({cache_fill_id, cache_fill_last, cache_fill_data})) ||
          (mc_write_valid === 1'b1 && $isunknown({mc_write_addr, mc_write_format, mc_write_last, mc_write_data})) ||
          (mc_read_valid === 1'b1 && $isunknown({mc_read_addr, mc_read_id}))) begin
        unknown_outputs++;
        report_error($sformatf("unknown output: evict_ready %b fetch_ready %b return_ready %b fill_valid %b write_valid %b read_valid %b",
                               cache_evict_ready, cache_fetch_ready, mc_return_ready,
                               cache_fill_valid, mc_write_valid, mc_read_valid));
      end
    end

    if (edge_count > watchdog_edges) begin
      $display("ERROR: watchdog expired at edge %0d", edge_count);
      $display("BENCH FAIL");
      $error("watchdog expired");
      $finish;
    end
  end

  // Eviction refusal watch, armed by the runs that use it
  bit     refusal_watch   = 1'b0;
  int     refusal_limit   = 2048;
  int     refused_edges   = 0;
  int     longest_refusal = 0;

  always @(posedge core_clk) begin
    if (refusal_watch && !models_in_reset && cache_evict_valid && cache_evict_ready !== 1'b1 && !write_hold) begin
      refused_edges++;
      if (refused_edges > longest_refusal)
        longest_refusal = refused_edges;
      if (refused_edges == refusal_limit)
        report_error($sformatf("cache_evict_ready low for %0d edges with a line offered and mc_write not held",
                               refusal_limit));
    end else begin
      refused_edges = 0;
    end
  end

  // ==========================================================================
  // Sequence tasks
  // ==========================================================================

  task automatic wait_edges(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Beat 1 follows beat 0 by beat1_delay edges, or at once for 0 or 1
  task automatic evict_line(bit [26:0] addr, bit [511:0] data, int delay = 0, bit bad_last = 1'b0, int beat1_delay = 0);
    evict_item_t item;
    item.addr        = addr;
    item.data        = data;
    item.start_edge  = edge_count + delay;
    item.bad_last    = bad_last;
    item.beat1_delay = beat1_delay;
    evict_queue.push_back(item);
  endtask

  task automatic fetch_line(bit [26:0] addr, int delay = 0);
    fetch_item_t item;
    item.addr       = addr;
    item.start_edge = edge_count + delay;
    fetch_queue.push_back(item);
  endtask

  function automatic bit lane_quiet();
    return fetches_outstanding == 0 && evict_queue.size() == 0 && fetch_queue.size() == 0 && return_queue.size() == 0 &&
           !evict_second_beat && !write_second && !cache_evict_valid && !cache_fetch_valid;
  endfunction

  task automatic wait_quiet(string label, int limit = 4000);
    int waited;
    waited = 0;
    while (!lane_quiet() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!lane_quiet()) begin
      report_error($sformatf("%s: traffic still outstanding after %0d edges (evictions queued %0d, fetches queued %0d, returns queued %0d)",
                             label, limit, evict_queue.size(), fetch_queue.size(), return_queue.size()));
      for (int id = 0; id < FETCH_IDS; id++)
        if (fetch_active[id])
          report_error($sformatf("%s: fetch id %0d of line %h from edge %0d never filled",
                                 label, id, fetch_addr[id], fetch_edge[id]));
    end
  endtask

  // The reset is asserted a quarter period after an edge and released at an
  // edge, so the sources can drive valid in the first cycle after it.
  task automatic core_reset(int hold_edges);
    core_release_edge = edge_count + hold_edges + 1;
    #(core_period_ns / 4.0);
    core_rst_n = 1'b0;
    while (models_in_reset || !core_rst_n)
      @(posedge core_clk);
  endtask

  // ==========================================================================
  // Ring access
  // ==========================================================================

  task automatic ring_access(input  bit [1:0]  kind,
                             input  bit [5:0]  hops,
                             input  bit [7:0]  index,
                             input  bit [31:0] data,
                             input  bit        now,
                             output bit [31:0] response_word0,
                             output bit [31:0] response_word1,
                             output bit        answered);
    ring.request_word0   = {kind, hops, 2'b00, 14'b0, index};
    ring.request_word1   = data;
    ring.request_now     = now;
    ring.request_pending = 1'b1;
    wait (!ring.request_pending);
    response_word0 = ring.response_first;
    response_word1 = ring.response_second;
    answered       = ring.response_answered;
  endtask

  task automatic register_access(input  bit        write,
                                 input  bit [7:0]  index,
                                 input  bit [31:0] data,
                                 input  bit [1:0]  expected_status,
                                 output bit [31:0] value);
    bit [31:0] word0;
    bit        answered;
    ring_access(write ? FRAME_WRITE : FRAME_READ, 6'd0, index, data, 1'b0, word0, value, answered);
    if (!answered)
      report_error($sformatf("ring %s of register %0d got no response", write ? "write" : "read", index));
    else if (word0 != {FRAME_RESPONSE, 6'd0, expected_status, 14'b0, index})
      report_error($sformatf("ring %s of register %0d: response word 0 %h, expected type 3, status %0d and the index",
                             write ? "write" : "read", index, word0, expected_status));
    else if (write && value != data)
      report_error($sformatf("ring write of register %0d: response carries %h, written %h", index, value, data));
    else if (!write && expected_status != STATUS_DONE && value != 0)
      report_error($sformatf("ring read of register %0d with status %0d returned %h", index, expected_status, value));
  endtask

  task automatic register_read(bit [7:0] index, output bit [31:0] value);
    register_access(1'b0, index, 32'h0, STATUS_DONE, value);
  endtask

  task automatic register_write(bit [7:0] index, bit [31:0] data);
    bit [31:0] value;
    register_access(1'b1, index, data, STATUS_DONE, value);
  endtask

  task automatic register_check(bit [7:0] index, bit [31:0] expected, bit [31:0] mask, string label);
    bit [31:0] value;
    register_read(index, value);
    if ((value & mask) != (expected & mask))
      report_error($sformatf("%s: register %0d reads %h, expected %h under mask %h", label, index, value, expected, mask));
  endtask

  // Flush, then wait for the empty status
  task automatic flush_store(string label);
    bit [31:0] status;
    register_write(REG_CONTROL, 32'h3);
    for (int poll = 0; poll < 30; poll++) begin
      register_read(REG_STATUS, status);
      if (status[0])
        break;
    end
    if (!status[0])
      report_error($sformatf("%s: store not empty after a flush (STATUS %h)", label, status));
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic check_memory(string label);
    bit [26:0] addr;
    int        lines;
    lines = 0;
    if (newest.first(addr)) begin
      do begin
        lines++;
        if (memory_value(addr) != newest[addr])
          report_error($sformatf("%s: memory holds %h for line %h, newest eviction %h",
                                 label, memory_value(addr), addr, newest[addr]));
      end while (newest.next(addr));
    end
    $display("%s: %0d lines compared with memory", label, lines);
  endtask

  task automatic check_counters(string label, bit [31:0] errors_expected = 32'h0);
    register_check(REG_EVICTIONS, evictions_accepted, 32'hFFFF_FFFF, {label, " EVICTIONS"});
    register_check(REG_FETCHES, fetches_accepted, 32'hFFFF_FFFF, {label, " FETCHES"});
    register_check(REG_MISSES, reads_accepted, 32'hFFFF_FFFF, {label, " MISSES"});
    register_check(REG_HITS, fetches_accepted - reads_accepted, 32'hFFFF_FFFF, {label, " HITS"});
    register_check(REG_DRAINED, lines_drained, 32'hFFFF_FFFF, {label, " DRAINED"});
    register_check(REG_ERRORS, errors_expected, 32'h3F, {label, " ERRORS"});
  endtask

  task automatic finish_run(string label);
    wait_quiet({label, " end"});
    flush_store(label);
    wait_quiet({label, " flush"});
    check_memory(label);
    check_counters(label);

    if (ring.stray_frames != 0 || ring.frame_errors != 0 || ring.unknown_outputs != 0)
      report_error($sformatf("ring: %0d stray frames, %0d broken frames, %0d unknown outputs",
                             ring.stray_frames, ring.frame_errors, ring.unknown_outputs));
    $display("%s: %0d evictions, %0d fetches, %0d memory reads, %0d lines drained, %0d edges",
             label, evictions_accepted, fetches_accepted, reads_accepted, lines_drained, edge_count);
  endtask

  task automatic end_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  bit traffic_enable = 1'b0;

  // Lines come from a hot set of 48 regions so that fetches hit, lines are
  // rewritten and regions close, and fetches also reach cold lines.
  task automatic random_traffic(int lines, bit [26:0] hot_base);
    bit [26:0] addr;
    bit [26:0] recent [$];
    int        evicted;
    int        fetched;
    evicted = 0;
    fetched = 0;
    while (traffic_enable && (evicted < lines || fetched < lines)) begin
      @(posedge core_clk);
      if (models_in_reset)
        continue;
      if (evicted < lines && evict_queue.size() < 3) begin
        addr = hot_base + 27'(random_source::below(48) * 8 + random_source::below(8));
        evict_line(addr, line_codec::random_line(random_source::below(3)));
        recent.push_back(addr);
        if (recent.size() > 64)
          void'(recent.pop_front());
        evicted++;
      end
      if (fetched < lines && fetch_queue.size() < 3) begin
        if (recent.size() > 0 && random_source::chance(60))
          addr = recent[random_source::below(recent.size())];
        else if (random_source::chance(50))
          addr = hot_base + 27'(random_source::below(48 * 8));
        else
          addr = 27'(27'h500_0000 + random_source::below(1 << 16));
        fetch_line(addr);
        fetched++;
      end
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int        lines;
    int        window;
    int        stride;
    bit [26:0] evicted_addr [$];
    bit [26:0] addr;
    real       evict_cycles;
    real       fetch_cycles;

    lines = 1200;
    void'($value$plusargs("lines=%d", lines));
    watchdog_edges   = 8 * lines + 6000;
    set_stalls(0, 0);
    latency_shortest = 16;
    latency_longest  = 16;
    recording        = 1'b1;

    // Segments of 64 lines at strides 2, 4 and 1, in raw, format 1 and format 2 lines
    for (int line = 0; line < lines; line++) begin
      stride = (line / 64) % 3 == 0 ? 2 : (line / 64) % 3 == 1 ? 4 : 1;
      evicted_addr.push_back(27'(27'h008_0000 + (line / 64) * 512 + (line % 64) * stride));
    end

    forked = 0;
    fork
      begin
        for (int line = 0; line < lines; line++) begin
          while (evict_queue.size() >= 4)
            @(posedge core_clk);
          evict_line(evicted_addr[line], line_codec::random_line(random_source::below(3)));
        end
        forked++;
      end
      begin
        for (int line = 0; line < lines; line++) begin
          while (fetch_queue.size() >= 4)
            @(posedge core_clk);
          stride = (line / 64) % 3 == 0 ? 2 : (line / 64) % 3 == 1 ? 4 : 1;
          case (line % 4)
            0, 2:    addr = line >= 24 ? evicted_addr[line - 24] : 27'(27'h600_0000 + line * stride);
            1:       addr = line >= 400 ? evicted_addr[line - 400] : 27'(27'h600_0000 + line * stride);
            default: addr = 27'(27'h600_0000 + line * stride);
          endcase
          fetch_line(addr);
        end
        forked++;
      end
    join_none
    wait (forked == 2);

    wait_quiet("workload");
    recording = 1'b0;

    window = lines / 4;
    if (evict_line_edges.size() != lines || fill_line_edges.size() != lines) begin
      report_error($sformatf("workload: %0d evictions and %0d fills recorded of %0d",
                             evict_line_edges.size(), fill_line_edges.size(), lines));
    end else begin
      evict_cycles = real'(evict_line_edges[lines - 1] - evict_line_edges[window]) / real'(lines - 1 - window);
      fetch_cycles = real'(fill_line_edges[lines - 1] - fill_line_edges[window]) / real'(lines - 1 - window);
      $display("workload: %0d lines each way, %0d fetches served from memory", lines, reads_accepted);
      $display("FIGURE evict_cycles_per_line %0.3f", evict_cycles);
      $display("FIGURE fetch_cycles_per_line %0.3f", fetch_cycles);
      if (evict_cycles > 2.02 || fetch_cycles > 2.02)
        report_error($sformatf("workload: %0.3f and %0.3f cycles per line, the lane carries a line every 2 cycles each way",
                               evict_cycles, fetch_cycles));
    end

    finish_run("workload");
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  task automatic run_latency();
    bit [26:0] addr;
    int        reads_before;
    int        latency;
    int        worst;
    int        kinds [4] = '{LINE_RAW, LINE_SMALL, LINE_MEDIUM, LINE_RAW};

    watchdog_edges = 6000;
    set_stalls(0, 0);
    worst = 0;
    for (int variant = 0; variant < 4; variant++) begin
      addr = 27'(27'h001_2000 + variant * 9);
      evict_line(addr, line_codec::random_line(kinds[variant]));
      wait_quiet("latency eviction");
      wait_edges(30);

      reads_before = reads_accepted;
      fetch_line(addr, 2);
      wait_quiet("latency fetch");
      if (reads_accepted != reads_before)
        report_error($sformatf("latency: fetch of buffered line %h went to memory", addr));
      latency = int'(fill_edge[last_fetch_id] - last_fetch_edge) - 2;
      $display("latency: line %h format %0d, first fill %0d edges after the store read",
               addr, line_codec::format_of(newest[addr]), latency);
      if (latency > worst)
        worst = latency;
    end

    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > HIT_LATENCY_LIMIT)
      report_error($sformatf("latency: %0d cycles from store read to first fill, limit %0d", worst, HIT_LATENCY_LIMIT));

    finish_run("latency");
  endtask

  // ==========================================================================
  // Run: formats
  // ==========================================================================

  localparam int        FORMAT_CASES_MAX = 128;
  localparam int        CASE_FIELDS      = 33;
  localparam bit [31:0] CASE_ABSENT      = 32'hDEAD_BEEF;

  bit [31:0] case_fields [FORMAT_CASES_MAX * CASE_FIELDS];

  task automatic run_formats();
    bit [511:0] patterns [$];
    bit [1:0]   formats  [$];
    bit [31:0]  values   [16];
    bit [511:0] line;
    bit [511:0] image;
    bit [511:0] coded;
    bit [1:0]   format;
    bit [26:0]  addr;
    int         cases;

    watchdog_edges = 12000;
    set_stalls(0, 0);
    for (int k = 0; k < 16; k++)
      values[k] = random_source::word() | 32'h1;

    // All zero, all equal, all distinct
    patterns.push_back('0);
    formats.push_back(2'd1);
    for (int k = 0; k < 16; k++)
      line[32*k +: 32] = values[0];
    patterns.push_back(line);
    formats.push_back(2'd1);
    for (int k = 0; k < 16; k++)
      line[32*k +: 32] = values[k];
    patterns.push_back(line);
    formats.push_back(2'd0);

    // One more distinct value than the dictionary holds
    for (int k = 0; k < 16; k++)
      line[32*k +: 32] = k <= DICT_ENTRIES ? values[k] : (k % 2 == 1) ? values[DICT_ENTRIES] : values[k % DICT_ENTRIES];
    patterns.push_back(line);
    formats.push_back(2'd2);
    for (int k = 0; k < 16; k++)
      line[32*k +: 32] = k <= DICT_ENTRIES ? values[k] : '0;
    patterns.push_back(line);
    formats.push_back(32 + 32 * (DICT_ENTRIES + 1) <= 256 ? 2'd1 : 2'd2);

    // Every dictionary entry used as an index
    for (int k = 0; k < 16; k++)
      line[32*k +: 32] = values[k % DICT_ENTRIES];
    patterns.push_back(line);
    formats.push_back(32 + 32 * DICT_ENTRIES + INDEX_BITS * (16 - DICT_ENTRIES) <= 256 ? 2'd1 : 2'd2);

    // One-sector boundary: 7 literals and 9 zeros is 256 bits, one index more is 258
    line = '0;
    for (int k = 0; k < 7; k++)
      line[64*k +: 32] = values[k];
    patterns.push_back(line);
    formats.push_back(2'd1);
    line[32*15 +: 32] = values[3];
    patterns.push_back(line);
    formats.push_back(2'd2);

    // A literal across the sector boundary (bits 226 to 257)
    line = '0;
    line[31:0]  = values[0];
    line[63:32] = values[0];
    for (int k = 2; k < 8; k++)
      line[32*k +: 32] = values[k];
    patterns.push_back(line);
    formats.push_back(2'd2);

    // Two-sector boundary: 15 literals and a zero is 512 bits, an index in place of the zero is 514
    for (int k = 0; k < 16; k++)
      line[32*k +: 32] = k == 9 ? '0 : values[k];
    patterns.push_back(line);
    formats.push_back(2'd2);
    line[32*9 +: 32] = values[3];
    patterns.push_back(line);
    formats.push_back(2'd0);

    // Repeats of a value outside the dictionary stay literals
    for (int k = 0; k < 16; k++)
      line[32*k +: 32] = (k < 10) ? values[k] : (k == 10 || k == 12) ? values[9] : values[k % DICT_ENTRIES];
    patterns.push_back(line);
    formats.push_back(2'd2);

    // Cases from the reference model: 16 words, the format, 16 image words
    for (int field = 0; field < FORMAT_CASES_MAX * CASE_FIELDS; field++)
      case_fields[field] = CASE_ABSENT;
    $readmemh("tests/cases/format_cases.hex", case_fields);
    cases = 0;
    for (int entry = 0; entry < FORMAT_CASES_MAX; entry++) begin
      if (case_fields[entry * CASE_FIELDS + 16] == CASE_ABSENT)
        break;
      for (int k = 0; k < 16; k++) begin
        line[32*k +: 32]  = case_fields[entry * CASE_FIELDS + k];
        image[32*k +: 32] = case_fields[entry * CASE_FIELDS + 17 + k];
      end
      line_codec::compress(line, format, coded);
      if (format != case_fields[entry * CASE_FIELDS + 16] || coded != image)
        report_error($sformatf("formats: case %0d codes as format %0d image %h in the bench, the case file gives format %0d image %h",
                               entry, format, coded, case_fields[entry * CASE_FIELDS + 16], image));
      patterns.push_back(line);
      formats.push_back(2'(case_fields[entry * CASE_FIELDS + 16]));
      cases++;
    end
    if (cases == 0)
      report_error("formats: no line read from tests/cases/format_cases.hex");
    $display("formats: %0d directed lines and %0d lines from the case file", patterns.size() - cases, cases);

    for (int entry = 0; entry < patterns.size(); entry++) begin
      if (line_codec::format_of(patterns[entry]) != formats[entry])
        report_error($sformatf("formats: pattern %0d codes as format %0d in the bench, expected %0d",
                               entry, line_codec::format_of(patterns[entry]), formats[entry]));
      addr = 27'(27'h030_0000 + entry * 8 + entry % 8);
      expect_format[addr] = formats[entry];
      evict_line(addr, patterns[entry]);
    end
    wait_quiet("formats evictions");
    wait_edges(20);

    // Decoded from the store, then from memory
    for (int entry = 0; entry < patterns.size(); entry++)
      fetch_line(27'(27'h030_0000 + entry * 8 + entry % 8));
    wait_quiet("formats hits");
    flush_store("formats");
    for (int entry = 0; entry < patterns.size(); entry++)
      fetch_line(27'(27'h030_0000 + entry * 8 + entry % 8));
    wait_quiet("formats misses");

    finish_run("formats");
  endtask

  // ==========================================================================
  // Run: ordering
  // ==========================================================================

  task automatic run_ordering();
    bit [26:0]  addr;
    bit [26:0]  region_base;
    longint     start;
    int         offset_seen [int];
    int         iteration;
    int         spacing;

    watchdog_edges = 80000;
    set_stalls(0, 0);

    // Fetch against an eviction of the same line, from two cycles before
    // beat 0 to past the store write. A fetch taken with beat 0 sees the
    // new line.
    for (int buffered = 0; buffered < 2; buffered++) begin
      for (int offset = -2; offset <= 14; offset++) begin
        addr = 27'(27'h040_0000 + (buffered * 32 + offset + 2) * 8 + (offset & 7));
        if (buffered) begin
          evict_line(addr, line_codec::random_line(random_source::below(3)));
          wait_quiet("ordering old copy");
          wait_edges(12);
        end
        wait_quiet("ordering before");
        start = edge_count + 4;
        evict_line(addr, line_codec::random_line(random_source::below(3)), 4);
        fetch_line(addr, 4 + offset);
        wait_quiet("ordering fetch");
        offset_seen[int'(last_fetch_edge - evict_beat0_edge)] = 1;
      end
    end
    for (int offset = -2; offset <= 14; offset++)
      if (!offset_seen.exists(offset))
        report_error($sformatf("ordering: no fetch taken %0d cycles from beat 0 of its line", offset));

    // Eviction into the oldest slot around the start of its drain at the
    // high watermark. The core reset before each attempt frees every slot,
    // so the region of line 0 takes slot 0.
    iteration = 0;
    for (int rewrite = 0; rewrite < 2; rewrite++) begin
      for (int delay = 2; delay < 10; delay++) begin
        core_reset(6);
        region_base = 27'(27'h048_0000 + iteration * 1024);
        for (int line = 0; line < 7; line++)
          evict_line(region_base + 27'(line), line_codec::random_line(random_source::below(3)));
        for (int region = 1; region < HIGH_WATERMARK - 1; region++)
          evict_line(region_base + 27'(region * 8), line_codec::random_line(random_source::below(3)));
        wait_quiet("ordering watermark fill");
        start = edge_count + 4;
        evict_line(region_base + 27'((HIGH_WATERMARK - 1) * 8), line_codec::random_line(random_source::below(3)), 4);
        evict_line(region_base + (rewrite ? 27'd0 : 27'd7), line_codec::random_line(random_source::below(3)), 4 + delay);
        wait_quiet("ordering watermark eviction");
        if (evict_beat0_edge != start + delay)
          report_error($sformatf("ordering: eviction into the oldest slot taken at edge %0d, planned %0d",
                                 evict_beat0_edge, start + delay));
        wait_edges(20);
        for (int line = 0; line < 8; line++)
          fetch_line(region_base + 27'(line));
        wait_quiet("ordering watermark fetch");
        iteration++;
      end
    end

    // Rewrite of every line of a closed region, then a fetch of each
    core_reset(6);
    region_base = 27'h050_0000;
    for (int line = 0; line < 8; line++)
      evict_line(region_base + 27'(line), line_codec::random_line(random_source::below(3)));
    wait_quiet("ordering region close");
    wait_edges(12);
    for (int line = 0; line < 8; line++)
      fetch_line(region_base + 27'(line));
    wait_quiet("ordering closed region fetch");

    evict_line(region_base + 27'd3, line_codec::random_line(random_source::below(3)));
    wait_quiet("ordering first rewrite");
    wait_edges(12);
    for (int line = 0; line < 8; line++)
      fetch_line(region_base + 27'(line));
    wait_quiet("ordering split region fetch");

    for (int line = 0; line < 8; line++)
      if (line != 3)
        evict_line(region_base + 27'(line), line_codec::random_line(random_source::below(3)));
    wait_quiet("ordering rewrite");
    wait_edges(12);
    for (int line = 0; line < 8; line++)
      fetch_line(region_base + 27'(line));
    wait_quiet("ordering rewritten region fetch");

    for (int line = 0; line < 8; line++) begin
      evict_line(region_base + 27'(line), line_codec::random_line(random_source::below(3)));
      fetch_line(region_base + 27'(7 - line), 2 * line);
    end
    wait_quiet("ordering third copy");

    // A fetch taken while an earlier miss waits for mc_read_ready, then an
    // eviction of its line. The fetch returns the line that preceded the
    // eviction, from the store or from memory.
    for (int buffered = 0; buffered < 2; buffered++) begin
      addr = 27'(27'h058_0000 + buffered * 8 + 3);
      if (buffered) begin
        evict_line(addr, line_codec::random_line(LINE_MEDIUM));
        wait_quiet("ordering held read old copy");
        wait_edges(12);
      end
      read_hold = 1'b1;
      fetch_line(27'(27'h05C_0000 + buffered));
      fetch_line(addr, 2);
      evict_line(addr, line_codec::random_line(LINE_SMALL), 8);
      wait_edges(40);
      read_hold = 1'b0;
      wait_quiet("ordering held read");
    end

    // A fetch of a line held on mc_write, then fetches around its last beat
    addr = 27'h058_0100;
    evict_line(addr, line_codec::random_line(LINE_RAW));
    wait_quiet("ordering held write eviction");
    write_hold = 1'b1;
    register_write(REG_CONTROL, 32'h3);
    fetch_line(addr);
    wait_quiet("ordering held write fetch");
    for (int fetch = 0; fetch < 8; fetch++)
      fetch_line(addr);
    write_hold = 1'b0;
    wait_quiet("ordering held write release");

    // Cases O2, O3, O7, O9 and O10 of the ordering model
    find_held_write();
    order_case_o2();
    order_case_o9();
    order_case_o7();
    order_case_o3();
    order_case_o10();

    // A line evicted twice, the second time before the first is written,
    // then fetched from the second beat 0 on, across both writes: the fill
    // is the second line. With the high watermark above the slot count and
    // the idle timeout off nothing drains, so after a reset region n opens
    // slot n and every slot that can be allocated is tried, with the two
    // evictions 3 to 7 cycles apart.
    core_reset(6);
    register_write(REG_WATERMARK, 32'h0000_107F);
    register_write(REG_CONTROL, 32'h0);
    for (int region = 0; region < SLOTS - 2; region++) begin
      addr = 27'(27'h05E_0000 + region * 8 + region % 8);
      spacing = 3 + region % 5;
      for (int fetch_at = 0; fetch_at <= spacing + 8; fetch_at++) begin
        evict_line(addr, line_codec::random_line(random_source::below(3)));
        evict_line(addr, line_codec::random_line(random_source::below(3)), spacing);
        fetch_line(addr, spacing + fetch_at);
        wait_quiet("ordering second eviction");
      end
    end
    register_write(REG_CONTROL, CONTROL_RESET);
    register_write(REG_WATERMARK, WATERMARK_RESET);

    finish_run("ordering");
  endtask

  // ==========================================================================
  // Ordering cases O2, O3, O7, O9 and O10
  // ==========================================================================

  // A hit that waits for nothing sends its first fill beat at this edge
  // after its fetch (Meknes-LCE interface, section 4.2).
  localparam int HIT_FILL_EDGES = 10;

  // Found by the write probe: the first fetch offset from beat 0 that no
  // longer waits for the line's store write, and the offset of a fetch hit
  // whose store read meets that write on its pair
  int write_clear_at = -1;
  int held_read_at   = -1;

  // Edges that the fetch of addr accepted at an edge waited beyond a plain
  // hit, or -1000 if it was not filled
  function automatic int hit_wait(bit [26:0] addr, longint fetched);
    for (int id = 0; id < FETCH_IDS; id++)
      if (fetch_addr[id] == addr && fetch_edge[id] == fetched && !fetch_active[id])
        return int'(fill_edge[id] - fetched) - HIT_FILL_EDGES;
    return -1000;
  endfunction

  function automatic string case_result(int errors_before);
    return error_count == errors_before ? "pass" : $sformatf("FAIL with %0d errors", error_count - errors_before);
  endfunction

  // Flush, then compare the listed lines with memory
  task automatic flush_and_compare(bit [26:0] lines [$], string label);
    flush_store(label);
    wait_quiet(label);
    foreach (lines[entry])
      if (newest.exists(lines[entry]) && memory_value(lines[entry]) != newest[lines[entry]])
        report_error($sformatf("%s: memory holds %h for line %h after the flush, newest eviction %h",
                               label, memory_value(lines[entry]), lines[entry], newest[lines[entry]]));
  endtask

  // A fresh slot holding lines base+2 and base+3, which lie on the pair of
  // base+1 and on the other pair
  task automatic probe_slot(bit [26:0] base);
    wait_edges(1);
    core_reset(6);
    evict_line(base + 27'd2, line_codec::random_line(LINE_MEDIUM));
    evict_line(base + 27'd3, line_codec::random_line(LINE_MEDIUM));
    wait_quiet("ordering probe slot");
    wait_edges(12);
  endtask

  // Line base+1 evicted at edge b, a fetch hit of reader at b+read_at and
  // a fetch of base+1 two edges later, which waits only if the line's store
  // write has not yet completed
  task automatic write_probe(bit [26:0] base, bit [26:0] reader, int read_at, output int probe_wait);
    longint first;
    probe_slot(base);
    first = edge_count + 4;
    evict_line(base + 27'd1, line_codec::random_line(random_source::below(3)), 4);
    fetch_line(reader, 4 + read_at);
    fetch_line(base + 27'd1, 6 + read_at);
    wait_quiet("ordering write probe");
    probe_wait = hit_wait(base + 27'd1, first + 2 + read_at);
    if (evict_beat0_edge != first || hit_wait(reader, first + read_at) != 0 || probe_wait == -1000)
      report_error($sformatf("ordering write probe: beat 0 at edge %0d (planned %0d), read %0d waited %0d, probe waited %0d",
                             evict_beat0_edge, first, read_at, hit_wait(reader, first + read_at), probe_wait));
  endtask

  // A read of the line's pair in the cycle of its store write holds the
  // write back a cycle, so a fetch two edges after that read still waits.
  // With the read on the other pair it does not.
  task automatic find_held_write();
    bit [26:0] base;
    int        same_wait;
    int        other_wait;
    int        found;
    string     label;

    base  = 27'h05D_0000;
    found = 0;
    label = "";
    for (int read_at = 2; read_at <= 10; read_at++) begin
      write_probe(base, base + 27'd2, read_at, same_wait);
      write_probe(base, base + 27'd3, read_at, other_wait);
      label = {label, $sformatf(" %0d/%0d", same_wait, other_wait)};
      if (other_wait == 0 && write_clear_at < 0)
        write_clear_at = read_at + 2;
      if (same_wait > 0 && other_wait == 0) begin
        held_read_at = read_at;
        found++;
      end
    end
    $display("ordering write probe: waits with the read on the line's pair and on the other, for reads 2 to 10 edges after beat 0:%s", label);
    if (found != 1 || write_clear_at < 0)
      report_error($sformatf("ordering write probe: %0d read offsets held the store write back, 1 expected", found));
    if (held_read_at < 0)
      held_read_at = 6;
    if (write_clear_at < 0)
      write_clear_at = 8;
  endtask

  // O2: the line evicted twice into its open slot, the first write held
  // back by a fetch read of its pair, the second beat 0 around the held
  // write, then a fetch of the line
  task automatic order_case_o2();
    bit [26:0] base;
    bit [26:0] lines [$];
    longint    first;
    longint    older;
    longint    newer;
    int        index;
    int        cases;
    int        set_up;
    int        errors_before;

    errors_before = error_count;
    base   = 27'h05D_0100;
    cases  = 0;
    set_up = 0;
    for (int second_at = held_read_at - 1; second_at <= held_read_at + 2; second_at++)
      for (int fetch_at = held_read_at + 2; fetch_at <= second_at + 8; fetch_at++) begin
        probe_slot(base);
        index = evict_start_edges.size();
        first = edge_count + 4;
        evict_line(base + 27'd1, line_codec::random_line(random_source::below(3)), 4);
        fetch_line(base + 27'd2, 4 + held_read_at);
        evict_line(base + 27'd1, line_codec::random_line(random_source::below(3)), 4 + second_at);
        fetch_line(base + 27'd1, 4 + fetch_at);
        wait_quiet("ordering O2");
        two_evictions_of(base + 27'd1, index, older, newer);
        cases++;
        if (older == first && newer == first + second_at && hit_wait(base + 27'd2, first + held_read_at) == 0 &&
            fetch_edge_of(base + 27'd1, first) == first + fetch_at)
          set_up++;
        else
          report_error($sformatf("ordering O2: beats 0 at %0d and %0d, read at %0d, fetch at %0d, planned %0d, %0d, %0d and %0d",
                                 older, newer, first + held_read_at, fetch_edge_of(base + 27'd1, first),
                                 first, first + second_at, first + held_read_at, first + fetch_at));
        lines = '{base + 27'd1, base + 27'd2, base + 27'd3};
        flush_and_compare(lines, "ordering O2");
      end
    $display("ordering O2: %0d of %0d set up, first write held back by a hit of its pair fetched %0d edges after beat 0, second beat 0 %0d to %0d edges after the first: %s",
             set_up, cases, held_read_at, held_read_at - 1, held_read_at + 2, case_result(errors_before));
  endtask

  // O9: a fetch of the line while its eviction is pending, then a second
  // eviction into the same open slot before the first store write. The
  // fetch returns the first line.
  task automatic order_case_o9();
    bit [26:0] base;
    bit [26:0] lines [$];
    longint    first;
    longint    older;
    longint    newer;
    int        index;
    int        cases;
    int        set_up;
    int        least_wait;
    int        errors_before;

    errors_before = error_count;
    base       = 27'h05D_0200;
    cases      = 0;
    set_up     = 0;
    least_wait = 1000;
    for (int fetch_at = 0; fetch_at < write_clear_at - 1; fetch_at++)
      for (int second_at = fetch_at < 1 ? 2 : fetch_at + 1; second_at < write_clear_at; second_at++) begin
        probe_slot(base);
        index = evict_start_edges.size();
        first = edge_count + 4;
        evict_line(base + 27'd1, line_codec::random_line(random_source::below(3)), 4);
        fetch_line(base + 27'd1, 4 + fetch_at);
        evict_line(base + 27'd1, line_codec::random_line(random_source::below(3)), 4 + second_at);
        fetch_line(base + 27'd1, 4 + second_at);
        wait_quiet("ordering O9");
        two_evictions_of(base + 27'd1, index, older, newer);
        cases++;

        // The first fetch waited for the first store write, so its lookup
        // found the line pending.
        if (older == first && newer == first + second_at && hit_wait(base + 27'd1, first + fetch_at) > 0) begin
          set_up++;
          if (hit_wait(base + 27'd1, first + fetch_at) < least_wait)
            least_wait = hit_wait(base + 27'd1, first + fetch_at);
        end else begin
          report_error($sformatf("ordering O9: beats 0 at %0d and %0d, planned %0d and %0d, fetch at %0d waited %0d",
                                 older, newer, first, first + second_at, first + fetch_at, hit_wait(base + 27'd1, first + fetch_at)));
        end
        lines = '{base + 27'd1, base + 27'd2, base + 27'd3};
        flush_and_compare(lines, "ordering O9");
      end
    $display("ordering O9: %0d of %0d set up, fetch 0 to %0d edges after the first beat 0 waiting at least %0d edges, second beat 0 before edge %0d: %s",
             set_up, cases, write_clear_at - 2, least_wait, write_clear_at, case_result(errors_before));
  endtask

  // Hits of line filler fill the buffer while cache_fill_ready is low, so
  // the next fetch, of line held, is a hit that waits for a fill credit.
  // One more fetch is offered behind it. Returns the edge at which the
  // held hit was accepted.
  bit [26:0] held_hit_addr;

  task automatic hold_hit(bit [26:0] filler, bit [26:0] held, output longint fetched, output int fills_before);
    int accepted_before;
    fill_hold       = 1'b1;
    fills_before    = fills_done;
    accepted_before = fetches_accepted;
    held_hit_addr   = held;
    for (int fetch = 0; fetch < FILL_DEPTH; fetch++)
      fetch_line(filler);
    fetch_line(held);
    fetch_line(filler);
    while (fetches_accepted < accepted_before + FILL_DEPTH + 1)
      @(posedge core_clk);
    fetched = last_fetch_edge;
  endtask

  // The fetch port stays closed while a hit waits for its store read, so a
  // fetch still refused behind the held hit shows that it has not been read.
  function automatic bit hit_unread(int fills_before);
    return fill_hold && fills_done == fills_before && cache_fetch_valid &&
           fetch_addr[last_fetch_id] == held_hit_addr;
  endfunction

  // O7: a hit that waits for a fill credit while its line is evicted again
  // into the same open slot, and released once the new line would have
  // been written. The hit returns the old line, a later fetch the new one.
  task automatic order_case_o7();
    bit [26:0] base;
    bit [26:0] lines [$];
    int        releases [5] = '{0, 2, 6, 20, 60};
    longint    fetched;
    longint    first;
    int        fills_before;
    int        cases;
    int        set_up;
    int        errors_before;

    errors_before = error_count;
    base   = 27'h05D_0300;
    cases  = 0;
    set_up = 0;
    foreach (releases[variant]) begin
      probe_slot(base);
      evict_line(base + 27'd1, line_codec::random_line(random_source::below(3)));
      wait_quiet("ordering O7 old line");
      wait_edges(12);
      hold_hit(base + 27'd2, base + 27'd1, fetched, fills_before);
      wait_edges(4);
      first = edge_count + 4;
      evict_line(base + 27'd1, line_codec::random_line(random_source::below(3)), 4);
      while (edge_count < first + write_clear_at + releases[variant])
        @(posedge core_clk);
      cases++;
      if (evict_beat0_edge == first && evictions_accepted > 0 && !evict_second_beat && fetched < first && hit_unread(fills_before))
        set_up++;
      else
        report_error($sformatf("ordering O7: hit at %0d, beat 0 at %0d (planned %0d), %0d fills taken at the release",
                               fetched, evict_beat0_edge, first, fills_done - fills_before));
      fill_hold = 1'b0;
      fetch_line(base + 27'd1, 2);
      wait_quiet("ordering O7");
      lines = '{base + 27'd1, base + 27'd2, base + 27'd3};
      flush_and_compare(lines, "ordering O7");
    end
    $display("ordering O7: %0d of %0d set up, hit without a fill credit from before the line's new beat 0 until %0d to %0d edges after it: %s",
             set_up, cases, write_clear_at + releases[0], write_clear_at + releases[4], case_result(errors_before));
  endtask

  // O3: a line evicted while a hit of its older copy holds the row, so its
  // store write is held back, the slot taken by a flush, and the line
  // evicted again into a new slot while that write is still held. Memory
  // ends with the newest line.
  task automatic order_case_o3();
    bit [26:0] base;
    bit [26:0] held;
    bit [26:0] lines [$];
    longint    fetched;
    longint    second_edge;
    longint    third_edge;
    longint    drained_edge;
    int        fills_before;
    int        drained_before;
    int        cases;
    int        set_up;
    int        errors_before;

    errors_before = error_count;
    base   = 27'h05D_0400;
    held   = base + 27'd5;
    cases  = 0;
    set_up = 0;
    for (int drained = 1; drained <= 3; drained++) begin
      wait_edges(1);
      core_reset(6);
      for (int line = 0; line < 3; line++)
        evict_line(base + 27'(line), line_codec::random_line(LINE_MEDIUM));
      evict_line(held, line_codec::random_line(random_source::below(3)));
      wait_quiet("ordering O3 slot");
      wait_edges(12);
      hold_hit(base, held, fetched, fills_before);
      evict_line(held, line_codec::random_line(random_source::below(3)));
      while (evict_queue.size() > 0)
        @(posedge core_clk);
      second_edge = evict_beat0_edge;
      wait_edges(write_clear_at + 4);

      // The flush runs beside the next eviction, which waits for the
      // first lines of the slot on mc_write
      drained_before = lines_drained;
      forked = 0;
      fork
        begin
          register_write(REG_CONTROL, 32'h3);
          forked++;
        end
      join_none
      while (lines_drained < drained_before + drained && edge_count < second_edge + 2000)
        @(posedge core_clk);
      drained_edge = write_last_edge;
      evict_line(held, line_codec::random_line(random_source::below(3)));
      while (evict_queue.size() > 0 && edge_count < second_edge + 2000)
        @(posedge core_clk);
      third_edge = evict_beat0_edge;
      cases++;
      if (fetched < second_edge && second_edge < drained_edge && drained_edge < third_edge &&
          hit_unread(fills_before) && !writes_of_line.exists(held))
        set_up++;
      else
        report_error($sformatf("ordering O3: hit at %0d, beats 0 at %0d and %0d, %0d lines drained by %0d, %0d fills taken",
                               fetched, second_edge, third_edge, lines_drained - drained_before, drained_edge,
                               fills_done - fills_before));
      wait_edges(20);
      fill_hold = 1'b0;
      wait (forked == 1);
      lines = '{base, base + 27'd1, base + 27'd2, held};
      flush_and_compare(lines, "ordering O3");
      fetch_line(held);
      wait_quiet("ordering O3 fetch");
    end
    $display("ordering O3: %0d of %0d set up, the held write's slot taken by a flush (1 to 3 of its lines on mc_write) before the line's next beat 0: %s",
             set_up, cases, case_result(errors_before));
  endtask

  // Beats accepted on mc_write, kept while the O10 case watches them
  bit        write_watch = 1'b0;
  longint    watched_edges [$];
  bit [26:0] watched_addrs [$];

  always @(posedge core_clk)
    if (write_watch && mc_write_valid === 1'b1 && mc_write_ready) begin
      watched_edges.push_back(edge_count);
      watched_addrs.push_back(mc_write_addr);
    end

  // O10: the only line of the oldest slot held on mc_write while the drain
  // reads the next slot, with evictions into new slots during the hold.
  // The next slot has the held line's index unread, and a new region takes
  // that index too.
  task automatic order_case_o10();
    bit [26:0] first_region;
    bit [26:0] next_region;
    bit [26:0] new_region;
    bit [26:0] held;
    bit [26:0] lines [$];
    int        holds [2] = '{16, 60};
    longint    held_edge;
    longint    released_edge;
    int        evicted_in_hold;
    int        after;
    int        second;
    int        gap;
    int        cases;
    int        set_up;
    int        errors_before;

    errors_before = error_count;
    cases  = 0;
    set_up = 0;
    gap    = -1;
    foreach (holds[variant]) begin
      first_region = 27'(27'h05D_1000 + variant * 64);
      next_region  = first_region + 27'd8;
      new_region   = first_region + 27'd16;
      held         = first_region + 27'd7;
      wait_edges(1);
      core_reset(6);
      evict_line(held, line_codec::random_line(random_source::below(3)));
      for (int line = 1; line < 8; line++)
        evict_line(next_region + 27'(line), line_codec::random_line(random_source::below(3)));
      wait_quiet("ordering O10 slots");
      wait_edges(12);

      write_hold = 1'b1;
      forked = 0;
      fork
        begin
          register_write(REG_CONTROL, 32'h3);
          forked++;
        end
      join_none
      while (mc_write_valid !== 1'b1 && edge_count < evict_beat0_edge + 2000)
        @(posedge core_clk);
      held_edge = edge_count;
      evicted_in_hold = evictions_started;
      wait_edges(holds[variant] / 4);
      evict_line(held, line_codec::random_line(random_source::below(3)));
      evict_line(new_region + 27'd7, line_codec::random_line(random_source::below(3)), 8);
      wait_edges(holds[variant] - holds[variant] / 4);
      evicted_in_hold = evictions_started - evicted_in_hold;

      watched_edges.delete();
      watched_addrs.delete();
      write_watch = 1'b1;
      released_edge = edge_count;
      write_hold = 1'b0;
      wait (forked == 1);
      lines = '{held, new_region + 27'd7};
      for (int line = 1; line < 8; line++)
        lines.push_back(next_region + 27'(line));
      flush_and_compare(lines, "ordering O10");
      write_watch = 1'b0;

      // The next slot's first two lines follow the held line without a
      // gap, so the drain had read them during the hold. The drain holds at
      // most two lines besides the one on mc_write, so the second of them
      // was read while the held line was on mc_write.
      after = -1;
      second = -1;
      foreach (watched_addrs[beat])
        if (after < 0 && watched_addrs[beat] != held)
          after = beat;
        else if (after >= 0 && second < 0 && watched_addrs[beat] != watched_addrs[after])
          second = beat;
      cases++;
      if (after > 0 && second > after && watched_addrs[0] == held && watched_addrs[after] == next_region + 27'd1 &&
          watched_addrs[second] == next_region + 27'd2 && evicted_in_hold == 2) begin
        gap = int'(watched_edges[after] - watched_edges[after - 1]) + int'(watched_edges[second] - watched_edges[second - 1]) - 2;
        if (gap == 0)
          set_up++;
        else
          report_error($sformatf("ordering O10: lines %h and %h followed the held line with %0d idle edges",
                                 watched_addrs[after], watched_addrs[second], gap));
      end else begin
        report_error($sformatf("ordering O10: held from edge %0d to %0d, %0d beats seen after, %0d evictions during the hold",
                               held_edge, released_edge, watched_addrs.size(), evicted_in_hold));
      end
      foreach (lines[entry])
        fetch_line(lines[entry]);
      wait_quiet("ordering O10 fetch");
    end
    $display("ordering O10: %0d of %0d set up, line held on mc_write %0d and %0d edges, next slot's first two lines after it with no gap, 2 evictions into new slots in each hold: %s",
             set_up, cases, holds[0], holds[1], case_result(errors_before));
  endtask

  // ==========================================================================
  // Run: scatter
  // ==========================================================================

  task automatic run_scatter();
    bit [26:0] addr;
    bit [26:0] scattered [$];

    watchdog_edges = 8000;
    set_stalls(0, 0);

    // One line in each region, each region its own set of 512 bytes
    for (int line = 0; line < 120; line++) begin
      addr = 27'(27'h060_0000 + line * 8 * 37 + random_source::below(8));
      scattered.push_back(addr);
      evict_line(addr, line_codec::random_line(random_source::below(3)));
    end
    wait_quiet("scatter");

    if (evictions_at_first_write < 0) begin
      report_error("scatter: the drain never started");
    end else begin
      $display("scatter: %0d lines buffered when the drain started", evictions_at_first_write);
      if (evictions_at_first_write < HIGH_WATERMARK || evictions_at_first_write > SLOTS)
        report_error($sformatf("scatter: drain started with %0d lines buffered, expected %0d to %0d",
                               evictions_at_first_write, HIGH_WATERMARK, SLOTS));
    end

    set_stalls(10, 8);
    for (int line = 0; line < 200; line++) begin
      addr = 27'(27'h070_0000 + line * 8 * 29 + random_source::below(8));
      scattered.push_back(addr);
      evict_line(addr, line_codec::random_line(random_source::below(3)));
      if (line % 2 == 0)
        fetch_line(scattered[random_source::below(scattered.size())]);
      while (evict_queue.size() > 4)
        @(posedge core_clk);
    end
    set_stalls(0, 0);

    finish_run("scatter");
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  task automatic run_core_reset();
    bit [31:0] word0;
    bit [31:0] word1;
    bit        answered;
    bit [26:0] addr;
    int        waited;
    longint    release_edge;

    watchdog_edges = 40000;
    set_stalls(15, 6);
    latency_shortest = 8;
    latency_longest  = 30;

    // Reset with a raw line half written and returns owed
    traffic_enable = 1'b1;
    fork
      random_traffic(100000, 27'h080_0000);
    join_none
    wait_edges(300);
    waited = 0;
    while (!(write_second && return_queue.size() >= 2) && waited < 4000) begin
      @(posedge core_clk);
      #(core_period_ns / 8.0);
      waited++;
    end
    if (!(write_second && return_queue.size() >= 2))
      report_error("core_reset: no cycle with a write burst open and two returns owed");
    traffic_enable = 1'b0;

    // Ring frames during the reset get status 1
    addr = 27'h080_0100;
    forked = 0;
    fork
      begin
        core_reset(500);
        forked++;
      end
      begin
        wait_edges(60);
        ring_access(FRAME_READ, 6'd0, REG_ID, 32'h0, 1'b0, word0, word1, answered);
        if (!answered || word0 != {FRAME_RESPONSE, 6'd0, STATUS_RESET, 14'b0, REG_ID} || word1 != 0)
          report_error($sformatf("core_reset: ring read during core reset answered %0d with %h, expected status 1",
                                 answered, word0));
        if (!models_in_reset)
          report_error("core_reset: ring access outlasted the core reset");
        evict_line(addr, line_codec::random_line(LINE_RAW));
        fetch_line(addr);
        fetch_line(27'h080_0200);
        forked++;
      end
    join_none
    wait (forked == 2);
    release_edge = edge_count;
    wait_quiet("core_reset first access");
    if (!(evict_beat0_edge > release_edge - 2 && last_fetch_edge > release_edge - 2))
      report_error("core_reset: first access not seen after the reset");
    register_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "core_reset ID");
    register_check(REG_CONTROL, CONTROL_RESET, 32'h3, "core_reset CONTROL");
    register_check(REG_EVICTIONS, 32'd1, 32'hFFFF_FFFF, "core_reset EVICTIONS");

    // Reset with a return half delivered
    traffic_enable = 1'b1;
    fork
      random_traffic(100000, 27'h088_0000);
    join_none
    wait_edges(200);
    waited = 0;
    while (!(return_beat == 1 && return_queue.size() > 0 && return_queue[0].beats == 2) && waited < 4000) begin
      @(posedge core_clk);
      #(core_period_ns / 8.0);
      waited++;
    end
    if (return_beat != 1)
      report_error("core_reset: no cycle with a return half delivered");
    traffic_enable = 1'b0;
    evict_line(27'h088_0001, line_codec::random_line(LINE_MEDIUM));
    fetch_line(27'h088_0001);
    core_reset(10);

    traffic_enable = 1'b1;
    forked = 0;
    fork
      begin
        random_traffic(300, 27'h088_0000);
        forked++;
      end
    join_none
    wait (forked == 1);
    traffic_enable = 1'b0;

    core_reset_phases();
    finish_run("core_reset");
  endtask

  // ==========================================================================
  // Reset phase sweep
  // ==========================================================================

  // Each reset pin is moved through sixteen phases of its clock period, and
  // edges are counted from the time the pin changes. An edge at that very
  // time is edge 1, because its flop may take either level and the 2 or 3
  // edges of the interface must hold whichever it takes.
  localparam int RESET_PHASES = 16;

  realtime     sweep_fall_time;
  realtime     sweep_rise_time;
  realtime     sweep_edge_time  [$];
  logic [5:0]  sweep_outputs    [$];
  bit   [5:0]  sweep_partners   [$];
  logic        sweep_ring_valid [$];
  logic [31:0] sweep_ring_data  [$];
  int          sweep_forked;
  int          sweep_faults;

  task automatic watch_reset_pin(bit ring_pin);
    if (ring_pin) begin
      @(negedge dut_ring_rst_n);
      sweep_fall_time = $realtime;
      @(posedge dut_ring_rst_n);
      sweep_rise_time = $realtime;
    end else begin
      @(negedge dut_core_rst_n);
      sweep_fall_time = $realtime;
      @(posedge dut_core_rst_n);
      sweep_rise_time = $realtime;
    end
  endtask

  // Sample index of edge number of a pin change, or -1
  function automatic int sweep_edge(realtime change, int number);
    int count;
    count = 0;
    foreach (sweep_edge_time[index])
      if (sweep_edge_time[index] >= change) begin
        count++;
        if (count == number)
          return index;
      end
    return -1;
  endfunction

  // Picoseconds from the last sampled edge at or before a pin change
  function automatic longint sweep_offset_ps(realtime change);
    realtime latest;
    latest = sweep_edge_time[0];
    foreach (sweep_edge_time[index])
      if (sweep_edge_time[index] <= change)
        latest = sweep_edge_time[index];
    return longint'((change - latest) * 1000.0);
  endfunction

  function automatic string sweep_edge_name(int index);
    int rise_first;
    rise_first = sweep_edge(sweep_rise_time, 1);
    if (index < rise_first)
      return $sformatf("fall edge %0d", index - sweep_edge(sweep_fall_time, 1) + 1);
    return $sformatf("rise edge %0d", index - rise_first + 1);
  endfunction

  function automatic string sweep_edge_at(int index);
    return $sformatf("%s at %0.3f ns", sweep_edge_name(index), sweep_edge_time[index]);
  endfunction

  function automatic string core_ports(int index);
    logic [5:0] outputs;
    bit   [5:0] partners;
    outputs  = sweep_outputs[index];
    partners = sweep_partners[index];
    return {$sformatf("evict_ready %b fetch_ready %b return_ready %b fill_valid %b write_valid %b read_valid %b",
                      outputs[5], outputs[4], outputs[3], outputs[2], outputs[1], outputs[0]),
            $sformatf(" (evict_valid %b fetch_valid %b return_valid %b fill_ready %b write_ready %b read_ready %b)",
                      partners[5], partners[4], partners[3], partners[2], partners[1], partners[0])};
  endfunction

  task automatic sample_core_ports(int edges);
    repeat (edges) begin
      @(posedge core_clk);
      sweep_edge_time.push_back($realtime);
      sweep_outputs.push_back({cache_evict_ready, cache_fetch_ready, mc_return_ready,
                               cache_fill_valid, mc_write_valid, mc_read_valid});
      sweep_partners.push_back({dut_cache_evict_valid, dut_cache_fetch_valid, dut_mc_return_valid,
                                dut_cache_fill_ready, dut_mc_write_ready, dut_mc_read_ready});
    end
  endtask

  // ==========================================================================
  // Core reset phases
  // ==========================================================================

  function automatic bit traffic_under_way();
    return (mc_write_valid === 1'b1 || write_second) && return_queue.size() > 0 && fetches_outstanding > 0;
  endfunction

  function automatic bit marker_open(bit [26:0] addr);
    return evict_second_beat && evict_beat0_edge == edge_count && evict_queue.size() > 0 && evict_queue[0].addr == addr;
  endfunction

  // The reset falls one edge after beat 0 of a line whose beat 1 is held
  // back. cache_evict_ready must then stay high until the core is in reset,
  // so the edge at which it falls shows when the synchronizer asserted.
  task automatic core_reset_phase(int phase, realtime period);
    evict_item_t marker;
    realtime     anchor;
    realtime     offset;
    realtime     fall_target;
    realtime     rise_target;
    bit [26:0]   evict_addr;
    bit [26:0]   refetch_addr;
    string       label;
    string       in_flight;
    string       release_note;
    int          hold;
    int          waited;
    int          entry;
    int          index;
    int          first;
    int          last;
    int          rise_first;
    int          settled;
    int          faults;
    int          evict_taken;
    int          fetch_taken;
    longint      fall_ps;
    longint      rise_ps;

    label  = $sformatf("core_reset phase %0d", phase);
    offset = real'(longint'(period * 1000.0) * phase / RESET_PHASES) / 1000.0;
    hold   = 4 + phase % 4;

    // A marker line taken while drains, returns and fetches are under way.
    // When they have stopped by then, its beat 1 is let go and a new one tried.
    for (int attempt = 0; attempt < 8; attempt++) begin
      waited = 0;
      while (!traffic_under_way() && waited < 4000) begin
        @(posedge core_clk);
        #(period / 8.0);
        waited++;
      end

      marker.addr        = 27'h0B0_0000 + 27'(phase * 8);
      marker.data        = line_codec::random_line(LINE_RAW);
      marker.start_edge  = edge_count;
      marker.bad_last    = 1'b0;
      marker.beat1_delay = 64;
      if (evict_queue.size() > 0 && (cache_evict_valid || evict_second_beat))
        evict_queue.insert(1, marker);
      else
        evict_queue.push_front(marker);

      waited = 0;
      do begin
        @(posedge core_clk);
        anchor = $realtime;
        #(period / 8.0);
        waited++;
      end while (!marker_open(marker.addr) && waited < 2000);
      if (!marker_open(marker.addr) || traffic_under_way())
        break;
      evict_queue[0].start_edge = edge_count;
    end
    if (!marker_open(marker.addr)) begin
      report_error($sformatf("%s: beat 0 of the marker line not taken in %0d edges", label, waited));
      return;
    end

    in_flight = $sformatf("%0d returns owed, %0d fetches outstanding, an open eviction and ",
                          return_queue.size(), fetches_outstanding);
    if (mc_write_valid === 1'b1 || write_second)
      in_flight = {in_flight, "a drain burst"};
    else
      in_flight = {in_flight, "no drain burst"};
    if (!traffic_under_way())
      report_error($sformatf("%s: traffic not under way at the reset (%s)", label, in_flight));

    // Pin fall one edge on plus the phase, rise hold edges later
    fall_target = anchor + period + offset;
    rise_target = fall_target + hold * period;
    core_release_edge = edge_count + hold + (offset > 0.0 ? 3 : 2);

    sweep_edge_time.delete();
    sweep_outputs.delete();
    sweep_partners.delete();
    sweep_forked = 0;
    fork
      begin
        watch_reset_pin(1'b0);
        sweep_forked++;
      end
      begin
        sample_core_ports(hold + 14);
        sweep_forked++;
      end
    join_none

    #(fall_target - INPUT_DELAY_NS - $realtime);
    core_rst_n = 1'b0;

    // Offered from the first cycle after the reset, once the models resume
    @(posedge core_clk);
    #(period / 8.0);
    evict_addr   = 27'h0B8_0000 + 27'(phase * 8);
    refetch_addr = 27'h0C0_0000 + 27'(phase);
    evict_line(evict_addr, line_codec::random_line(LINE_SMALL));
    fetch_line(refetch_addr);

    #(rise_target - INPUT_DELAY_NS - $realtime);
    core_rst_n = 1'b1;
    wait (sweep_forked == 2);

    fall_ps = sweep_offset_ps(sweep_fall_time);
    rise_ps = sweep_offset_ps(sweep_rise_time);
    if (fall_ps != longint'(offset * 1000.0) || rise_ps != fall_ps)
      report_error($sformatf("%s: pin fell %0d ps and rose %0d ps after an edge, planned %0d ps",
                             label, fall_ps, rise_ps, longint'(offset * 1000.0)));

    // Entry from the open line's ready
    entry = 0;
    for (int number = 1; number <= 4 && entry == 0; number++)
      if (sweep_outputs[sweep_edge(sweep_fall_time, number)][5] !== 1'b1)
        entry = number - 1;
    if (entry == 0) begin
      report_error($sformatf("%s: cache_evict_ready still high for beat 1 at edge 4, core not in reset", label));
      entry = 3;
    end else if (entry < 2) begin
      report_error($sformatf("%s: cache_evict_ready fell for beat 1 at edge %0d, before the synchronizer allows",
                             label, entry + 1));
    end

    // Every ready and valid low from the edge after entry to the end of the
    // first cycle after the release
    first      = sweep_edge(sweep_fall_time, entry + 1);
    rise_first = sweep_edge(sweep_rise_time, 1);
    last       = sweep_edge(sweep_rise_time, 3);
    faults     = 0;
    settled    = first;
    for (index = first; index <= last; index++)
      if (sweep_outputs[index] !== 6'b0) begin
        faults++;
        settled = index + 1;
        report_error($sformatf("%s: %s, core in reset from edge %0d: %s", label, sweep_edge_at(index),
                               entry, core_ports(index)));
      end
    sweep_faults += faults;

    // The lines offered in the first cycle after the reset
    evict_taken = 0;
    fetch_taken = 0;
    for (index = rise_first; index < sweep_edge_time.size(); index++) begin
      if (evict_taken == 0 && sweep_outputs[index][5] === 1'b1 && sweep_partners[index][5])
        evict_taken = index - rise_first + 1;
      if (fetch_taken == 0 && sweep_outputs[index][4] === 1'b1 && sweep_partners[index][4])
        fetch_taken = index - rise_first + 1;
    end
    if (!sweep_partners[last][5] || !sweep_partners[last][4])
      report_error($sformatf("%s: eviction and fetch not offered in the first cycle after the reset", label));
    if (evict_taken == 0 || evict_taken > 8 || fetch_taken == 0 || fetch_taken > 8)
      report_error($sformatf("%s: access offered after the reset not taken by edge 8 (eviction %0d, fetch %0d)",
                             label, evict_taken, fetch_taken));
    if (sweep_outputs[last + 1] !== 6'b0)
      release_note = "2";
    else
      release_note = "2 or 3";

    $display("%s", {$sformatf("%s: pin fell and rose %0d ps after an edge, held %0d edges, with %s in flight; ",
                              label, fall_ps, hold, in_flight),
                    $sformatf("cache_evict_ready fell at edge %0d, so reset began at edge %0d and ended at edge %s; ",
                              entry + 1, entry, release_note),
                    $sformatf("ports checked from edge %0d to rise edge 3 and high at %0d of them, all low from %s; ",
                              entry + 1, faults, sweep_edge_name(settled)),
                    $sformatf("eviction taken at rise edge %0d, fetch at %0d", evict_taken, fetch_taken)});
  endtask

  task automatic core_reset_phases();
    realtime start;
    realtime period;

    set_stalls(15, 6);
    stall_percent[CH_EVICT] = 0;
    stall_percent[CH_FETCH] = 0;
    @(posedge core_clk);
    start = $realtime;
    @(posedge core_clk);
    period = $realtime - start;

    traffic_enable = 1'b1;
    fork
      random_traffic(100000, 27'h098_0000);
    join_none
    sweep_faults = 0;
    for (int phase = 0; phase < RESET_PHASES; phase++)
      core_reset_phase(phase, period);
    traffic_enable = 1'b0;
    $display("core_reset sweep: %0d phases of a %0d ps period, %0d edges with a port high while the core was in reset",
             RESET_PHASES, longint'(period * 1000.0), sweep_faults);
  endtask

  // ==========================================================================
  // Run: ring_reset
  // ==========================================================================

  task automatic run_ring_reset();
    bit [31:0] word0;
    bit [31:0] word1;
    bit        answered;
    int        evictions_before;

    watchdog_edges = 16000;
    set_stalls(10, 6);
    latency_shortest = 8;
    latency_longest  = 24;

    traffic_enable = 1'b1;
    fork
      random_traffic(100000, 27'h090_0000);
    join_none

    register_write(REG_WATERMARK, 32'h0000_0A28);
    register_check(REG_WATERMARK, 32'h0000_0A28, 32'h7F7F, "ring_reset WATERMARK before");

    // Reset in the middle of a request frame
    evictions_before = evictions_accepted;
    forked = 0;
    fork
      begin
        ring_access(FRAME_READ, 6'd0, REG_ID, 32'h0, 1'b0, word0, word1, answered);
        forked++;
      end
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        #(RING_PERIOD_NS / 4.0);
        ring_rst_n = 1'b0;
        repeat (5) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        forked++;
      end
    join_none
    wait (forked == 2);
    if (answered)
      report_error($sformatf("ring_reset: an access cut by the ring reset got the response %h %h", word0, word1));
    repeat (RING_RESET_SETTLE) @(posedge ring_clk);
    ring_access(FRAME_READ, 6'd0, REG_WATERMARK, 32'h0, 1'b1, word0, word1, answered);
    if (!answered || word0[31:30] != FRAME_RESPONSE || word0[23:22] != STATUS_DONE || word1[14:0] != 15'h0A28)
      report_error($sformatf("ring_reset: first read after the ring reset answered %0d with %h %h", answered, word0, word1));

    // Reset while the core side holds the request
    forked = 0;
    fork
      begin
        ring_access(FRAME_WRITE, 6'd0, REG_WATERMARK, 32'h0000_1030, 1'b0, word0, word1, answered);
        forked++;
      end
      begin
        repeat (5) @(posedge ring_clk);
        #(RING_PERIOD_NS / 4.0);
        ring_rst_n = 1'b0;
        repeat (5) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        forked++;
      end
    join_none
    wait (forked == 2);
    repeat (RING_RESET_SETTLE) @(posedge ring_clk);
    ring_access(FRAME_READ, 6'd0, REG_WATERMARK, 32'h0, 1'b1, word0, word1, answered);

    // The cut write may or may not have reached the register
    if (!answered || word0[23:22] != STATUS_DONE || (word1[14:0] != 15'h0A28 && word1[14:0] != 15'h1030))
      report_error($sformatf("ring_reset: read after a cut write answered %0d with %h %h", answered, word0, word1));

    ring_reset_phases();
    register_write(REG_WATERMARK, WATERMARK_RESET);
    if (evictions_accepted == evictions_before)
      report_error("ring_reset: core traffic stopped during the ring resets");

    traffic_enable = 1'b0;
    finish_run("ring_reset");
  endtask

  // ==========================================================================
  // Ring reset phases
  // ==========================================================================

  // ring_out_valid is the node's only output, so the bench cannot see when
  // its synchronizer asserted. A flop in simulation takes a level that
  // changed before its edge, so a change clear of an edge asserts the reset
  // at edge 2 and the node runs again from edge 3 of the release. A change
  // on an edge may take one edge more at either end.
  task automatic sample_ring_port(int edges);
    repeat (edges) begin
      @(posedge ring_clk);
      sweep_edge_time.push_back($realtime);
      sweep_ring_valid.push_back(ring_out_valid);
      sweep_ring_data.push_back(ring_out_data);
    end
  endtask

  task automatic ring_reset_phase(int phase, bit [31:0] watermark, output int core_evictions);
    realtime   offset;
    realtime   start;
    realtime   fall_target;
    realtime   rise_target;
    bit [31:0] response0;
    bit [31:0] response1;
    bit [31:0] held_data;
    bit        held_valid;
    string     label;
    string     at_fall;
    int        lead;
    int        hold;
    int        entry;
    int        request_edge;
    int        first;
    int        last;
    int        index;
    int        rise_first;
    int        words;
    int        answer_edge;
    int        previous;
    int        faults;
    int        evictions_start;
    longint    fall_ps;
    longint    rise_ps;

    label        = $sformatf("ring_reset phase %0d", phase);
    offset       = real'(longint'(RING_PERIOD_NS * 1000.0) * phase / RESET_PHASES) / 1000.0;
    lead         = 3 + phase % 6;
    hold         = 4 + phase % 4;
    entry        = (offset > 0.0) ? 2 : 3;
    request_edge = (offset > 0.0) ? 3 : 4;

    // A read of ID, frames to pass on until the last edge of the reset, then
    // a read of WATERMARK sampled at request_edge of the release
    ring.script_valid.delete();
    ring.script_data.delete();
    script_word(1'b1, {FRAME_READ, 6'd0, 2'b00, 14'b0, REG_ID});
    script_word(1'b1, 32'h0);
    for (int word = 2; word <= lead + hold + (offset > 0.0 ? 1 : 0); word++)
      script_word(1'b1, (word % 2 == 0) ? {FRAME_READ, 6'd1, 2'b00, 14'b0, 8'h5A} : {16'hF0F0, 8'(phase), 8'(word)});
    while (ring.script_valid.size() < lead + hold + 2)
      script_word(1'b0, 32'h0);
    script_word(1'b1, {FRAME_READ, 6'd0, 2'b00, 14'b0, REG_WATERMARK});
    script_word(1'b1, 32'h0);
    script_word(1'b0, 32'h0);

    start = ring.script_start_time;
    ring.script_pending = 1'b1;
    wait (ring.script_start_time != start);
    start = ring.script_start_time;

    sweep_edge_time.delete();
    sweep_ring_valid.delete();
    sweep_ring_data.delete();
    sweep_forked = 0;
    fork
      begin
        watch_reset_pin(1'b1);
        sweep_forked++;
      end
      begin
        sample_ring_port(lead + hold + 40);
        sweep_forked++;
      end
    join_none

    // Pin fall lead edges after the script's first word plus the phase
    fall_target = start + lead * RING_PERIOD_NS + offset;
    rise_target = fall_target + hold * RING_PERIOD_NS;
    // The master drops its word as its own reset falls. The word goes back
    // half an input delay later, so that frames still arrive while the node
    // enters reset, as they would from a node upstream.
    #(fall_target - INPUT_DELAY_NS - $realtime);
    held_valid      = ring.ring_in_valid;
    held_data       = ring.ring_in_data;
    ring_rst_n      = 1'b0;
    evictions_start = evictions_accepted;
    #(INPUT_DELAY_NS / 2.0);
    ring.ring_in_valid = held_valid;
    ring.ring_in_data  = held_data;
    #(rise_target - INPUT_DELAY_NS - $realtime);
    ring_rst_n      = 1'b1;
    core_evictions  = evictions_accepted - evictions_start;
    wait (sweep_forked == 2);
    wait (!ring.script_pending);

    fall_ps = sweep_offset_ps(sweep_fall_time);
    rise_ps = sweep_offset_ps(sweep_rise_time);
    if (fall_ps != longint'(offset * 1000.0) || rise_ps != fall_ps)
      report_error($sformatf("%s: pin fell %0d ps and rose %0d ps after an edge, planned %0d ps",
                             label, fall_ps, rise_ps, longint'(offset * 1000.0)));

    at_fall = "";
    for (int number = 1; number <= 4; number++)
      at_fall = {at_fall, $sformatf(" %b", sweep_ring_valid[sweep_edge(sweep_fall_time, number)])};

    // Low from the edge after entry to the end of the first cycle after
    first      = sweep_edge(sweep_fall_time, entry + 1);
    rise_first = sweep_edge(sweep_rise_time, 1);
    last       = sweep_edge(sweep_rise_time, request_edge);
    faults     = 0;
    for (index = first; index <= last; index++)
      if (sweep_ring_valid[index] !== 1'b0) begin
        faults++;
        report_error($sformatf("%s: %s, node in reset from edge %0d: ring_out_valid %b data %h", label,
                               sweep_edge_at(index), entry, sweep_ring_valid[index], sweep_ring_data[index]));
      end
    sweep_faults += faults;

    // Nothing but the answer to the read sent after the release
    words       = 0;
    answer_edge = 0;
    previous    = 0;
    response0   = '0;
    response1   = '0;
    for (index = last + 1; index < sweep_edge_time.size(); index++)
      if (sweep_ring_valid[index] !== 1'b0) begin
        if (words == 0) begin
          response0   = sweep_ring_data[index];
          answer_edge = index - rise_first + 1;
        end else if (words == 1 && index == previous + 1) begin
          response1 = sweep_ring_data[index];
        end
        previous = index;
        words++;
      end
    if (words != 2 || response0 != {FRAME_RESPONSE, 6'd0, STATUS_DONE, 14'b0, REG_WATERMARK} ||
        response1[14:0] != watermark[14:0])
      report_error($sformatf("%s: %0d words after the release, expected the answer %h %h to the read sent then, got %h %h",
                             label, words, {FRAME_RESPONSE, 6'd0, STATUS_DONE, 14'b0, REG_WATERMARK}, watermark,
                             response0, response1));

    $display("%s", {$sformatf("%s: pin fell and rose %0d ps after an edge, held %0d edges, %0d edges after a read of ID was sent, ",
                              label, fall_ps, hold, lead),
                    $sformatf("with frames passing; ring_out_valid%s at fall edges 1 to 4, checked from edge %0d to rise edge %0d, ",
                              at_fall, entry + 1, request_edge),
                    $sformatf("high at %0d of them; read of WATERMARK taken at rise edge %0d, answered from edge %0d with %h; ",
                              faults, request_edge, answer_edge, response1),
                    $sformatf("core took %0d evictions during the reset", core_evictions)});

    ring.frame_word0.delete();
    ring.frame_word1.delete();
    ring.access_in_progress = 1'b0;
  endtask

  task automatic ring_reset_phases();
    bit [31:0] watermark;
    int        evictions;
    int        total;

    watermark = 32'h0000_0A28;
    register_write(REG_WATERMARK, watermark);
    sweep_faults = 0;
    total        = 0;
    for (int phase = 0; phase < RESET_PHASES; phase++) begin
      ring_reset_phase(phase, watermark, evictions);
      total += evictions;
      repeat (4) @(posedge ring_clk);
    end
    if (total == 0)
      report_error("ring_reset: core traffic stopped during the ring resets of the sweep");
    register_check(REG_WATERMARK, watermark, 32'h7F7F, "ring_reset WATERMARK after the sweep");
    $display("ring_reset sweep: %0d phases of a 10 ns period, %0d edges with ring_out_valid high while the node was in reset, %0d evictions taken meanwhile",
             RESET_PHASES, sweep_faults, total);
  endtask

  // ==========================================================================
  // Run: returns
  // ==========================================================================

  task automatic return_fault(int fault, bit [26:0] addr, bit [31:0] error_bit, string label);
    fault_queue.push_back(fault);
    fetch_line(addr);
    wait_quiet(label);
    register_check(REG_ERRORS, error_bit, 32'h3F, label);
    register_write(REG_ERRORS, error_bit);
    for (int line = 0; line < 3; line++)
      fetch_line(27'(27'h0A0_0000 + line * 8));
    wait_quiet({label, " good traffic"});
  endtask

  task automatic run_returns();
    bit [26:0]    small_line;
    bit [26:0]    medium_line;
    bit [26:0]    raw_line;
    return_item_t item;

    watchdog_edges = 16000;
    set_stalls(0, 0);
    latency_shortest = 6;
    latency_longest  = 12;

    small_line  = 27'h0A0_0000;
    medium_line = 27'h0A0_0008;
    raw_line    = 27'h0A0_0010;
    evict_line(small_line, line_codec::random_line(LINE_SMALL));
    evict_line(medium_line, line_codec::random_line(LINE_MEDIUM));
    evict_line(raw_line, line_codec::random_line(LINE_RAW));
    wait_quiet("returns setup");
    flush_store("returns setup");
    if (memory_format[small_line] != 2'd1 || memory_format[medium_line] != 2'd2 || memory_format[raw_line] != 2'd0)
      report_error("returns: the three lines were not written as formats 1, 2 and 0");

    return_fault(FAULT_FORMAT, medium_line, ERROR_RETURN_FORMAT, "returns format 3");
    return_fault(FAULT_SHORT, medium_line, ERROR_RETURN_FRAMING, "returns short format 2");
    return_fault(FAULT_SHORT, raw_line, ERROR_RETURN_FRAMING, "returns short raw");
    return_fault(FAULT_LONG, small_line, ERROR_RETURN_FRAMING, "returns long format 1");
    return_fault(FAULT_LONG, medium_line, ERROR_RETURN_FRAMING, "returns long format 2");
    return_fault(FAULT_TAG, small_line, ERROR_RETURN_TAG, "returns tag 3 format 1");
    return_fault(FAULT_TAG, medium_line, ERROR_RETURN_TAG, "returns tag 3 format 2");
    return_fault(FAULT_ID, raw_line, ERROR_RETURN_ID, "returns wrong id");
    if (faults_applied != 8)
      report_error($sformatf("returns: %0d of 8 faults reached a return", faults_applied));

    // A return with no read outstanding is dropped
    item.id         = 6'd17;
    item.format     = 2'd0;
    item.beats      = 2;
    item.data       = {512'b0, line_codec::random_line(LINE_RAW)};
    item.ready_edge = edge_count + 2;
    return_queue.push_back(item);
    wait_quiet("returns unexpected");
    register_check(REG_ERRORS, ERROR_RETURN_UNEXPECTED, 32'h3F, "returns unexpected");
    register_write(REG_ERRORS, ERROR_RETURN_UNEXPECTED);

    // An eviction whose last flags disagree with its beats
    evict_line(27'h0A0_0018, line_codec::random_line(LINE_MEDIUM), 0, 1'b1);
    wait_quiet("returns evict framing");
    wait_edges(12);
    fetch_line(27'h0A0_0018);
    wait_quiet("returns evict framing fetch");
    register_check(REG_ERRORS, ERROR_EVICT_FRAMING, 32'h3F, "returns evict framing");
    register_write(REG_ERRORS, ERROR_EVICT_FRAMING);

    set_stalls(10, 6);
    traffic_enable = 1'b1;
    random_traffic(200, 27'h0A8_0000);
    traffic_enable = 1'b0;

    finish_run("returns");
  endtask

  // ==========================================================================
  // Run: ring
  // ==========================================================================

  // A request for the lane that reaches it while it is still busy with the
  // one before is dropped without a response (Meknes-LCE interface, section
  // 6). The second request follows the first by 0 to 3 idle cycles, all
  // before the first response leaves, and must neither answer nor act.
  task automatic ring_busy_case();
    bit [31:0] first_word0;
    bit [31:0] first_word1;
    bit [31:0] second_word0;
    bit [31:0] second_word1;
    bit [31:0] answer;
    int        response_cycle;
    int        last_second_cycle;
    int        cases;
    int        set_up;
    int        errors_before;

    errors_before     = error_count;
    cases             = 0;
    set_up            = 0;
    last_second_cycle = 0;
    for (int write = 0; write < 2; write++)
      for (int gap = 0; gap < 4; gap++) begin
        first_word0  = write ? {FRAME_WRITE, 6'd0, 2'b00, 14'b0, REG_WATERMARK} : {FRAME_READ, 6'd0, 2'b00, 14'b0, REG_ID};
        first_word1  = write ? 32'(32'h0000_0A28 + (gap << 8)) : 32'h0;
        second_word0 = write ? {FRAME_READ, 6'd0, 2'b00, 14'b0, REG_STATUS} : {FRAME_WRITE, 6'd0, 2'b00, 14'b0, REG_IDLE_TIMEOUT};
        second_word1 = write ? 32'h0 : 32'(32'h0000_3300 + gap);
        answer       = write ? first_word1 : ID_VALUE;

        @(posedge ring_clk);
        ring.log_data.delete();
        ring.log_cycle.delete();
        ring.log_time.delete();
        ring.log_enable = 1'b1;
        script_word(1'b1, first_word0);
        script_word(1'b1, first_word1);
        repeat (gap)
          script_word(1'b0, 32'h0);
        script_word(1'b1, second_word0);
        script_word(1'b1, second_word1);
        ring.script_pending = 1'b1;
        wait (!ring.script_pending);
        repeat (60) @(posedge ring_clk);
        ring.log_enable = 1'b0;
        ring.access_in_progress = 1'b0;
        ring.frame_word0.delete();
        ring.frame_word1.delete();

        // Word k of the script is on ring_in in cycle k, and a logged word
        // was on ring_out in the cycle before its edge.
        cases++;
        response_cycle = ring.log_data.size() > 0 ?
                         int'((ring.log_time[0] - ring.script_start_time) / RING_PERIOD_NS + 0.5) - 1 : 1000;
        if (3 + gap < response_cycle) begin
          set_up++;
          last_second_cycle = 3 + gap;
        end else begin
          report_error($sformatf("ring busy: second request in cycle %0d, not before the first response in cycle %0d",
                                 3 + gap, response_cycle));
        end
        if (ring.log_data.size() != 2 || ring.log_data[0] != {FRAME_RESPONSE, 6'd0, STATUS_DONE, 14'b0, first_word0[7:0]} ||
            ring.log_data[1] != answer)
          report_error($sformatf("ring busy: %0d words came back for a %s and a second request %0d idle cycles behind it, expected the first response only (%h %h)",
                                 ring.log_data.size(), write ? "write" : "read", gap,
                                 ring.log_data.size() > 0 ? ring.log_data[0] : 32'h0,
                                 ring.log_data.size() > 1 ? ring.log_data[1] : 32'h0));
        if (write)
          register_check(REG_WATERMARK, first_word1, 32'h7F7F, "ring busy WATERMARK");
        else
          register_check(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET, 32'hFFFF, "ring busy IDLE_TIMEOUT after a dropped write");
      end
    register_write(REG_WATERMARK, WATERMARK_RESET);
    $display("ring busy: %0d of %0d set up, second request ending in ring cycle 3 to %0d, before the first response: dropped, %s",
             set_up, cases, last_second_cycle, case_result(errors_before));
  endtask

  task automatic run_ring();
    bit [31:0] word0;
    bit [31:0] word1;
    bit [31:0] value;
    bit        answered;
    int        drained_before;
    int        outcome;
    int        last_outcome;
    bit        held_seen;
    int        waited;
    longint    flush_write_edge;

    watchdog_edges = 30000;
    set_stalls(0, 0);

    // Reset values
    register_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ring ID");
    register_check(REG_CONTROL, CONTROL_RESET, 32'h3, "ring CONTROL");
    register_check(REG_WATERMARK, WATERMARK_RESET, 32'h7F7F, "ring WATERMARK");
    register_check(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET, 32'hFFFF, "ring IDLE_TIMEOUT");
    register_check(REG_STATUS, 32'h1, 32'h3_7F01, "ring STATUS");
    check_counters("ring reset values");

    // Read and write back
    register_write(REG_WATERMARK, 32'h0000_0C3A);
    register_check(REG_WATERMARK, 32'h0000_0C3A, 32'h7F7F, "ring WATERMARK written");
    register_write(REG_IDLE_TIMEOUT, 32'h0000_A5C3);
    register_check(REG_IDLE_TIMEOUT, 32'h0000_A5C3, 32'hFFFF, "ring IDLE_TIMEOUT written");

    // Writes to read-only registers change nothing
    register_write(REG_ID, 32'h1234_5678);
    register_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ring ID after a write");
    register_write(REG_EVICTIONS, 32'h0000_0055);
    register_check(REG_EVICTIONS, 32'h0, 32'hFFFF_FFFF, "ring EVICTIONS after a write");

    // Idle timeout drains the store
    register_write(REG_WATERMARK, WATERMARK_RESET);
    register_write(REG_IDLE_TIMEOUT, 32'd64);
    for (int line = 0; line < 3; line++)
      evict_line(27'(27'h0B0_0000 + line * 64), line_codec::random_line(LINE_MEDIUM));
    wait_quiet("ring timeout");
    wait_edges(120);
    if (lines_drained != 3)
      report_error($sformatf("ring: %0d of 3 lines drained 120 cycles after the idle timeout of 64", lines_drained));
    register_check(REG_STATUS, 32'h1, 32'h3_7F01, "ring STATUS after timeout");

    // No timeout drain while disabled, then a flush seen in progress
    register_write(REG_CONTROL, 32'h0);
    drained_before = lines_drained;
    for (int line = 0; line < 3; line++)
      evict_line(27'(27'h0B1_0000 + line * 64), line_codec::random_line(LINE_RAW));
    wait_quiet("ring timeout disabled");
    wait_edges(200);
    if (lines_drained != drained_before)
      report_error("ring: lines drained with the idle timeout disabled");
    register_check(REG_STATUS, 32'h0000_0300, 32'h3_7F01, "ring STATUS three slots");
    write_hold = 1'b1;
    register_write(REG_CONTROL, 32'h1);
    register_check(REG_CONTROL, 32'h1, 32'h3, "ring CONTROL flush in progress");
    register_check(REG_STATUS, 32'h2_0000, 32'h2_0001, "ring STATUS drain_all");
    write_hold = 1'b0;
    wait_edges(40);
    register_check(REG_CONTROL, 32'h0, 32'h3, "ring CONTROL flush done");
    register_check(REG_STATUS, 32'h1, 32'h3_7F01, "ring STATUS flushed");

    // High watermark sets drain_urgent, the low watermark ends it
    register_write(REG_CONTROL, CONTROL_RESET);
    register_write(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);
    register_write(REG_WATERMARK, 32'h0000_0204);
    write_hold = 1'b1;
    for (int line = 0; line < 4; line++)
      evict_line(27'(27'h0B2_0000 + line * 64), line_codec::random_line(LINE_SMALL));
    wait_quiet("ring watermark");
    register_check(REG_STATUS, 32'h1_0400, 32'h1_7F01, "ring STATUS drain_urgent");
    write_hold = 1'b0;
    wait_edges(40);
    // The drain reads the next slot's line while the last one is on
    // mc_write, so it may end one slot under the low watermark.
    register_read(REG_STATUS, value);
    if (value[16] || value[0] || value[14:8] > 7'd2 || value[14:8] < 7'd1)
      report_error($sformatf("ring: STATUS %h after the drain from the high watermark of 4 to the low of 2", value));
    register_write(REG_WATERMARK, WATERMARK_RESET);

    // Sticky errors clear only where a one is written
    evict_line(27'h0B3_0000, line_codec::random_line(LINE_SMALL), 0, 1'b1);
    wait_quiet("ring evict framing");
    register_check(REG_ERRORS, ERROR_EVICT_FRAMING, 32'h3F, "ring ERRORS set");
    register_write(REG_ERRORS, 32'h1F);
    register_check(REG_ERRORS, ERROR_EVICT_FRAMING, 32'h3F, "ring ERRORS other bits written");
    register_write(REG_ERRORS, ERROR_EVICT_FRAMING);
    register_check(REG_ERRORS, 32'h0, 32'h3F, "ring ERRORS cleared");

    // Counters
    for (int line = 0; line < 4; line++) begin
      fetch_line(27'(27'h0B2_0000 + line * 64));
      fetch_line(27'(27'h0B4_0000 + line * 64));
    end
    wait_quiet("ring counters");
    check_counters("ring counters");

    // Unmapped indices
    register_access(1'b0, 8'd11, 32'h0, STATUS_UNMAPPED, value);
    if (value != 0)
      report_error($sformatf("ring: unmapped index 11 reads %h", value));
    register_access(1'b0, 8'hFF, 32'h0, STATUS_UNMAPPED, value);
    if (value != 0)
      report_error($sformatf("ring: unmapped index 255 reads %h", value));
    register_access(1'b1, 8'd12, 32'h1234_5678, STATUS_UNMAPPED, value);

    // Forwarding
    ring_access(FRAME_READ, 6'd3, REG_ID, 32'hCAFE_0001, 1'b0, word0, word1, answered);
    if (!answered || word0 != {FRAME_READ, 6'd2, 2'b00, 14'b0, REG_ID} || word1 != 32'hCAFE_0001)
      report_error($sformatf("ring: read with hops 3 forwarded as %0d %h %h", answered, word0, word1));
    ring_access(FRAME_WRITE, 6'd1, REG_IDLE_TIMEOUT, 32'h0000_0077, 1'b0, word0, word1, answered);
    if (!answered || word0 != {FRAME_WRITE, 6'd0, 2'b00, 14'b0, REG_IDLE_TIMEOUT} || word1 != 32'h0000_0077)
      report_error($sformatf("ring: write with hops 1 forwarded as %0d %h %h", answered, word0, word1));
    register_check(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET, 32'hFFFF, "ring IDLE_TIMEOUT after a forwarded write");
    ring_access(FRAME_RESPONSE, 6'd0, REG_STATUS, 32'h0BAD_F00D, 1'b0, word0, word1, answered);
    if (!answered || word0 != {FRAME_RESPONSE, 6'd0, 2'b00, 14'b0, REG_STATUS} || word1 != 32'h0BAD_F00D)
      report_error($sformatf("ring: response frame forwarded as %0d %h %h", answered, word0, word1));

    // A second request while the lane is busy
    ring_busy_case();

    // A line with beat 1 held has its slot and is in the eviction input
    wait_edges(1);
    core_reset(6);
    evict_line(27'h0B5_0000, line_codec::random_line(LINE_MEDIUM), 0, 1'b0, 600);
    while (!evict_second_beat)
      @(posedge core_clk);
    register_check(REG_STATUS, 32'h0000_0100, 32'h3_7F01, "ring STATUS with beat 1 held");
    if (!evict_second_beat)
      report_error("ring: beat 1 taken before the STATUS read with beat 1 held ended");
    wait_quiet("ring beat 1 held");

    // A flush whose last slot is freed around the next line's beat 0, with
    // beat 1 held back. The line is drained by the flush (outcome 0), or
    // arrives as no slot is in use, when drain_all ends but the line keeps
    // the flush in progress (1), or finds the store already empty (2).
    // Later beats 0 move through these outcomes in order, and some beat 0
    // meets the cycle in which no slot is in use and gives outcome 1.
    last_outcome = 0;
    held_seen    = 1'b0;
    for (int delay = 0; delay < 24 && last_outcome < 2; delay++) begin
      wait_edges(1);
      core_reset(6);
      evict_line(27'(27'h0B6_0000 + delay * 8), line_codec::random_line(LINE_SMALL));
      wait_quiet("ring flush race line");
      wait_edges(12);
      write_hold = 1'b1;
      register_write(REG_CONTROL, 32'h3);
      waited = 0;
      while (mc_write_valid !== 1'b1 && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      if (mc_write_valid !== 1'b1)
        report_error("ring: flush race line never offered on mc_write");
      write_hold = 1'b0;
      evict_line(27'(27'h0B7_0000 + delay * 8), line_codec::random_line(LINE_SMALL), delay, 1'b0, 40);
      while (lines_drained == 0)
        @(posedge core_clk);
      flush_write_edge = write_last_edge;
      wait_quiet("ring flush race");
      wait_edges(60);
      register_read(REG_CONTROL, value);
      outcome = (lines_drained == 2) ? 0 : value[0] ? 1 : 2;
      $display("ring: beat 0 %0d edges after the last write of the flush, outcome %0d",
               evict_beat0_edge - flush_write_edge, outcome);
      if (outcome < last_outcome)
        report_error($sformatf("ring: beat 0 %0d edges after the last write of a flush gives outcome %0d after outcome %0d",
                               evict_beat0_edge - flush_write_edge, outcome, last_outcome));
      if (outcome == 1)
        held_seen = 1'b1;
      last_outcome = outcome;
    end
    if (!held_seen)
      report_error("ring: no beat 0 kept a flush in progress after its last slot was freed");

    finish_run("ring");
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic run_backpressure();
    bit [26:0] addr;
    int        started_before;
    int        refused;

    watchdog_edges = 30000;
    set_stalls(0, 0);

    // A hit that waits for a fill credit holds its row against writes, so a
    // new eviction of its line stops the write buffer at its head. Beat 0
    // then needs one of the WB_DEPTH credits, and no more lines are taken
    // until the writes go on.
    addr = 27'h0C8_0002;
    evict_line(addr, line_codec::random_line(LINE_MEDIUM));
    wait_quiet("backpressure held row line");
    wait_edges(12);
    fill_hold = 1'b1;
    for (int fetch = 0; fetch <= FILL_DEPTH; fetch++)
      fetch_line(addr);
    while (fetch_queue.size() > 0 || cache_fetch_valid)
      @(posedge core_clk);
    wait_edges(20);
    started_before = evictions_started;
    evict_line(addr, line_codec::random_line(LINE_RAW));
    for (int line = 0; line < WB_DEPTH + 3; line++)
      evict_line(27'(27'h0C9_0000 + line * 8 + line % 8), line_codec::random_line(random_source::below(3)));
    refused = 0;
    repeat (300) begin
      @(posedge core_clk);
      if (cache_evict_valid && cache_evict_ready === 1'b0)
        refused++;
    end
    if (evictions_started - started_before > WB_DEPTH)
      report_error($sformatf("backpressure: %0d lines taken while the write buffer's head was held, %0d credits",
                             evictions_started - started_before, WB_DEPTH));
    if (refused == 0)
      report_error("backpressure: cache_evict_ready never low while the write buffer's head was held");
    $display("backpressure: %0d lines taken while the write buffer's head was held", evictions_started - started_before);
    fill_hold = 1'b0;
    wait_quiet("backpressure held row release");
    fetch_line(addr);
    for (int line = 0; line < WB_DEPTH + 3; line++)
      fetch_line(27'(27'h0C9_0000 + line * 8 + line % 8));
    wait_quiet("backpressure held row fetch");

    set_stalls(8, 40);
    latency_shortest = 4;
    latency_longest  = 60;
    traffic_enable   = 1'b1;
    random_traffic(500, 27'h0C0_0000);
    traffic_enable   = 1'b0;
    set_stalls(0, 0);
    finish_run("backpressure");
  endtask

  // ==========================================================================
  // Run: same_line
  // ==========================================================================

  // Beat 0 edges of the two newest evictions of a line, from entry first on
  function automatic void two_evictions_of(bit [26:0] addr, int first, output longint older, output longint newer);
    older = -1;
    newer = -1;
    for (int entry = first; entry < evict_start_edges.size(); entry++)
      if (evict_start_addrs[entry] == addr) begin
        older = newer;
        newer = evict_start_edges[entry];
      end
  endfunction

  // Edge of the newest accepted fetch of a line
  function automatic longint fetch_edge_of(bit [26:0] addr, longint since);
    longint found;
    found = -1;
    for (int id = 0; id < FETCH_IDS; id++)
      if (fetch_addr[id] == addr && fetch_edge[id] >= since && fetch_edge[id] > found)
        found = fetch_edge[id];
    return found;
  endfunction

  // A line with the same pair as addr in region, the nth such line
  function automatic bit [26:0] line_on_pair(bit [26:0] addr, bit [26:0] region_base, int nth);
    int seen;
    seen = 0;
    for (int line = 0; line < 8; line++)
      if (^(region_base + 27'(line)) == ^addr) begin
        if (seen == nth)
          return region_base + 27'(line);
        seen++;
      end
    return region_base;
  endfunction

  // The two evictions must be beat for beat back to back, with the fetch
  // accepted offset edges after the first beat 0.
  task automatic same_line_timing(bit [26:0] addr, int first, longint since, string label, output int offset);
    longint older;
    longint newer;
    longint fetched;
    two_evictions_of(addr, first, older, newer);
    fetched = fetch_edge_of(addr, since);
    offset  = -100;
    if (older < 0 || newer - older != 2)
      report_error($sformatf("%s: evictions of line %h not back to back (beat 0 at edges %0d and %0d)",
                             label, addr, older, newer));
    else if (fetched < 0)
      report_error($sformatf("%s: no fetch of line %h accepted", label, addr));
    else
      offset = int'(fetched - older);
  endtask

  task automatic run_same_line();
    bit [26:0]  addr;
    bit [26:0]  region_base;
    bit [26:0]  trigger;
    bit [26:0]  hits [$];
    bit [26:0]  writers [$];
    bit         seen [int];
    longint     since;
    longint     older;
    longint     newer;
    longint     written_at;
    longint     trigger_edge;
    longint     delay_edges;
    bit [31:0]  status;
    int         first;
    int         offset;
    int         delay;
    int         flush_lead;
    int         missing;
    string      label;

    watchdog_edges = 150000;
    set_stalls(0, 0);
    latency_shortest = 8;
    latency_longest  = 16;

    // Plain, with the line in memory and then with an older copy buffered
    for (int buffered = 0; buffered < 2; buffered++) begin
      seen.delete();
      for (int fetch_at = 2; fetch_at <= 14; fetch_at++) begin
        addr = 27'(27'h0D0_0000 + (buffered * 16 + fetch_at) * 8 + (fetch_at & 7));
        if (buffered) begin
          evict_line(addr, line_codec::random_line(LINE_MEDIUM));
          wait_quiet("same_line old copy");
          wait_edges(12);
        end
        wait_quiet("same_line before");
        first = evict_start_edges.size();
        since = edge_count;
        evict_line(addr, line_codec::random_line(fetch_at % 2 ? LINE_RAW : LINE_SMALL), 4);
        evict_line(addr, line_codec::random_line(fetch_at % 2 ? LINE_SMALL : LINE_RAW), 4);
        fetch_line(addr, 4 + fetch_at);
        wait_quiet("same_line fetch");
        same_line_timing(addr, first, since, "same_line", offset);
        seen[offset] = 1'b1;
      end
      for (int fetch_at = 2; fetch_at <= 14; fetch_at++)
        if (!seen.exists(fetch_at))
          report_error($sformatf("same_line: no fetch taken %0d edges after the first beat 0 (%s)",
                                 fetch_at, buffered ? "older copy buffered" : "line in memory"));
    end
    flush_store("same_line plain");
    check_memory("same_line plain");

    // Drain set off by the watermark (high 3, low 1) when the third region
    // opens. The region of the line is the oldest, so the drain takes its
    // slot, before, during or after the two writes.
    for (int trigger_at = -2; trigger_at <= 12; trigger_at += 2) begin
      wait_edges(1);
      core_reset(6);
      register_write(REG_WATERMARK, 32'h0000_0103);
      region_base = 27'(27'h0D4_0000 + (trigger_at + 2) * 64);
      addr        = region_base + 27'd5;
      trigger     = region_base + 27'd32;
      evict_line(region_base + 27'd4, line_codec::random_line(LINE_MEDIUM));
      evict_line(region_base + 27'd16, line_codec::random_line(LINE_MEDIUM));
      wait_quiet("same_line watermark setup");
      wait_edges(12);
      if (lines_drained != 0)
        report_error("same_line: lines drained before the watermark was reached");
      first = evict_start_edges.size();
      since = edge_count;
      if (trigger_at < 0)
        evict_line(trigger, line_codec::random_line(LINE_SMALL), 4);
      evict_line(addr, line_codec::random_line(LINE_RAW), 4);
      evict_line(addr, line_codec::random_line(LINE_MEDIUM), 4);
      if (trigger_at >= 0)
        evict_line(trigger, line_codec::random_line(LINE_SMALL), 8 + trigger_at);
      fetch_line(addr, 8 + (trigger_at + 2) % 11);
      wait_quiet("same_line watermark");
      for (int waited = 0; waited < 300 && evictions_at_first_write < 0; waited++)
        @(posedge core_clk);
      two_evictions_of(trigger, first, delay_edges, trigger_edge);
      two_evictions_of(addr, first, older, newer);
      written_at = write_beat_edges.size() > 0 ? write_beat_edges[0] : older;
      $display("same_line: watermark line at edge %0d and first mc_write beat at edge %0d from the line's first beat 0",
               trigger_edge - older, written_at - older);
      if (newer - older != 2)
        report_error($sformatf("same_line watermark %0d: evictions of line %h not back to back", trigger_at, addr));
      if (evictions_at_first_write < 0) begin
        register_read(REG_STATUS, status);
        report_error($sformatf("same_line: watermark line %0d edges after the first beat 0 of line %h set off no drain (STATUS %h)",
                               trigger_edge - older, addr, status));
      end
      wait_edges(30);
      fetch_line(addr);
      wait_quiet("same_line watermark fetch");
      if (writes_of_line.exists(addr))
        $display("same_line: watermark line %0d, line written %0d times before the flush", trigger_edge - older, writes_of_line[addr]);
      flush_store("same_line watermark");
      check_memory("same_line watermark");
      fetch_line(addr);
      wait_quiet("same_line watermark memory fetch");
    end

    // Drain set off by a flush. The flush reaches the drain a fixed number
    // of edges after the ring write starts, found once with one line.
    wait_edges(1);
    core_reset(6);
    evict_line(27'h0D8_0004, line_codec::random_line(LINE_MEDIUM));
    wait_quiet("same_line flush calibration");
    wait_edges(12);
    since = edge_count;
    register_write(REG_CONTROL, 32'h3);
    wait_quiet("same_line flush calibration drain");
    if (write_beat_edges.size() == 0) begin
      report_error("same_line: the flush drained nothing");
      flush_lead = 60;
    end else begin
      flush_lead = int'(write_beat_edges[0] - since);
    end
    $display("same_line: first mc_write beat %0d edges after the flush write starts", flush_lead);

    for (int lead = -16; lead <= 4; lead++) begin
      wait_edges(1);
      core_reset(6);
      region_base = 27'(27'h0D8_0000 + (lead + 16) * 64);
      addr        = region_base + 27'd3;
      evict_line(region_base + 27'd2, line_codec::random_line(LINE_MEDIUM));
      wait_quiet("same_line flush setup");
      wait_edges(12);
      first = evict_start_edges.size();
      since = edge_count;
      delay = flush_lead + lead > 0 ? flush_lead + lead : 0;
      evict_line(addr, line_codec::random_line(LINE_SMALL), delay);
      evict_line(addr, line_codec::random_line(LINE_RAW), delay);
      fetch_line(addr, delay + 2 + (lead + 16) % 13);
      register_write(REG_CONTROL, 32'h3);
      wait_quiet("same_line flush");
      two_evictions_of(addr, first, older, newer);
      if (newer - older != 2)
        report_error($sformatf("same_line flush %0d: evictions of line %h not back to back", lead, addr));
      $display("same_line: flush, first beat 0 of the line %0d edges from the first mc_write beat",
               write_beat_edges.size() > 0 ? older - write_beat_edges[0] : 0);
      flush_store("same_line flush");
      check_memory("same_line flush");
      fetch_line(addr);
      wait_quiet("same_line flush memory fetch");
    end

    // Bank contention: fetch hits of lines on the line's pair before and
    // after its fetch, and evictions of other lines on that pair behind it
    seen.delete();
    for (int fetch_at = 2; fetch_at <= 14; fetch_at++) begin
      wait_edges(1);
      core_reset(6);
      region_base = 27'(27'h0DC_0000 + fetch_at * 512);
      addr        = region_base + 27'(fetch_at % 8);
      hits.delete();
      writers.delete();
      for (int region = 1; region <= 3; region++)
        for (int nth = 0; nth < 4; nth++) begin
          hits.push_back(line_on_pair(addr, region_base + 27'(region * 8), nth));
          writers.push_back(line_on_pair(addr, region_base + 27'((region + 3) * 8), nth));
        end
      for (int line = 0; line < hits.size(); line++)
        evict_line(hits[line], line_codec::random_line(random_source::below(3)));
      wait_quiet("same_line contention setup");
      wait_edges(12);

      first = evict_start_edges.size();
      since = edge_count;
      evict_line(writers[0], line_codec::random_line(LINE_RAW), 4);
      evict_line(writers[1], line_codec::random_line(LINE_RAW), 4);
      evict_line(addr, line_codec::random_line(LINE_MEDIUM), 4);
      evict_line(addr, line_codec::random_line(LINE_RAW), 4);
      for (int line = 2; line < writers.size(); line++)
        evict_line(writers[line], line_codec::random_line(random_source::below(3)), 4);
      for (int at = fetch_at - 2 * ((fetch_at + 4) / 2); at < fetch_at; at += 2)
        fetch_line(hits[(at + 4) / 2 % hits.size()], 8 + at);
      fetch_line(addr, 8 + fetch_at);
      for (int line = 0; line < 6; line++)
        fetch_line(hits[(line * 5) % hits.size()], 8 + fetch_at);
      wait_quiet("same_line contention");
      same_line_timing(addr, first, since, "same_line contention", offset);
      seen[offset] = 1'b1;
      flush_store("same_line contention");
      check_memory("same_line contention");
    end
    label   = "";
    missing = 0;
    if (seen.first(offset))
      do
        label = {label, $sformatf(" %0d", offset)};
      while (seen.next(offset));
    for (int fetch_at = 2; fetch_at <= 14; fetch_at++)
      if (!seen.exists(fetch_at))
        missing++;
    $display("same_line: contention, fetches taken at offsets%s, %0d of offsets 2 to 14 not reached", label, missing);

    finish_run("same_line");
  endtask

  // ==========================================================================
  // Run: slot_reuse
  // ==========================================================================

  // STATUS polls. At most one slot opens and one is freed in a cycle, and
  // a slot opens only with a beat 0, two cycles apart at least. The urgent
  // bit therefore stays high for at least high - low cycles and low for
  // twice that between crossings, and snapshots fewer than high - low
  // cycles apart see every crossing.
  localparam real POLL_CORE_PERIOD_NS = 16.0;

  bit     status_polling = 1'b0;
  int     urgent_rises;
  int     most_slots;
  int     status_reads;
  longint widest_poll;
  bit     first_urgent;

  task automatic poll_status(int high, int low);
    bit [31:0] value;
    bit [6:0]  slots;
    bit        urgent;
    bit        urgent_before;
    longint    started;
    longint    started_before;

    urgent_before  = 1'b0;
    started_before = -1;
    while (status_polling) begin
      started = edge_count;
      register_read(REG_STATUS, value);
      slots  = value[14:8];
      urgent = value[16];

      // The snapshot lies between the start and the end of its read
      if (started_before >= 0 && edge_count - started_before > widest_poll)
        widest_poll = edge_count - started_before;
      if (status_reads == 0)
        first_urgent = urgent;
      started_before = started;
      status_reads++;

      if ((int'(slots) > high && !urgent) || (int'(slots) < low && urgent))
        report_error($sformatf("slot_reuse: STATUS %h, %0d slots in use with drain_urgent %0d against watermarks %0d and %0d",
                               value, slots, urgent, high, low));
      if (urgent && !urgent_before)
        urgent_rises++;
      urgent_before = urgent;
      if (int'(slots) > most_slots)
        most_slots = int'(slots);
    end
  endtask

  task automatic run_slot_reuse();
    bit [26:0] base;
    int        regions;
    int        waited;
    int        high;
    int        low;
    real       period_before;

    regions = 160;
    void'($value$plusargs("regions=%d", regions));
    watchdog_edges   = 40 * regions + 60000;
    set_stalls(0, 0);
    latency_shortest = 8;
    latency_longest  = 24;
    refusal_watch    = 1'b1;
    urgent_rises     = 0;
    most_slots       = 0;
    status_reads     = 0;
    widest_poll      = 0;
    high             = int'(WATERMARK_RESET[6:0]);
    low              = int'(WATERMARK_RESET[14:8]);

    // Every line of a region twice, so that its first slot ends with no
    // valid line, beside random traffic and STATUS polls. A STATUS read
    // takes about 12 ring cycles, so the core runs slower here to bring
    // the polls within the spacing that catches every crossing.
    period_before  = core_period_ns;
    core_period_ns = POLL_CORE_PERIOD_NS;
    wait_edges(2);
    status_polling = 1'b1;
    traffic_enable = 1'b1;
    forked         = 0;
    fork
      begin
        poll_status(high, low);
        forked++;
      end
      begin
        random_traffic(regions * 4, 27'h0E8_0000);
        forked++;
      end
      begin
        for (int region = 0; region < regions; region++) begin
          base = 27'(27'h0E0_0000 + region * 8);
          for (int pass = 0; pass < 2; pass++)
            for (int line = 0; line < 8; line++) begin
              while (evict_queue.size() >= 4)
                @(posedge core_clk);
              evict_line(base + 27'(line), line_codec::random_line(random_source::below(3)));
            end
        end
        forked++;
      end
    join_none
    wait (forked == 2);
    traffic_enable = 1'b0;

    // No slot opens once the lane is quiet, so no crossing is left unseen
    wait_quiet("slot_reuse regions");
    status_polling = 1'b0;
    wait (forked == 3);
    core_period_ns = period_before;
    wait_edges(2);

    $display("slot_reuse: %0d regions written twice, high watermark reached %0d times, at most %0d slots in use",
             regions, urgent_rises, most_slots);
    $display("slot_reuse: %0d STATUS reads at most %0d core cycles apart at a %0.1f ns core period, every crossing seen below %0d",
             status_reads, widest_poll, POLL_CORE_PERIOD_NS, high - low);
    if (widest_poll >= high - low || first_urgent)
      report_error($sformatf("slot_reuse: STATUS snapshots up to %0d cycles apart, or urgent at the first, so crossings of the watermark can be missed",
                             widest_poll));
    if (urgent_rises < 3)
      report_error($sformatf("slot_reuse: the high watermark was reached %0d times, at least 3 planned", urgent_rises));

    // Every line of a drained region written again while mc_write is held,
    // then fetched
    for (int round = 0; round < 6; round++) begin
      base = 27'(27'h0EC_0000 + round * 256);

      // A flush still running from the round before would drain this
      // round's lines before the held flush starts.
      flush_store("slot_reuse round");
      for (int line = 0; line < 64; line++)
        evict_line(base + 27'(line), line_codec::random_line(random_source::below(3)));
      wait_quiet("slot_reuse held setup");
      wait_edges(12);
      write_hold = 1'b1;
      register_write(REG_CONTROL, 32'h3);
      waited = 0;
      while (mc_write_valid !== 1'b1 && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (mc_write_valid !== 1'b1)
        report_error("slot_reuse: the flush offered nothing on mc_write");
      wait_edges(round * 7);
      for (int line = 0; line < 64; line++) begin
        evict_line(base + 27'((line * 5 + round) % 64), line_codec::random_line(random_source::below(3)));
        if (line % 4 == round % 4)
          fetch_line(base + 27'(line));
      end
      wait_edges(150 + 60 * round);
      if (round >= 3) begin
        stall_percent[CH_WRITE] = 40;
        stall_longest[CH_WRITE] = 20;
      end
      write_hold = 1'b0;
      wait_quiet("slot_reuse held");
      set_stalls(0, 0);
      for (int line = 0; line < 64; line++)
        fetch_line(base + 27'(line));
      wait_quiet("slot_reuse held fetch");
    end
    $display("slot_reuse: longest refusal of an offered line %0d edges", longest_refusal);

    refusal_watch = 1'b0;
    finish_run("slot_reuse");
  endtask

  // ==========================================================================
  // Run: drain_rate
  // ==========================================================================

  // Raw lines of consecutive addresses, every line once. Every line must be
  // written exactly once, in exactly two beats.
  task automatic raw_stream(bit [26:0] base, int lines, string label);
    forked = 0;
    fork
      begin
        for (int line = 0; line < lines; line++) begin
          while (evict_queue.size() >= 4)
            @(posedge core_clk);
          evict_line(base + 27'(line), line_codec::random_line(LINE_RAW));
        end
        forked++;
      end
    join_none
    wait (forked == 1);
    wait_quiet(label);
  endtask

  task automatic check_written_once(bit [26:0] base, int lines, int beats_before, string label);
    int missing;
    int repeated;
    missing  = 0;
    repeated = 0;
    for (int line = 0; line < lines; line++)
      if (!writes_of_line.exists(base + 27'(line)))
        missing++;
      else if (writes_of_line[base + 27'(line)] != 1)
        repeated++;
    if (missing != 0 || repeated != 0)
      report_error($sformatf("%s: %0d of %0d lines never written and %0d written more than once",
                             label, missing, lines, repeated));
    if (write_beat_edges.size() - beats_before != 2 * lines)
      report_error($sformatf("%s: %0d mc_write beats for %0d raw lines",
                             label, write_beat_edges.size() - beats_before, lines));
    $display("%s: %0d raw lines, %0d mc_write beats, %0d lines never written, %0d written more than once",
             label, lines, write_beat_edges.size() - beats_before, missing, repeated);
  endtask

  task automatic run_drain_rate();
    int     lines;
    int     window;
    int     beats_before;
    int     busy;
    longint from_edge;
    longint to_edge;
    real    evict_cycles;

    lines = 2400;
    void'($value$plusargs("lines=%d", lines));
    watchdog_edges = 10 * lines + 20000;
    set_stalls(0, 0);
    refusal_watch = 1'b1;

    // mc_write always ready
    evict_line_edges.delete();
    recording = 1'b1;
    raw_stream(27'h100_0000, lines, "drain_rate ready");
    recording = 1'b0;
    window = lines / 4;
    if (evict_line_edges.size() != lines) begin
      report_error($sformatf("drain_rate: %0d of %0d evictions recorded", evict_line_edges.size(), lines));
    end else begin
      from_edge    = evict_line_edges[window];
      to_edge      = evict_line_edges[lines - 1];
      evict_cycles = real'(to_edge - from_edge) / real'(lines - 1 - window);
      busy = 0;
      foreach (write_beat_edges[beat])
        if (write_beat_edges[beat] > from_edge && write_beat_edges[beat] <= to_edge)
          busy++;
      $display("drain_rate: drain started with %0d lines accepted, window of lines %0d to %0d",
               evictions_at_first_write, window, lines - 1);
      $display("drain_rate: %0.3f eviction cycles per line, mc_write busy in %0.3f of the cycles, longest refusal %0d edges",
               evict_cycles, real'(busy) / real'(to_edge - from_edge), longest_refusal);
      if (evictions_at_first_write < 0 || evictions_at_first_write > window)
        report_error($sformatf("drain_rate: the drain started after %0d lines, not before the window", evictions_at_first_write));
      if (evict_cycles > 2.02)
        report_error($sformatf("drain_rate: %0.3f eviction cycles per line with raw lines, the drain must keep pace at 2",
                               evict_cycles));
    end
    flush_store("drain_rate ready");
    wait_quiet("drain_rate ready flush");
    check_written_once(27'h100_0000, lines, 0, "drain_rate ready");

    // mc_write_ready low in 30% of cycles
    refusal_watch           = 1'b0;
    stall_percent[CH_WRITE] = 30;
    stall_longest[CH_WRITE] = 1;
    beats_before = write_beat_edges.size();
    raw_stream(27'h108_0000, 1500, "drain_rate stalled");
    flush_store("drain_rate stalled");
    wait_quiet("drain_rate stalled flush");
    set_stalls(0, 0);
    check_written_once(27'h108_0000, 1500, beats_before, "drain_rate stalled");

    finish_run("drain_rate");
  endtask

  // ==========================================================================
  // Run: stride
  // ==========================================================================

  localparam int STRIDE_LAG = 12;

  // Offered and refused beats on the cache channels, by edge
  typedef struct {
    longint edge_number;
    bit     evict;
    bit     fetch;
  } refusal_t;

  refusal_t refusals [$];

  always @(posedge core_clk) begin
    refusal_t refusal;
    if (recording && !models_in_reset &&
        ((cache_evict_valid && cache_evict_ready !== 1'b1) || (cache_fetch_valid && cache_fetch_ready !== 1'b1))) begin
      refusal.edge_number = edge_count;
      refusal.evict       = cache_evict_valid && cache_evict_ready !== 1'b1;
      refusal.fetch       = cache_fetch_valid && cache_fetch_ready !== 1'b1;
      refusals.push_back(refusal);
    end
  end

  // Evictions at a stride and fetches of each line lag lines later, both
  // at full rate. The first lag fetches go to lines in memory.
  task automatic stride_stream(bit [26:0] base, int stride, int lines, string label);
    bit [26:0] evicted_addr [$];
    int        window;
    int        reads_before;
    int        started_before;
    int        evict_refused;
    int        fetch_refused;
    int        fetches;
    real       evict_cycles;
    real       fetch_cycles;

    for (int line = 0; line < lines; line++)
      evicted_addr.push_back(base + 27'(line * stride));
    fetches = lines + STRIDE_LAG;
    evict_line_edges.delete();
    fill_line_edges.delete();
    reads_before   = reads_accepted;
    started_before = evictions_started;
    refusals.delete();
    recording      = 1'b1;

    forked = 0;
    fork
      begin
        for (int line = 0; line < lines; line++) begin
          while (evict_queue.size() >= 4)
            @(posedge core_clk);
          evict_line(evicted_addr[line], line_codec::random_line(random_source::below(3)));
        end
        forked++;
      end
      begin
        for (int fetch = 0; fetch < fetches; fetch++) begin
          while (fetch_queue.size() >= 4 || (fetch >= STRIDE_LAG && evictions_started <= fetch - STRIDE_LAG))
            @(posedge core_clk);
          fetch_line(fetch < STRIDE_LAG ? 27'(27'h600_0000 + fetch * 8) : evicted_addr[fetch - STRIDE_LAG]);
        end
        forked++;
      end
    join_none
    wait (forked == 2);
    wait_quiet(label);
    recording = 1'b0;

    window = lines / 4;
    if (evict_line_edges.size() != lines || fill_line_edges.size() != fetches) begin
      report_error($sformatf("%s: %0d evictions and %0d fills recorded, %0d and %0d planned",
                             label, evict_line_edges.size(), fill_line_edges.size(), lines, fetches));
    end else begin
      evict_cycles = real'(evict_line_edges[lines - 1] - evict_line_edges[window]) / real'(lines - 1 - window);
      fetch_cycles = real'(fill_line_edges[fetches - 1] - fill_line_edges[fetches / 4]) / real'(fetches - 1 - fetches / 4);
      evict_refused = 0;
      fetch_refused = 0;
      foreach (refusals[entry])
        if (refusals[entry].edge_number > evict_line_edges[window] && refusals[entry].edge_number <= evict_line_edges[lines - 1]) begin
          evict_refused += refusals[entry].evict;
          fetch_refused += refusals[entry].fetch;
        end
      $display("%s: stride %0d from line %h, %0d lines, drain started after %0d lines, %0d of %0d fetches of evicted lines missed",
               label, stride, base, lines, evictions_at_first_write - started_before,
               reads_accepted - reads_before - STRIDE_LAG, lines);
      $display("%s: stride %0d, %0.3f eviction and %0.3f fetch cycles per line, beat offered and refused in %0d and %0d of %0d cycles",
               label, stride, evict_cycles, fetch_cycles, evict_refused, fetch_refused,
               evict_line_edges[lines - 1] - evict_line_edges[window]);
      if (evictions_at_first_write < 0 || evictions_at_first_write - started_before > window)
        report_error($sformatf("%s: the drain started after %0d lines, not before the window",
                               label, evictions_at_first_write - started_before));
      if (evict_cycles > 2.02 || fetch_cycles > 2.02)
        report_error($sformatf("%s: stride %0d gives %0.3f eviction and %0.3f fetch cycles per line, the lane carries a line every 2 cycles each way",
                               label, stride, evict_cycles, fetch_cycles));
    end
    flush_store(label);
    wait_quiet({label, " flush"});
    evictions_at_first_write = -1;
  endtask

  task automatic run_stride();
    int lines;

    lines = 1200;
    void'($value$plusargs("lines=%d", lines));
    watchdog_edges   = 6 * 6 * lines + 30000;
    set_stalls(0, 0);
    latency_shortest = 16;
    latency_longest  = 16;

    stride_stream(27'h118_0000, 2, lines, "stride 2 control");
    stride_stream(27'h110_0000, 3, lines, "stride 3");
    stride_stream(27'h120_0000, 5, lines, "stride 5");
    stride_stream(27'h130_0000, 6, lines, "stride 6");
    stride_stream(27'h140_0000, 7, lines, "stride 7");
    stride_stream(27'h150_0005, 3, lines, "stride 3 offset");
    stride_stream(27'h160_0000, 8, lines, "stride 8");
    stride_stream(27'h170_0000, 11, lines, "stride 11");

    finish_run("stride");
  endtask

  // ==========================================================================
  // Run: ring_traffic
  // ==========================================================================

  localparam int RING_REQUESTS = 240;
  localparam int PROBE_FRAMES  = 6;

  task automatic script_word(bit valid, bit [31:0] data);
    ring.script_valid.push_back(valid);
    ring.script_data.push_back(data);
  endtask

  // Position of a frame in the ring log as two words in consecutive cycles,
  // from entry from on, or -1
  function automatic int logged_frame(bit [31:0] word0, bit [31:0] word1, int from);
    for (int entry = from; entry + 1 < ring.log_data.size(); entry++)
      if (ring.log_data[entry] == word0 && ring.log_data[entry + 1] == word1 &&
          ring.log_cycle[entry + 1] == ring.log_cycle[entry] + 1)
        return entry;
    return -1;
  endfunction

  task automatic ring_reset_pulse();
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (RING_RESET_SETTLE + 1) @(posedge ring_clk);
  endtask

  task automatic run_ring_traffic();
    bit [31:0] expect0   [$];
    bit [31:0] expect1   [$];
    bit [31:0] mask1     [$];
    bit [31:0] word0;
    bit [31:0] word1;
    bit [31:0] forward0  [PROBE_FRAMES];
    bit [31:0] forward1  [PROBE_FRAMES];
    bit [31:0] response0;
    bit [31:0] response1;
    bit [31:0] watermark;
    bit [31:0] idle_timeout;
    bit [7:0]  index;
    bit [6:0]  high;
    bit [5:0]  hops;
    bit [1:0]  kind;
    int        choice;
    int        position;
    int        found;
    int        forwards_intact;
    int        response_at;
    int        frame_errors_before;
    int        stray_before;
    int        probes;
    int        probes_clean;
    int        responses_intact;
    longint    start_cycle;
    longint    drive_cycle [PROBE_FRAMES];
    int        delay_least;
    int        delay_most;
    int        delay;
    bit        answered;

    watchdog_edges = 120000;
    set_stalls(0, 0);
    latency_shortest = 8;
    latency_longest  = 16;

    // Requests back to back under the one-request rule, reads and writes
    // for the lane and requests for later nodes, beside core traffic
    watermark    = WATERMARK_RESET;
    idle_timeout = IDLE_TIMEOUT_RESET;
    for (int request = 0; request < RING_REQUESTS; request++) begin
      choice = random_source::below(6);
      case (choice)
        0: begin
          high      = 7'(20 + random_source::below(44));
          watermark = {17'b0, 7'(random_source::below(int'(high))), 1'b0, high};
          word0     = {FRAME_WRITE, 6'd0, 2'b00, 14'b0, REG_WATERMARK};
          word1     = watermark;
          expect0.push_back({FRAME_RESPONSE, 6'd0, STATUS_DONE, 14'b0, REG_WATERMARK});
          expect1.push_back(watermark);
          mask1.push_back(32'hFFFF_FFFF);
        end
        1: begin
          idle_timeout = 32'(16'h0100 + random_source::below(16'hF000));
          word0        = {FRAME_WRITE, 6'd0, 2'b00, 14'b0, REG_IDLE_TIMEOUT};
          word1        = idle_timeout;
          expect0.push_back({FRAME_RESPONSE, 6'd0, STATUS_DONE, 14'b0, REG_IDLE_TIMEOUT});
          expect1.push_back(idle_timeout);
          mask1.push_back(32'hFFFF_FFFF);
        end
        2, 3: begin
          index = (choice == 2) ? REG_WATERMARK : (random_source::chance(50) ? REG_IDLE_TIMEOUT : REG_ID);
          word0 = {FRAME_READ, 6'd0, 2'b00, 14'b0, index};
          word1 = random_source::word();
          expect0.push_back({FRAME_RESPONSE, 6'd0, STATUS_DONE, 14'b0, index});
          expect1.push_back(index == REG_WATERMARK ? watermark : index == REG_IDLE_TIMEOUT ? idle_timeout : ID_VALUE);
          mask1.push_back(index == REG_WATERMARK ? 32'h7F7F : index == REG_IDLE_TIMEOUT ? 32'hFFFF : 32'hFFFF_FFFF);
        end
        default: begin
          kind  = random_source::chance(50) ? FRAME_READ : FRAME_WRITE;
          hops  = 6'(1 + random_source::below(62));
          index = 8'(random_source::below(256));
          word0 = {kind, hops, 2'b00, 14'b0, index};
          word1 = random_source::word();
          expect0.push_back({kind, hops - 6'd1, 2'b00, 14'b0, index});
          expect1.push_back(word1);
          mask1.push_back(32'hFFFF_FFFF);
        end
      endcase
      ring.chain_request0.push_back(word0);
      ring.chain_request1.push_back(word1);
    end

    traffic_enable = 1'b1;
    fork
      random_traffic(100000, 27'h160_0000);
    join_none
    ring.chain_response0.delete();
    ring.chain_response1.delete();
    ring.chain_timeouts = 0;
    ring.log_data.delete();
    ring.log_cycle.delete();
    ring.log_time.delete();
    ring.log_enable  = 1'b1;
    start_cycle      = ring.ring_cycle;
    ring.chain_pending = 1'b1;
    wait (!ring.chain_pending);
    repeat (60) @(posedge ring_clk);
    ring.log_enable = 1'b0;
    traffic_enable  = 1'b0;

    if (ring.chain_timeouts != 0 || ring.chain_response0.size() != RING_REQUESTS)
      report_error($sformatf("ring_traffic: %0d of %0d requests answered, %0d timed out",
                             ring.chain_response0.size(), RING_REQUESTS, ring.chain_timeouts));
    for (int request = 0; request < RING_REQUESTS && request < ring.chain_response0.size(); request++)
      if (ring.chain_response0[request] != expect0[request] ||
          (ring.chain_response1[request] & mask1[request]) != (expect1[request] & mask1[request]))
        report_error($sformatf("ring_traffic: request %0d answered %h %h, expected %h %h under mask %h",
                               request, ring.chain_response0[request], ring.chain_response1[request],
                               expect0[request], expect1[request], mask1[request]));
    if (ring.log_data.size() != 2 * RING_REQUESTS)
      report_error($sformatf("ring_traffic: %0d words came back for %0d requests", ring.log_data.size(), RING_REQUESTS));
    $display("ring_traffic: %0d requests back to back, %0d words back, %0.1f ring cycles per request",
             RING_REQUESTS, ring.log_data.size(), real'(ring.ring_cycle - 60 - start_cycle) / real'(RING_REQUESTS));
    register_write(REG_WATERMARK, WATERMARK_RESET);
    register_write(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);
    wait_quiet("ring_traffic core traffic");

    // Probe outside the interface: frames for later nodes and responses of
    // other nodes right behind a request for the lane. Only reported.
    probes           = 0;
    probes_clean     = 0;
    responses_intact = 0;
    for (int write = 0; write < 2; write++)
      for (int first_gap = 0; first_gap < 4; first_gap++)
        for (int gap = 0; gap < 4; gap++) begin
          frame_errors_before = ring.frame_errors;
          stray_before        = ring.stray_frames;
          index = write ? REG_IDLE_TIMEOUT : REG_ID;
          word1 = write ? 32'(16'h2000 + probes) : 32'h0;
          response0 = {FRAME_RESPONSE, 6'd0, STATUS_DONE, 14'b0, index};
          response1 = write ? word1 : ID_VALUE;

          @(posedge ring_clk);
          ring.log_data.delete();
          ring.log_cycle.delete();
          ring.log_time.delete();
          ring.log_enable = 1'b1;
          start_cycle     = ring.ring_cycle;
          script_word(1'b1, {write ? FRAME_WRITE : FRAME_READ, 6'd0, 2'b00, 14'b0, index});
          script_word(1'b1, word1);
          position = 2;
          repeat (first_gap) begin
            script_word(1'b0, 32'h0);
            position++;
          end
          for (int frame = 0; frame < PROBE_FRAMES; frame++) begin
            if (frame % 2 == 0) begin
              word0 = {random_source::chance(50) ? FRAME_READ : FRAME_WRITE, 6'(1 + frame), 2'b00, 14'b0,
                       8'(random_source::below(256))};
              forward0[frame] = {word0[31:30], word0[29:24] - 6'd1, word0[23:0]};
            end else begin
              word0 = {FRAME_RESPONSE, 6'd0, 2'(random_source::below(3)), 14'b0, 8'(random_source::below(256))};
              forward0[frame] = word0;
            end
            forward1[frame] = random_source::word();
            drive_cycle[frame] = position;
            script_word(1'b1, word0);
            script_word(1'b1, forward1[frame]);
            position += 2;
            if (frame < PROBE_FRAMES - 1)
              repeat (gap) begin
                script_word(1'b0, 32'h0);
                position++;
              end
          end
          ring.script_pending = 1'b1;
          wait (!ring.script_pending);
          repeat (60) @(posedge ring_clk);
          ring.log_enable = 1'b0;

          // Forwarded frames in order and whole, and the lane's response
          forwards_intact = 0;
          delay_least     = 1000;
          delay_most      = -1000;
          position        = 0;
          for (int frame = 0; frame < PROBE_FRAMES; frame++) begin
            found = logged_frame(forward0[frame], forward1[frame], position);
            if (found >= 0) begin
              forwards_intact++;
              position = found + 2;
              delay = int'((ring.log_time[found] - ring.script_start_time) / RING_PERIOD_NS + 0.5) - int'(drive_cycle[frame]);
              if (delay < delay_least)
                delay_least = delay;
              if (delay > delay_most)
                delay_most = delay;
            end
          end
          response_at = logged_frame(response0, response1, 0);
          probes++;
          if (response_at >= 0)
            responses_intact++;
          if (forwards_intact == PROBE_FRAMES && response_at >= 0 && ring.log_data.size() == 2 * PROBE_FRAMES + 2)
            probes_clean++;
          $display("ring_traffic probe: %s for the lane, then %0d idle, frames %0d apart: %0d of %0d forwards intact (delay %0d to %0d), response %s, %0d words out of %0d",
                   write ? "write" : "read", first_gap, gap, forwards_intact, PROBE_FRAMES, delay_least, delay_most,
                   response_at >= 0 ? $sformatf("intact %0d cycles after the request", int'((ring.log_time[response_at] - ring.script_start_time) / RING_PERIOD_NS + 0.5)) : "missing or broken",
                   ring.log_data.size(), 2 * PROBE_FRAMES + 2);
          if (ring.log_data.size() != 2 * PROBE_FRAMES + 2 || forwards_intact != PROBE_FRAMES || response_at < 0) begin
            for (int entry = 0; entry < ring.log_data.size(); entry++)
              $display("ring_traffic probe:   cycle %0d word %h",
                       int'((ring.log_time[entry] - ring.script_start_time) / RING_PERIOD_NS + 0.5), ring.log_data[entry]);
          end

          // The probe leaves no mark on the run
          ring.access_in_progress = 1'b0;
          ring.frame_word0.delete();
          ring.frame_word1.delete();
          ring_reset_pulse();
          ring.frame_errors = frame_errors_before;
          ring.stray_frames = stray_before;
        end
    $display("ring_traffic probe: %0d of %0d probes clean, lane response intact in %0d", probes_clean, probes, responses_intact);

    ring_access(FRAME_READ, 6'd0, REG_ID, 32'h0, 1'b0, word0, word1, answered);
    if (!answered || word0 != {FRAME_RESPONSE, 6'd0, STATUS_DONE, 14'b0, REG_ID} || word1 != ID_VALUE)
      report_error($sformatf("ring_traffic: read after the probe and a ring reset answered %0d with %h %h", answered, word0, word1));
    register_write(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);

    finish_run("ring_traffic");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  string test_name   = "workload";
  int    run_selected = 0;

  initial begin
    string runs [12] = '{"workload", "latency", "formats", "ordering", "scatter",
                         "core_reset", "ring_reset", "returns", "ring", "backpressure",
                         "reuse", "rates"};
    int    seed;
    int    run;

    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_source::state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_source::state == 0)
      random_source::state = 64'h1;
    set_stalls(0, 0);
    faults_applied = 0;
    recording      = 1'b0;

    repeat (8) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    while (models_in_reset || !core_rst_n)
      @(posedge core_clk);
    repeat (RING_RESET_SETTLE + 1) @(posedge ring_clk);
    $display("run %s, seed %0d, core period %0.4f ns", test_name, seed, core_period_ns);

    run = 0;
    for (int entry = 0; entry < 12; entry++)
      if (test_name == runs[entry])
        run = entry + 1;
    if (run == 0) begin
      report_error($sformatf("unknown run %s", test_name));
      end_run();
    end
    run_selected = run;
  end

  // Each run is its own process, which keeps every compiled process small
  initial begin wait (run_selected == 1);  run_workload();     end_run(); end
  initial begin wait (run_selected == 2);  run_latency();      end_run(); end
  initial begin wait (run_selected == 3);  run_formats();      end_run(); end
  initial begin wait (run_selected == 4);  run_ordering();     end_run(); end
  initial begin wait (run_selected == 5);  run_scatter();      end_run(); end
  initial begin wait (run_selected == 6);  run_core_reset();   end_run(); end
  initial begin wait (run_selected == 7);  run_ring_reset();   end_run(); end
  initial begin wait (run_selected == 8);  run_returns();      end_run(); end
  initial begin wait (run_selected == 9);  run_ring();         run_ring_traffic(); end_run(); end
  initial begin wait (run_selected == 10); run_backpressure(); end_run(); end
  initial begin wait (run_selected == 11); run_same_line();    run_slot_reuse();   end_run(); end
  initial begin wait (run_selected == 12); run_drain_rate();   run_stride();       end_run(); end

endmodule
