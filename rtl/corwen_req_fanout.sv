// ============================================================================
// corwen_req_fanout.sv : ordered and L2 requests toward the banks
// ============================================================================

module corwen_req_fanout
  import corwen_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [AGENT_W-1:0]       agent_id,
  input  logic                     mbist_testing,
  output logic                     init_done,

  input  logic                     snoop_req_valid,
  input  logic [REQ_W-1:0]         snoop_req,
  output logic [3:0]               snp_valid,
  output logic [1:0]               snp_op,
  output logic                     snp_own,
  output logic [AGENT_W-1:0]       snp_agent,
  output logic [TXN_W-1:0]         snp_txn,
  output logic [WAY_W-1:0]         snp_way,
  output logic [MATCH_W-1:0]       snp_addr,
  output logic                     slot_valid,
  output logic                     spacing_error,

  input  logic                     l2_req_valid,
  input  logic [REQ_W-1:0]         l2_req,
  output logic                     l2_req_ready,
  output logic [3:0]               alloc_valid,
  output logic [1:0]               alloc_op,
  output logic [MATCH_W-1:0]       alloc_addr,
  output logic [WAY_W-1:0]         alloc_way,
  output logic [TXN_W-1:0]         alloc_l2id,
  input  logic [3:0]               alloc_ready
);

  // Request fields used by the agent, {addr, way, txn, agent, op}
  localparam int FIELDS_W = REQ_ADDR_LO + LINE_ADDR_W;
  // L2 request record {addr, way, l2id, op}
  localparam int L2REQ_W  = LINE_ADDR_W + WAY_W + TXN_W + 2;

  // ==========================================================================
  // Ordered request input register
  // ==========================================================================
  logic                   req_valid_q;
  logic [FIELDS_W-1:0]    req_q;
  logic                   req_clk;

  corwen_clock_gate u_cg_req (
    .clk         (clk),
    .enable      (snoop_req_valid),
    .test_enable (scan_en),
    .gclk        (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_q <= snoop_req[FIELDS_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= snoop_req_valid;
    end
  end

  // ==========================================================================
  // Bank select and own compare
  // ==========================================================================
  logic [1:0] req_bank;

  assign req_bank  = req_q[REQ_ADDR_LO +: 2];
  assign snp_op    = req_q[REQ_OP_LO +: 2];
  assign snp_agent = req_q[REQ_AGENT_LO +: AGENT_W];
  assign snp_txn   = req_q[REQ_TXN_LO +: TXN_W];
  assign snp_way   = req_q[REQ_WAY_LO +: WAY_W];
  assign snp_addr  = req_q[REQ_ADDR_LO + 2 +: MATCH_W];
  assign snp_own   = snp_agent == agent_id;

  for (genvar bank = 0; bank < 4; bank++) begin : g_snp_valid
    assign snp_valid[bank] = req_valid_q && req_bank == 2'(bank);
  end

  assign slot_valid = req_valid_q;

  // ==========================================================================
  // Request spacing
  // ==========================================================================
  // Requests must be an even number of cycles apart. An odd distance is
  // recorded and the request is still sent to its bank.
  logic phase_q;
  logic last_phase_q;
  logic seen_q;
  logic spacing_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q         <= 1'b0;
      last_phase_q    <= 1'b0;
      seen_q          <= 1'b0;
      spacing_error_q <= 1'b0;
    end else begin
      phase_q         <= ~phase_q;
      spacing_error_q <= req_valid_q & seen_q & (phase_q != last_phase_q);
      if (req_valid_q) begin
        last_phase_q <= phase_q;
        seen_q       <= 1'b1;
      end
    end
  end

  assign spacing_error = spacing_error_q;

  // ==========================================================================
  // Init tracking
  // ==========================================================================
  // The banks are initialized once all four take allocations. The flag drops
  // for memory BIST, after which every bank sweeps its tags again.
  logic init_done_q;

  always_ff @(posedge clk) begin
    if (rst || mbist_testing) begin
      init_done_q <= 1'b0;
    end else if (&alloc_ready) begin
      init_done_q <= 1'b1;
    end
  end

  assign init_done = init_done_q;

  // ==========================================================================
  // L2 request queue
  // ==========================================================================
  // Two entries, written straight from the port. Ready is raised only when
  // an entry will be free whatever the banks do in the same cycle.
  logic [1:0][L2REQ_W-1:0] queue_mem;
  logic [1:0]              queue_count_q;
  logic                    queue_wptr_q;
  logic                    queue_rptr_q;
  logic                    ready_q;
  logic                    accept;
  logic                    issue;
  logic [1:0]              queue_next;
  logic [L2REQ_W-1:0]      l2_record;
  logic [L2REQ_W-1:0]      queue_head;

  assign accept    = l2_req_valid & ready_q;
  assign l2_record = {l2_req[REQ_ADDR_LO +: LINE_ADDR_W], l2_req[REQ_WAY_LO +: WAY_W],
                      l2_req[REQ_TXN_LO +: TXN_W], l2_req[REQ_OP_LO +: 2]};

  for (genvar slot = 0; slot < 2; slot++) begin : g_queue
    logic               slot_clk;
    logic [L2REQ_W-1:0] slot_q;

    corwen_clock_gate u_cg_slot (
      .clk         (clk),
      .enable      (accept && queue_wptr_q == 1'(slot)),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= l2_record;
    end

    assign queue_mem[slot] = slot_q;
  end

  assign queue_head = queue_mem[queue_rptr_q];

  logic [LINE_ADDR_W-1:0] head_addr;
  logic [WAY_W-1:0]       head_way;
  logic [TXN_W-1:0]       head_l2id;
  logic [1:0]             head_op;

  assign {head_addr, head_way, head_l2id, head_op} = queue_head;

  // The bank takes an allocation only if its ready was high in the cycle
  // before the allocation reaches its pin.
  assign issue      = (queue_count_q != 2'd0) & alloc_ready[head_addr[1:0]];
  assign queue_next = queue_count_q + {1'b0, accept} - {1'b0, issue};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count_q <= 2'd0;
      queue_wptr_q  <= 1'b0;
      queue_rptr_q  <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      queue_count_q <= queue_next;
      if (accept) begin
        queue_wptr_q <= ~queue_wptr_q;
      end
      if (issue) begin
        queue_rptr_q <= ~queue_rptr_q;
      end
      ready_q <= init_done_q & ~mbist_testing & (queue_next != 2'd2);
    end
  end

  assign l2_req_ready = ready_q;

  // ==========================================================================
  // Allocation to the banks
  // ==========================================================================
  logic [3:0]         alloc_valid_q;
  logic [1:0]         alloc_op_q;
  logic [MATCH_W-1:0] alloc_addr_q;
  logic [WAY_W-1:0]   alloc_way_q;
  logic [TXN_W-1:0]   alloc_l2id_q;
  logic               alloc_clk;

  corwen_clock_gate u_cg_alloc (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_op_q   <= head_op;
    alloc_addr_q <= head_addr[LINE_ADDR_W-1:2];
    alloc_way_q  <= head_way;
    alloc_l2id_q <= head_l2id;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid_q <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        alloc_valid_q[bank] <= issue && head_addr[1:0] == 2'(bank);
      end
    end
  end

  assign alloc_valid = alloc_valid_q;
  assign alloc_op    = alloc_op_q;
  assign alloc_addr  = alloc_addr_q;
  assign alloc_way   = alloc_way_q;
  assign alloc_l2id  = alloc_l2id_q;

endmodule
