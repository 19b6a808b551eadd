// ============================================================================
// ir_bench.sv : testbench wrapper that dumps the workload window
// ============================================================================

`timescale 1ns/1ps

module ir_bench;

  corwen_tb corwen_tb ();

  // The window's start comes from an earlier run of the same build, so the
  // dump holds only the workload and what follows it.
  real   from_ns;
  string vcd_file;

  initial begin
    if ($value$plusargs("ir_from_ns=%f", from_ns)) begin
      if (!$value$plusargs("ir_vcd=%s", vcd_file)) vcd_file = "activity.vcd";
      #(from_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, corwen_tb.dut);
    end
  end

endmodule
