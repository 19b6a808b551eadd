// ============================================================================
// tb_reset_xcheck.sv : unknown control outputs after power-up reset
// ============================================================================

`timescale 1ns/1ps

module tb_reset_xcheck;

  localparam int REQ_W  = 96;
  localparam int BEAT_W = 288;
  localparam int RSP_W  = 8;

  // ==========================================================================
  // Timing of the run
  // ==========================================================================
  // The depth is the edge from which an output must show its reset value.
  // Core: the first edge, which leaves the clock gate latches unknown, two
  // synchronizer flops, the reset distribution flop, the partition's input
  // flop, the output flop and one edge of margin. Ring: two synchronizer
  // flops, the output flop and one edge of margin.
  localparam int CORE_DEPTH_EDGES = 7;
  localparam int RING_DEPTH_EDGES = 4;
  localparam int INIT_SWEEP       = 512;

  int core_reset_edges = 16;
  int ring_reset_edges = 8;
  int run_edges        = 1200;
  int report_limit     = 8;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic                clk;
  logic                rst_n;
  logic                ring_clk;
  logic                ring_rst_n;
  logic                snoop_req_valid;
  logic [REQ_W-1:0]    snoop_req;
  logic [RSP_W-1:0]    snoop_rsp;
  logic                net_req_valid;
  logic [REQ_W-1:0]    net_req;
  logic                net_req_credit;
  logic                net_din_valid;
  logic [BEAT_W-1:0]   net_din;
  logic                net_din_credit;
  logic                net_dout_valid;
  logic [BEAT_W-1:0]   net_dout;
  logic                net_dout_credit;
  logic                l2_req_valid;
  logic [REQ_W-1:0]    l2_req;
  logic                l2_req_ready;
  logic                l2_din_valid;
  logic [BEAT_W-1:0]   l2_din;
  logic                l2_din_ready;
  logic                l2_dout_valid;
  logic [BEAT_W-1:0]   l2_dout;
  logic                l2_dout_ready;
  logic                ring_in_valid;
  logic [15:0]         ring_in;
  logic                ring_out_valid;
  logic [15:0]         ring_out;
  logic                test_mode;
  logic                scan_en;
  logic [79:0]         scan_in;
  logic [79:0]         scan_out;

  corwen_ca dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .snoop_req_valid (snoop_req_valid),
    .snoop_req       (snoop_req),
    .snoop_rsp       (snoop_rsp),
    .net_req_valid   (net_req_valid),
    .net_req         (net_req),
    .net_req_credit  (net_req_credit),
    .net_din_valid   (net_din_valid),
    .net_din         (net_din),
    .net_din_credit  (net_din_credit),
    .net_dout_valid  (net_dout_valid),
    .net_dout        (net_dout),
    .net_dout_credit (net_dout_credit),
    .l2_req_valid    (l2_req_valid),
    .l2_req          (l2_req),
    .l2_req_ready    (l2_req_ready),
    .l2_din_valid    (l2_din_valid),
    .l2_din          (l2_din),
    .l2_din_ready    (l2_din_ready),
    .l2_dout_valid   (l2_dout_valid),
    .l2_dout         (l2_dout),
    .l2_dout_ready   (l2_dout_ready),
    .ring_in_valid   (ring_in_valid),
    .ring_in         (ring_in),
    .ring_out_valid  (ring_out_valid),
    .ring_out        (ring_out),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Clocks and idle inputs
  // ==========================================================================
  // ring_clk starts 3.3 ns late so that its edges never line up with clk.
  // The network and the L2 are fenced, so no credit is granted and nothing
  // is sent. l2_dout_ready is high, as the L2 must be within 8 cycles.
  initial begin
    clk             = 1'b0;
    ring_clk        = 1'b0;
    rst_n           = 1'b0;
    ring_rst_n      = 1'b0;
    snoop_req_valid = 1'b0;
    snoop_req       = '0;
    net_req_credit  = 1'b0;
    net_din_valid   = 1'b0;
    net_din         = '0;
    net_dout_credit = 1'b0;
    l2_req_valid    = 1'b0;
    l2_req          = '0;
    l2_din_valid    = 1'b0;
    l2_din          = '0;
    l2_dout_ready   = 1'b1;
    ring_in_valid   = 1'b0;
    ring_in         = '0;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
  end

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  initial begin
    void'($value$plusargs("core_reset_edges=%d", core_reset_edges));
    void'($value$plusargs("ring_reset_edges=%d", ring_reset_edges));
    void'($value$plusargs("run_edges=%d", run_edges));
    void'($value$plusargs("report_limit=%d", report_limit));
    if (core_reset_edges <= CORE_DEPTH_EDGES || ring_reset_edges <= RING_DEPTH_EDGES) begin
      $display("RESET XCHECK FAIL: reset held for fewer edges than its depth");
      $finish_and_return(2);
    end

    fork
      begin
        repeat (core_reset_edges) @(posedge clk);
        #0.25 rst_n = 1'b1;
      end
      begin
        repeat (ring_reset_edges) @(posedge ring_clk);
        #2.5 ring_rst_n = 1'b1;
      end
    join
  end

  // ==========================================================================
  // Findings
  // ==========================================================================
  typedef enum int {
    SNOOP_RSP,
    NET_REQ_VALID,
    NET_REQ,
    NET_DIN_CREDIT,
    NET_DOUT_VALID,
    NET_DOUT,
    L2_REQ_READY,
    L2_DIN_READY,
    L2_DOUT_VALID,
    L2_DOUT,
    RING_OUT_VALID,
    RING_OUT,
    OUTPUTS
  } output_t;

  string names [OUTPUTS] = '{
    "snoop_rsp", "net_req_valid", "net_req", "net_din_credit", "net_dout_valid", "net_dout",
    "l2_req_ready", "l2_din_ready", "l2_dout_valid", "l2_dout", "ring_out_valid", "ring_out"
  };

  int      unknown_count  [OUTPUTS];
  int      wrong_count    [OUTPUTS];
  realtime first_unknown  [OUTPUTS];
  realtime last_unknown   [OUTPUTS];
  int      high_count     [OUTPUTS];

  // An unknown value: X or Z in any bit
  task automatic unknown(output_t which, string phase, logic [BEAT_W-1:0] value);
    if (unknown_count[which] == 0) first_unknown[which] = $realtime;
    last_unknown[which] = $realtime;
    unknown_count[which]++;
    if (unknown_count[which] <= report_limit) begin
      $display("X %-15s at %0.1f ns (%s), unknown bits %0d", names[which], $realtime, phase,
               $countbits(value, 1'bx, 1'bz));
    end
  endtask

  // A known value that the specification forbids in this phase
  task automatic wrong(output_t which, string phase, logic [BEAT_W-1:0] value);
    wrong_count[which]++;
    if (wrong_count[which] <= report_limit) begin
      $display("VALUE %-11s at %0.1f ns (%s) is %0h", names[which], $realtime, phase, value);
    end
  endtask

  // A control bit: must be known, and 0 where idle is set
  task automatic control(output_t which, string phase, logic value, bit idle);
    if ($isunknown(value)) unknown(which, phase, value);
    else if (idle && value) wrong(which, phase, value);
    else if (value) high_count[which]++;
  endtask

  // A data field: must be known while its valid is 1
  task automatic data(output_t which, string phase, logic valid, logic [BEAT_W-1:0] value);
    if (valid === 1'b1 && $isunknown(value)) unknown(which, phase, value);
  endtask

  // ==========================================================================
  // Core domain checks
  // ==========================================================================
  // Outputs are sampled at the falling edge, half a cycle after the rising
  // edge that set them, so gate-level zero-delay updates have settled.
  int      core_edges        = 0;
  int      release_edge      = -1;
  int      ready_edge        = -1;
  int      din_ready_edge    = -1;
  int      credit_pulses     = 0;
  realtime release_time;

  always @(posedge clk) core_edges++;

  always @(negedge clk) begin
    string phase;
    bit    in_reset;
    bit    settled;

    in_reset = (rst_n === 1'b0);
    settled  = core_edges >= CORE_DEPTH_EDGES;
    phase    = in_reset ? "in reset" : "after reset";

    if (!in_reset && release_edge < 0) begin
      release_edge = core_edges;
      release_time = $realtime;
    end

    // Ready and credit drop with rst_n itself
    if (in_reset || settled) begin
      control(NET_DIN_CREDIT, phase, net_din_credit, in_reset);
      control(L2_REQ_READY,   phase, l2_req_ready,   in_reset);
      control(L2_DIN_READY,   phase, l2_din_ready,   in_reset);
    end

    // Valid outputs idle once the synchronized reset has arrived
    if (settled) begin
      control(NET_REQ_VALID,  phase, net_req_valid,  in_reset);
      control(NET_DOUT_VALID, phase, net_dout_valid, in_reset);
      control(L2_DOUT_VALID,  phase, l2_dout_valid,  in_reset);
      data(NET_REQ,  phase, net_req_valid,  BEAT_W'(net_req));
      data(NET_DOUT, phase, net_dout_valid, net_dout);
      data(L2_DOUT,  phase, l2_dout_valid,  l2_dout);

      // No request is ordered, so every response slot is empty
      if ($isunknown(snoop_rsp)) unknown(SNOOP_RSP, phase, BEAT_W'(snoop_rsp));
      else if (snoop_rsp != '0) wrong(SNOOP_RSP, phase, BEAT_W'(snoop_rsp));
    end

    if (!in_reset && l2_req_ready === 1'b1 && ready_edge < 0) ready_edge = core_edges;
    if (!in_reset && l2_din_ready === 1'b1 && din_ready_edge < 0) din_ready_edge = core_edges;
    if (!in_reset && net_din_credit === 1'b1) credit_pulses++;

    if (release_edge >= 0 && core_edges >= release_edge + run_edges) finish_run();
  end

  // ==========================================================================
  // Ring domain checks
  // ==========================================================================
  int ring_edges = 0;

  always @(posedge ring_clk) ring_edges++;

  always @(negedge ring_clk) begin
    string phase;
    bit    in_reset;

    in_reset = (ring_rst_n === 1'b0);
    phase    = in_reset ? "ring in reset" : "ring after reset";
    if (ring_edges >= RING_DEPTH_EDGES) begin
      control(RING_OUT_VALID, phase, ring_out_valid, in_reset);
      data(RING_OUT, phase, ring_out_valid, BEAT_W'(ring_out));
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================
  task automatic finish_run();
    int failures;
    int sweep_edges;

    failures    = 0;
    sweep_edges = (ready_edge < 0) ? -1 : ready_edge - release_edge;

    $display("");
    $display("Output           X count  first X (ns)  last X (ns)  forbidden  high");
    for (int which = 0; which < OUTPUTS; which++) begin
      if (unknown_count[which] > 0) begin
        $display("%-15s  %7d  %12.1f  %11.1f  %9d  %4d", names[which], unknown_count[which],
                 first_unknown[which], last_unknown[which], wrong_count[which], high_count[which]);
      end else begin
        $display("%-15s  %7d  %12s  %11s  %9d  %4d", names[which], 0, "-", "-",
                 wrong_count[which], high_count[which]);
      end
      failures += unknown_count[which] + wrong_count[which];
    end

    $display("");
    $display("core reset released at %0.1f ns, after %0d clk edges", release_time, release_edge);
    $display("ring reset held for %0d ring_clk edges", ring_reset_edges);
    $display("checked %0d clk edges and %0d ring_clk edges", core_edges, ring_edges);
    $display("l2_req_ready first high %0d clk edges after release", sweep_edges);
    $display("l2_din_ready first high %0d clk edges after release",
             (din_ready_edge < 0) ? -1 : din_ready_edge - release_edge);
    $display("net_din_credit pulses after release: %0d", credit_pulses);

    // The sweep must have ended inside the run, or its end went unchecked
    if (sweep_edges < 0) begin
      $display("l2_req_ready never rose, so the end of the init sweep was not reached");
      failures++;
    end else if (sweep_edges < INIT_SWEEP) begin
      $display("l2_req_ready rose before the %0d-cycle init sweep could end", INIT_SWEEP);
      failures++;
    end

    // No transfer is taken during the init sweep, so l2_din_ready waits too
    if (din_ready_edge >= 0 && (ready_edge < 0 || din_ready_edge < ready_edge)) begin
      $display("l2_din_ready rose during the init sweep, %0d clk edges after release",
               din_ready_edge - release_edge);
      failures++;
    end

    if (failures == 0) begin
      $display("RESET XCHECK PASS");
      $finish_and_return(0);
    end else begin
      $display("RESET XCHECK FAIL: %0d findings", failures);
      $finish_and_return(1);
    end
  endtask

endmodule
