// ============================================================================
// corwen_tb.sv : self-checking top-level testbench of corwen_ca
// ============================================================================

`timescale 1ns/1ps

module corwen_tb;

  import corwen_ref_pkg::*;
  import corwen_tb_pkg::*;
  import corwen_tb_env_pkg::*;
  import corwen_tb_traffic_pkg::*;
  import corwen_tb_control_pkg::*;
  import corwen_tb_regmap_pkg::*;

  // ==========================================================================
  // Ports of the agent
  // ==========================================================================
  logic         clk        = 1'b0;
  logic         ring_clk   = 1'b0;
  logic         rst_n      = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic         snoop_req_valid = 1'b0;
  logic [95:0]  snoop_req       = '0;
  logic [7:0]   snoop_rsp;
  logic         net_req_valid;
  logic [95:0]  net_req;
  logic         net_req_credit  = 1'b0;
  logic         net_din_valid   = 1'b0;
  logic [287:0] net_din         = '0;
  logic         net_din_credit;
  logic         net_dout_valid;
  logic [287:0] net_dout;
  logic         net_dout_credit = 1'b0;
  logic         l2_req_valid    = 1'b0;
  logic [95:0]  l2_req          = '0;
  logic         l2_req_ready;
  logic         l2_din_valid    = 1'b0;
  logic [287:0] l2_din          = '0;
  logic         l2_din_ready;
  logic         l2_dout_valid;
  logic [287:0] l2_dout;
  logic         l2_dout_ready   = 1'b1;
  logic         ring_in_valid   = 1'b0;
  logic [15:0]  ring_in         = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [79:0]  scan_in    = '0;
  logic [79:0]  scan_out;

  always @(levels_changed) begin
    rst_n      = rst_n_level;
    ring_rst_n = ring_rst_n_level;
    test_mode  = test_mode_level;
    scan_en    = scan_en_level;
    scan_in    = scan_in_level;
  end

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
  // Clocks
  // ==========================================================================
  // ring_clk starts at an odd offset so that its edges do not line up with
  // those of clk. clk can be held low, to leave a register access without
  // an answer.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      if (clk || !clk_stopped) clk = ~clk;
    end
  end

  initial begin
    #2.37;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Core cycle
  // ==========================================================================
  // Inputs change and outputs are sampled at the falling edge, so the bench
  // never races the agent's rising edge or its gated clocks. Ready outputs
  // are sampled again once the bench's inputs have settled.
  corwen_tb_env  env;
  core_outputs_t outputs;
  core_inputs_t  inputs;

  always @(negedge clk) begin
    if (env != null) begin
      cycle++;
      outputs.snoop_rsp      = snoop_rsp;
      outputs.net_req_valid  = net_req_valid;
      outputs.net_req        = net_req;
      outputs.net_din_credit = net_din_credit;
      outputs.net_dout_valid = net_dout_valid;
      outputs.net_dout       = net_dout;
      outputs.l2_req_ready   = l2_req_ready;
      outputs.l2_din_ready   = l2_din_ready;
      outputs.l2_dout_valid  = l2_dout_valid;
      outputs.l2_dout        = l2_dout;
      inputs = env.core_step(outputs, rst_n);
      snoop_req_valid = inputs.snoop_req_valid;
      snoop_req       = inputs.snoop_req;
      net_req_credit  = inputs.net_req_credit;
      net_din_valid   = inputs.net_din_valid;
      net_din         = inputs.net_din;
      net_dout_credit = inputs.net_dout_credit;
      l2_req_valid    = inputs.l2_req_valid;
      l2_req          = inputs.l2_req;
      l2_din_valid    = inputs.l2_din_valid;
      l2_din          = inputs.l2_din;
      l2_dout_ready   = inputs.l2_dout_ready;
      #(period_ns * 0.1);
      env.core_accept(l2_req_ready, l2_din_ready);
      -> core_tick;
    end
  end

  // ==========================================================================
  // Ready and credit outputs around a core reset
  // ==========================================================================
  // l2_req_ready, l2_din_ready and net_din_credit are 0 from the fall of
  // rst_n until the init sweep after its release can have ended. They are
  // checked at every change, 1 ps after it so that the logic has settled,
  // and not only where the bench samples.
  realtime reset_fall_ns    = 0.0;
  realtime reset_release_ns = -1.0;

  function automatic bit gated_outputs_closed();
    return !rst_n || reset_release_ns < 0.0 || $realtime < reset_release_ns + 512.0 * period_ns;
  endfunction

  task automatic check_gated_outputs(string when);
    #0.001;
    if (gated_outputs_closed() && (l2_req_ready || l2_din_ready || net_din_credit)) begin
      fail($sformatf("%s: l2_req_ready %b, l2_din_ready %b, net_din_credit %b, %0.3f ns after rst_n %s", when, l2_req_ready,
                     l2_din_ready, net_din_credit, rst_n ? $realtime - reset_release_ns : $realtime - reset_fall_ns,
                     rst_n ? "rose" : "fell"));
    end
  endtask

  always @(negedge rst_n) begin
    reset_fall_ns    = $realtime;
    reset_release_ns = -1.0;
    check_gated_outputs("at the fall of rst_n");
  end

  always @(posedge rst_n) reset_release_ns = $realtime;

  always @(l2_req_ready or l2_din_ready or net_din_credit) check_gated_outputs("before the init sweep after a core reset has ended");

  // ==========================================================================
  // Ring cycle
  // ==========================================================================
  always @(negedge ring_clk) begin
    bit [16:0] drive;
    if (env != null) begin
      ring_cycle++;
      drive = env.ring_step(ring_rst_n, ring_out_valid, ring_out);
      ring_in_valid = drive[16];
      ring_in       = drive[15:0];
      -> ring_tick;
    end
  end

  // ==========================================================================
  // Run selection
  // ==========================================================================
  initial begin
    string                 name;
    longint                seed;
    corwen_tb_traffic      traffic;
    corwen_tb_control      control;
    corwen_tb_regmap       regmap;
    if (!$value$plusargs("test=%s", name)) name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    tracing = $value$plusargs("trace_line=%h", trace_line);
    if (corwen_tb_traffic::runs(name)) begin
      traffic = new(name, seed);
      env     = traffic;
    end else if (name == "regmap" || (name.len() > 7 && name.substr(name.len() - 7, name.len() - 1) == ",regmap")) begin
      regmap = new(name, seed);
      env    = regmap;
    end else begin
      control = new(name, seed);
      env     = control;
    end
    $display("run %s seed %0d clock period %0.3f ns", name, seed, period_ns);
    env.run_test();
    env.end_run();
  end

endmodule
