// ============================================================================
// scan_flush_tb.sv : shift a sequence through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb #(
  parameter int CHAINS = 16
);

  logic              clk       = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en   = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  // Generated per netlist: the design under test with every other input low
  `include "scan_flush_dut.svh"

  always #0.5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  // A shift takes cycles_per_shift clock cycles. The top's domains pulse one
  // after the other, once in every five cycles, so the inputs change and the
  // outputs are sampled only at a falling edge between two shift windows.
  // test_mode is 1 from the first clock. scan_en stays low for setup_cycles
  // first, because the top's clock generator has no reset and only a capture
  // brings its shift ring to a known phase.
  int cycles_per_shift;
  int max_length;
  int setup_cycles;
  int settle;
  int shifts;

  initial begin
    if (!$value$plusargs("cycles_per_shift=%d", cycles_per_shift)) cycles_per_shift = 1;
    if (!$value$plusargs("max_length=%d", max_length)) max_length = 1024;
    if (!$value$plusargs("setup_cycles=%d", setup_cycles)) setup_cycles = 20;
    settle = 20 * cycles_per_shift;
    shifts = 2 * max_length + 64;
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Every chain gets its own 31-bit maximal-length sequence, so a chain that
  // shows another chain's bits, or its own at the wrong depth, never matches.
  // The records are flat: Verilator 5.046 reads back zeros from an array of
  // more than 64 dynamic arrays written in a timed loop.
  bit sent [];
  bit seen [];

  function automatic bit [30:0] lfsr_step(bit [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  initial begin
    bit [30:0] state [CHAINS];
    bit        failed;
    int        shortest;
    int        longest;

    #0;
    sent = new[CHAINS * shifts];
    seen = new[CHAINS * shifts];
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 31'h1234_567 ^ (31'(c + 1) * 31'h0009_E377);
    end

    repeat (setup_cycles) @(negedge clk);
    scan_en = 1'b1;
    repeat (settle) @(negedge clk);
    for (int s = 0; s < shifts; s++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c]             = lfsr_step(state[c]);
        sent[c * shifts + s] = state[c][0];
        scan_in[c]           = state[c][0];
      end
      repeat (cycles_per_shift) @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c * shifts + s] = scan_out[c];
      end
    end

    // ------------------------------------------------------------------------
    // Analysis
    // ------------------------------------------------------------------------
    // After the shift in window s the last flop of a chain of length L shows
    // the bit sent in window s - L + 1, inverted once for every QN on the way
    // and every inverter. The inversion is compared with the database.
    failed   = 1'b0;
    shortest = 0;
    longest  = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int found;
      int best_depth;
      int best_errors;
      bit inversion;
      found       = -1;
      best_depth  = 0;
      best_errors = shifts;
      for (int depth = 0; depth < max_length && found < 0; depth++) begin
        int errors;
        errors    = 0;
        inversion = seen[c * shifts + depth] ^ sent[c * shifts];
        for (int s = depth; s < shifts && errors <= best_errors; s++) begin
          if (seen[c * shifts + s] != (sent[c * shifts + s - depth] ^ inversion)) errors++;
        end
        if (errors == 0) begin
          found = depth;
        end else if (errors < best_errors) begin
          best_errors = errors;
          best_depth  = depth;
        end
      end
      if (found < 0) begin
        int ones;
        ones = 0;
        for (int s = max_length; s < shifts; s++) ones += int'(seen[c * shifts + s]);
        if (ones == 0 || ones == shifts - max_length) begin
          $display("SCAN FLUSH FAIL chain %0d: scan_out[%0d] stuck at %0d, no copy of scan_in[%0d] within %0d flops",
                   c, c, ones != 0, c, max_length);
        end else begin
          $display("SCAN FLUSH FAIL chain %0d: no copy of scan_in[%0d] within %0d flops (closest: length %0d, %0d of %0d bits wrong)",
                   c, c, max_length, best_depth + 1, best_errors, shifts - best_depth);
        end
        failed = 1'b1;
      end else begin
        inversion = seen[c * shifts + found] ^ sent[c * shifts];
        $display("chain %0d length %0d inversion %0d compared %0d bits", c, found + 1, inversion, shifts - found);
        if (shortest == 0 || found + 1 < shortest) shortest = found + 1;
        if (found + 1 > longest) longest = found + 1;
      end
    end

    $display("chains %0d, lengths %0d to %0d, %0d clock cycles a shift, %0d shifts", CHAINS, shortest, longest, cycles_per_shift, shifts);
    if (failed) $display("SCAN FLUSH FAIL");
    else        $display("SCAN FLUSH PASS");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  initial begin
    #10ms;
    $display("SCAN FLUSH FAIL: watchdog");
    $finish;
  end

endmodule
