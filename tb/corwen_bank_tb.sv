// ============================================================================
// corwen_bank_tb.sv : responses, registers and BIST at the bank pins
// ============================================================================

`timescale 1ns/1ps

module corwen_bank_tb;

  import corwen_pkg::*;

  // ==========================================================================
  // Ports of the bank
  // ==========================================================================
  logic               clk             = 1'b0;
  logic               rst             = 1'b1;
  logic               snp_valid       = 1'b0;
  logic [1:0]         snp_op          = '0;
  logic               snp_own         = 1'b0;
  logic [AGENT_W-1:0] snp_agent       = '0;
  logic [TXN_W-1:0]   snp_txn         = '0;
  logic [WAY_W-1:0]   snp_way         = '0;
  logic [MATCH_W-1:0] snp_addr        = '0;
  logic               rsp_valid;
  logic [RSP_W-1:0]   rsp_data;
  logic               alloc_ready;
  logic               out_valid;
  logic [1:0]         out_op;
  logic [MATCH_W-1:0] out_addr;
  logic [WAY_W-1:0]   out_way;
  logic [ENTRY_W-1:0] out_entry;
  logic               probe_valid;
  logic [2:0]         probe_kind;
  logic [MATCH_W-1:0] probe_addr;
  logic [WAY_W-1:0]   probe_way;
  logic [AGENT_W-1:0] probe_agent;
  logic [TXN_W-1:0]   probe_txn;
  logic               fwd_valid;
  logic [LINE_W-1:0]  fwd_line;
  logic [ENTRY_W-1:0] fwd_entry;
  logic [TXN_W-1:0]   fwd_l2id;
  logic [1:0]         fwd_state;
  logic               fwd_net;
  logic [AGENT_W-1:0] fwd_agent;
  logic [TXN_W-1:0]   fwd_txn;
  logic               csr_valid       = 1'b0;
  logic               csr_write       = 1'b0;
  logic [2:0]         csr_addr        = '0;
  logic [31:0]        csr_wdata       = '0;
  logic               csr_rvalid;
  logic [31:0]        csr_rdata;
  logic               bist_start      = 1'b0;
  logic               bist_busy;
  logic               bist_done;
  logic [WAYS:0]      bist_fail;
  logic [15:0]        scan_out;

  corwen_bank dut (
    .clk             (clk),
    .rst             (rst),
    .snp_valid       (snp_valid),
    .snp_op          (snp_op),
    .snp_own         (snp_own),
    .snp_agent       (snp_agent),
    .snp_txn         (snp_txn),
    .snp_way         (snp_way),
    .snp_addr        (snp_addr),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .alloc_valid     (1'b0),
    .alloc_op        (2'd0),
    .alloc_addr      ('0),
    .alloc_way       (3'd0),
    .alloc_l2id      (8'd0),
    .alloc_ready     (alloc_ready),
    .out_valid       (out_valid),
    .out_op          (out_op),
    .out_addr        (out_addr),
    .out_way         (out_way),
    .out_entry       (out_entry),
    .out_pop         (1'b0),
    .probe_valid     (probe_valid),
    .probe_kind      (probe_kind),
    .probe_addr      (probe_addr),
    .probe_way       (probe_way),
    .probe_agent     (probe_agent),
    .probe_txn       (probe_txn),
    .probe_pop       (1'b0),
    .fill_valid      (1'b0),
    .fill_entry      ('0),
    .fill_line       ('0),
    .fill_done       (1'b0),
    .fill_done_entry ('0),
    .fwd_cap         (1'b0),
    .fwd_valid       (fwd_valid),
    .fwd_line        (fwd_line),
    .fwd_entry       (fwd_entry),
    .fwd_l2id        (fwd_l2id),
    .fwd_state       (fwd_state),
    .fwd_net         (fwd_net),
    .fwd_agent       (fwd_agent),
    .fwd_txn         (fwd_txn),
    .csr_valid       (csr_valid),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rvalid      (csr_rvalid),
    .csr_rdata       (csr_rdata),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint cycle    = 0;
  int     failures = 0;

  function void fail(string text);
    failures++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, text);
  endfunction

  initial begin
    #(80000.0 * period_ns);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

  // ==========================================================================
  // Slot checks
  // ==========================================================================
  // Inputs change and outputs are sampled at the falling edge, so an input
  // sampled there was at the pins in the cycle before. A request at the
  // pins in cycle t is answered on rsp_valid in t+4, and a register access
  // on csr_rvalid in t+2. Neither pulses in any other cycle.
  bit [4:0] snoop_history     = '0;
  bit [1:0] access_history    = '0;
  bit       write_history [2] = '{default: 1'b0};
  int       responses         = 0;
  int       answers           = 0;

  always @(negedge clk) begin
    cycle++;
    snoop_history    = {snoop_history[3:0], snp_valid};
    access_history   = {access_history[0], csr_valid};
    write_history[1] = write_history[0];
    write_history[0] = csr_write;
    if (!rst) begin
      if (rsp_valid !== snoop_history[3]) begin
        fail($sformatf("rsp_valid is %b, the request history %b puts a response in this cycle: %b", rsp_valid,
                       snoop_history, snoop_history[3]));
      end
      if (rsp_valid && rsp_data !== '0) fail($sformatf("response %02h to a request for an untracked line", rsp_data));
      if (csr_rvalid !== access_history[1]) begin
        fail($sformatf("csr_rvalid is %b, the access history %b puts an answer in this cycle: %b", csr_rvalid,
                       access_history, access_history[1]));
      end
      if (csr_rvalid && write_history[1] && csr_rdata !== 32'd0) fail($sformatf("a write answered data %08h", csr_rdata));
      if (probe_valid || fwd_valid || out_valid) begin
        fail($sformatf("probe_valid %b fwd_valid %b out_valid %b with no own request in the bank", probe_valid,
                       fwd_valid, out_valid));
      end
      responses += int'(rsp_valid);
      answers   += int'(csr_rvalid);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic next_cycle();
    @(negedge clk);
    #(period_ns * 0.1);
  endtask

  task automatic snoop(bit [1:0] op);
    snp_valid = 1'b1;
    snp_op    = op;
    snp_agent = 7'(1 + $urandom_range(0, 100));
    snp_txn   = 8'($urandom);
    snp_way   = 3'($urandom);
    snp_addr  = {6'($urandom), 32'($urandom)};
    next_cycle();
    snp_valid = 1'b0;
    snp_op    = 2'($urandom);
    snp_addr  = {6'($urandom), 32'($urandom)};
  endtask

  task automatic access(bit write, bit [2:0] addr, bit [31:0] data, output bit [31:0] value);
    csr_valid = 1'b1;
    csr_write = write;
    csr_addr  = addr;
    csr_wdata = data;
    next_cycle();
    csr_valid = 1'b0;
    csr_write = 1'b0;
    next_cycle();
    value = csr_rdata;
    next_cycle();
  endtask

  // ==========================================================================
  // BIST started during the init sweep
  // ==========================================================================
  // A bist_start pulse is taken whenever no BIST is in progress, also during
  // the init sweep after rst. bist_busy rises at once and stays high until
  // the March test and the sweep after it have ended, and alloc_ready stays
  // low until then. A second pulse while bist_busy is high is ignored, so it
  // leaves the end where it was.
  localparam int BIST_CYCLES = 10 * 256 + 512;

  task automatic bist_in_sweep(int delay, int second_after, output longint end_cycle);
    longint    release_cycle;
    longint    started;
    int        count;
    bit        allocating;
    bit [31:0] value;
    rst = 1'b1;
    repeat (4) next_cycle();
    rst = 1'b0;
    release_cycle = cycle;
    repeat (delay) next_cycle();
    bist_start = 1'b1;
    next_cycle();
    bist_start = 1'b0;
    started = cycle;

    count = 0;
    while (bist_busy !== 1'b1 && count < 4) begin
      next_cycle();
      count++;
    end
    if (bist_busy !== 1'b1) begin
      fail($sformatf("bist_busy still low %0d cycles after a bist_start pulse %0d cycles after rst fell", count, delay));
      end_cycle = -1;
      return;
    end

    allocating = 1'b0;
    while (bist_busy === 1'b1 && cycle - started < 2 * BIST_CYCLES) begin
      if (alloc_ready !== 1'b0 && !allocating) begin
        fail($sformatf("alloc_ready high %0d cycles after a bist_start pulse %0d cycles after rst fell, while bist_busy is high",
                       cycle - started, delay));
        allocating = 1'b1;
      end
      if (second_after > 0 && cycle - started == second_after) begin
        bist_start = 1'b1;
        next_cycle();
        bist_start = 1'b0;
      end else begin
        next_cycle();
      end
    end
    end_cycle = cycle - release_cycle;
    if (bist_busy !== 1'b0) begin
      fail($sformatf("BIST started %0d cycles after rst fell still busy %0d cycles later", delay, cycle - started));
      return;
    end
    if (cycle - started < BIST_CYCLES) begin
      fail($sformatf("bist_busy fell %0d cycles after a bist_start pulse, sooner than March C- and the init sweep", cycle - started));
    end
    if (bist_done !== 1'b1 || bist_fail !== '0) begin
      fail($sformatf("bist_done %b and bist_fail %b as bist_busy falls", bist_done, bist_fail));
    end

    count = 0;
    while (alloc_ready !== 1'b1 && count < 4) begin
      next_cycle();
      count++;
    end
    if (alloc_ready !== 1'b1) fail("alloc_ready still low 4 cycles after bist_busy fell");
    access(1'b0, BANK_REG_STATUS, 32'd0, value);
    if (value[2:0] != 3'b101) fail($sformatf("BANK_STATUS reads %08h after BIST", value));
  endtask

  initial begin
    bit [31:0] value;
    int        count;
    int        seed;
    int        delays [8] = '{1, 2, 3, 100, 255, 400, 509, 511};
    longint    end_cycles [8];
    longint    repeated;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (8) next_cycle();
    rst = 1'b0;

    // Init sweep
    count = 0;
    while (!alloc_ready && count < 2000) begin
      next_cycle();
      count++;
    end
    if (!alloc_ready) fail("alloc_ready never rose after the reset");
    access(1'b0, BANK_REG_STATUS, 32'd0, value);
    if (value[2:0] != 3'b001) fail($sformatf("BANK_STATUS reads %08h once alloc_ready is high", value));

    // Foreign requests 2, 4 or 6 cycles apart, to lines the bank does not
    // track
    for (int k = 0; k < 300; k++) begin
      snoop(2'($urandom_range(0, 2)));
      repeat (1 + 2 * $urandom_range(0, 2)) next_cycle();
    end

    // Register accesses, alone and meeting requests
    repeat (6) next_cycle();
    access(1'b0, BANK_REG_SNOOPS, 32'd0, value);
    if (value != 32'd300) fail($sformatf("SNOOP_COUNT reads %0d after 300 foreign requests", value));
    access(1'b1, BANK_REG_SNOOPS, 32'hFFFF_FFFF, value);
    access(1'b0, BANK_REG_SNOOPS, 32'd0, value);
    if (value != 32'd0) fail($sformatf("SNOOP_COUNT reads %0d after a write", value));

    // Whether SNOOP_COUNT includes a reserved op is not specified, so
    // reserved ops come only after the count was read.
    for (int k = 0; k < 40; k++) begin
      fork
        snoop(k % 4 == 3 ? OP_RSVD : 2'(k % 3));
        access(k[0], 3'(k), 32'd0, value);
      join
      repeat (1 + 2 * $urandom_range(0, 2)) next_cycle();
    end
    repeat (8) next_cycle();

    // BIST started at points spread over the init sweep, then once more with
    // a second pulse in the middle of the March test
    foreach (delays[i]) bist_in_sweep(delays[i], 0, end_cycles[i]);
    bist_in_sweep(delays[4], 1500, repeated);
    if (repeated != end_cycles[4]) begin
      fail($sformatf("a second bist_start pulse while bist_busy was high moved the end of BIST from cycle %0d to %0d after rst",
                     end_cycles[4], repeated));
    end

    $display("run bank ports: %0d cycles, %0d responses, %0d register answers", cycle, responses, answers);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
