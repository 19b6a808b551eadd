// ============================================================================
// corwen_tb_pkg.sv : shared bench state, port bundles and helpers
// ============================================================================

`timescale 1ns/1ps

package corwen_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import corwen_ref_pkg::*;

  // ==========================================================================
  // Port bundles of the core clock domain
  // ==========================================================================
  typedef struct {
    bit [7:0]   snoop_rsp;
    bit         net_req_valid;
    bit [95:0]  net_req;
    bit         net_din_credit;
    bit         net_dout_valid;
    bit [287:0] net_dout;
    bit         l2_req_ready;
    bit         l2_din_ready;
    bit         l2_dout_valid;
    bit [287:0] l2_dout;
  } core_outputs_t;

  typedef struct {
    bit         snoop_req_valid;
    bit [95:0]  snoop_req;
    bit         net_req_credit;
    bit         net_din_valid;
    bit [287:0] net_din;
    bit         net_dout_credit;
    bit         l2_req_valid;
    bit [95:0]  l2_req;
    bit         l2_din_valid;
    bit [287:0] l2_din;
    bit         l2_dout_ready;
  } core_inputs_t;

  // Bits flipped in data and check, and poison, of the two beats of a line
  typedef struct {
    bit [265:0] flip [2];
    bit         poison [2];
  } line_error_t;

  function automatic line_error_t no_error();
    line_error_t error;
    for (int i = 0; i < 2; i++) begin
      error.flip[i]   = '0;
      error.poison[i] = 1'b0;
    end
    return error;
  endfunction

  typedef struct {
    bit [2:0]  cmd;
    bit [4:0]  hop;
    bit [7:0]  addr;
    bit [31:0] data;
    longint    when;
  } ring_packet_t;

  // ==========================================================================
  // Ring commands and registers
  // ==========================================================================
  localparam bit [2:0] RING_READ        = 3'd1;
  localparam bit [2:0] RING_WRITE       = 3'd2;
  localparam bit [2:0] RING_RSP_OK      = 3'd4;
  localparam bit [2:0] RING_RSP_ERROR   = 3'd5;
  localparam bit [2:0] RING_RSP_BADADDR = 3'd6;

  localparam bit [7:0] REG_ID                = 8'h00;
  localparam bit [7:0] REG_AGENT_ID          = 8'h04;
  localparam bit [7:0] REG_CONTROL           = 8'h08;
  localparam bit [7:0] REG_STATUS            = 8'h0C;
  localparam bit [7:0] REG_MBIST_FAIL0       = 8'h10;
  localparam bit [7:0] REG_MBIST_FAIL1       = 8'h14;
  localparam bit [7:0] REG_ECC_CORRECTED     = 8'h18;
  localparam bit [7:0] REG_ECC_UNCORRECTABLE = 8'h1C;
  localparam bit [7:0] REG_FILL_COUNT        = 8'h20;
  localparam bit [7:0] REG_PROTOCOL_STATUS   = 8'h24;

  localparam int BANK_STATUS            = 0;
  localparam int BANK_TAG_PARITY_ERRORS = 1;
  localparam int BANK_SNOOP_COUNT       = 2;
  localparam int BANK_PROBE_COUNT       = 3;
  localparam int BANK_FORWARD_COUNT     = 4;
  localparam int BANK_ERR_INJECT        = 5;
  localparam int BANK_PROTOCOL_ERRORS   = 6;
  localparam int BANK_RESERVED          = 7;

  localparam bit [31:0] DESIGN_ID = 32'h4341_0100;
  localparam bit [6:0]  OWN_AGENT = 7'd42;

  function automatic bit [7:0] bank_register(int bank, int index);
    return 8'h80 + 8'(32 * bank) + 8'(4 * index);
  endfunction

  // ==========================================================================
  // Run state
  // ==========================================================================
  longint cycle          = 0;
  longint ring_cycle     = 0;
  int     failures       = 0;
  real    period_ns      = 1.0;
  real    ring_period_ns = 10.0;
  event   core_tick;
  event   ring_tick;

  // Levels that the top module drives onto the ports
  bit        rst_n_level      = 1'b0;
  bit        ring_rst_n_level = 1'b0;
  bit        test_mode_level  = 1'b0;
  bit        scan_en_level    = 1'b0;
  bit [79:0] scan_in_level    = '0;
  bit        clk_stopped      = 1'b0;

  // The top module copies the levels to the ports when this event fires,
  // because a port driven straight from a package variable does not wake
  // the logic behind it in Verilator.
  event levels_changed;

  function automatic void set_rst_n(bit level);
    rst_n_level = level;
    -> levels_changed;
  endfunction

  function automatic void set_ring_rst_n(bit level);
    ring_rst_n_level = level;
    -> levels_changed;
  endfunction

  function automatic void set_test_mode(bit level);
    test_mode_level = level;
    -> levels_changed;
  endfunction

  function automatic void set_scan_en(bit level);
    scan_en_level = level;
    -> levels_changed;
  endfunction

  function automatic void set_scan_in(bit [79:0] level);
    scan_in_level = level;
    -> levels_changed;
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= 25) $display("BENCH FAIL: cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Events of one line are printed when +trace_line=HEX names it
  bit        tracing    = 1'b0;
  bit [39:0] trace_line = '0;

  function automatic void trace(bit [39:0] line, string text);
    if (tracing && line == trace_line) $display("[%0d] line %h: %s", cycle, line, text);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // The bench draws from its own generator so that a run repeats from its
  // seed whatever the simulator does to $urandom.
  class corwen_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0) state = 64'd1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] wide();
      bit [255:0] value;
      for (int i = 0; i < 4; i++) value[i*64 +: 64] = next();
      return value;
    endfunction
  endclass

  // Line contents that depend only on the address and a version
  function automatic bit [511:0] line_pattern(bit [39:0] line, int version);
    bit [63:0]  mix;
    bit [511:0] value;
    mix = {24'h5A_C3E1, line} ^ (64'(version) << 44) ^ 64'hD6E8_FEB8_6659_FD93;
    for (int i = 0; i < 8; i++) begin
      mix = mix ^ (mix << 13);
      mix = mix ^ (mix >> 7);
      mix = mix ^ (mix << 17);
      value[i*64 +: 64] = mix;
    end
    return value;
  endfunction

  // Check code that a beat must carry for its poison bit
  function automatic bit code_consistent(bit [287:0] beat);
    bit [9:0] expected;
    expected = secded_check(beat[255:0]);
    if (beat[287]) expected = expected ^ 10'b00_0000_0011;
    return beat[265:256] == expected;
  endfunction

endpackage
