// ============================================================================
// capture_netlist_tb.sv : cycle-based scan load, capture and unload
// ============================================================================

`timescale 1ns/1ps

module capture_netlist_tb #(
  parameter int CHAINS = 80
);

  logic              clk       = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en   = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;
  wire  [8:0]        domain_clock;

  // Generated per netlist: the design with its inputs held, and probes on
  // the five domain gates and the four partition clock pins
  `include "capture_netlist_dut.svh"

  always #0.5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Pulse counters
  // --------------------------------------------------------------------------
  int unsigned pulses [9];

  for (genvar k = 0; k < 9; k++) begin : g_count
    initial pulses[k] = 0;
    always @(posedge domain_clock[k]) pulses[k]++;
  end

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  // Line e of the stimulus is applied at the falling edge before rising edge
  // e. Line e of the trace is written at that falling edge, before the new
  // inputs: the domains that pulsed at rising edge e - 1 and scan_out.
  initial begin
    string             stimulus_path;
    string             trace_path;
    int                stimulus;
    int                trace;
    int                edges;
    bit                enables [$];
    logic [CHAINS-1:0] vectors [$];
    bit                enable;
    logic [CHAINS-1:0] vector;
    int unsigned       last [9];
    logic [8:0]        pulsed;

    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("trace=%s", trace_path)) begin
      $display("CAPTURE BENCH FAIL: +stimulus and +trace are required");
      $finish;
    end
    stimulus = $fopen(stimulus_path, "r");
    trace    = $fopen(trace_path, "w");
    if (stimulus == 0 || trace == 0) begin
      $display("CAPTURE BENCH FAIL: cannot open %s or %s", stimulus_path, trace_path);
      $finish;
    end
    while ($fscanf(stimulus, "%b %h\n", enable, vector) == 2) begin
      enables.push_back(enable);
      vectors.push_back(vector);
    end
    $fclose(stimulus);
    edges = enables.size();

    for (int k = 0; k < 9; k++) last[k] = 0;
    for (int e = 0; e < edges; e++) begin
      for (int k = 0; k < 9; k++) begin
        pulsed[k] = pulses[k] != last[k];
        last[k]   = pulses[k];
      end
      $fdisplay(trace, "%0d %b %h", e, pulsed, scan_out);
      scan_en = enables[e];
      scan_in = vectors[e];
      @(negedge clk);
    end
    $fclose(trace);
    $display("CAPTURE BENCH DONE: %0d edges", edges);
    $finish;
  end

endmodule
