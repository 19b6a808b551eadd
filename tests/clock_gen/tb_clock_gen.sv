// ============================================================================
// tb_clock_gen.sv : shift stagger and capture pulses of the clock generator
// ============================================================================

`timescale 1ns/1ps

module tb_clock_gen;

  logic       clk       = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
  logic [4:0] enable;
  int         errors    = 0;

  corwen_clock_gen dut (
    .clk           (clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .domain_enable (enable)
  );

  always #0.5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  task automatic fail(input string what);
    $display("CLOCK GEN FAIL at %0t: %s (enable %b)", $time, what, enable);
    errors++;
  endtask

  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  // One capture: gates closed for at least 4 cycles, all five open for
  // exactly 2 cycles, then closed until scan_en returns. The enables are
  // checked from the cycle in which scan_en falls: any gate open before the
  // capture pulses gives its domain a pulse with scan_en low.
  task automatic capture_and_check();
    int closed;
    int open;
    scan_en = 1'b0;
    closed = 0;
    open   = 0;
    #0.01;
    while (enable == 5'b00000 && closed < 20) begin
      closed++;
      tick();
    end
    if (closed < 4) fail($sformatf("gates open after %0d closed cycles", closed));
    while (enable == 5'b11111 && open < 20) begin
      open++;
      tick();
    end
    if (open != 2) fail($sformatf("%0d capture pulses", open));
    repeat (20) begin
      if (enable != 5'b00000) fail("gate open after capture");
      tick();
    end
    scan_en = 1'b1;
  endtask

  // Shift: each domain gets one pulse every 5 cycles, top first
  task automatic shift_and_check(input int cycles);
    logic [4:0] expected;
    repeat (3) tick();
    if (enable != 5'b00001) fail("shift does not start with the top's phase");
    expected = 5'b00001;
    repeat (cycles) begin
      if (enable != expected) fail("shift enables not one-hot in order");
      expected = {expected[3:0], expected[4]};
      tick();
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    repeat (4) tick();
    if (enable != 5'b11111) fail("functional mode gates not all open");
    test_mode = 1'b1;
    scan_en   = 1'b1;
    shift_and_check(23);
    capture_and_check();
    shift_and_check(12);
    capture_and_check();
    test_mode = 1'b0;
    repeat (3) tick();
    if (enable != 5'b11111) fail("functional mode gates not all open after test");
    if (errors == 0) $display("CLOCK GEN PASS");
    $finish;
  end

endmodule
