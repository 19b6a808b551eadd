// ============================================================================
// corwen_ca.sv : Corwen-CA snooping caching agent, top level
// ============================================================================

module corwen_ca
  import corwen_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,

  input  logic                snoop_req_valid,
  input  logic [REQ_W-1:0]    snoop_req,
  output logic [RSP_W-1:0]    snoop_rsp,

  output logic                net_req_valid,
  output logic [REQ_W-1:0]    net_req,
  input  logic                net_req_credit,

  input  logic                net_din_valid,
  input  logic [BEAT_W-1:0]   net_din,
  output logic                net_din_credit,

  output logic                net_dout_valid,
  output logic [BEAT_W-1:0]   net_dout,
  input  logic                net_dout_credit,

  input  logic                l2_req_valid,
  input  logic [REQ_W-1:0]    l2_req,
  output logic                l2_req_ready,

  input  logic                l2_din_valid,
  input  logic [BEAT_W-1:0]   l2_din,
  output logic                l2_din_ready,

  output logic                l2_dout_valid,
  output logic [BEAT_W-1:0]   l2_dout,
  input  logic                l2_dout_ready,

  input  logic                ring_in_valid,
  input  logic [15:0]         ring_in,
  output logic                ring_out_valid,
  output logic [15:0]         ring_out,

  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [79:0]         scan_in,
  output logic [79:0]         scan_out
);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic [4:0] domain_enable;
  logic       top_clk;
  logic [3:0] bank_clk;
  logic       ring_domain_clk;

  corwen_clock_gen u_clock_gen (
    .clk           (clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .domain_enable (domain_enable)
  );

  // The domain gates are driven only by the generator, also during shift
  corwen_clock_gate u_cg_top (
    .clk         (clk),
    .enable      (domain_enable[0]),
    .test_enable (1'b0),
    .gclk        (top_clk)
  );

  corwen_clock_gate u_cg_bank0 (
    .clk         (clk),
    .enable      (domain_enable[1]),
    .test_enable (1'b0),
    .gclk        (bank_clk[0])
  );

  corwen_clock_gate u_cg_bank1 (
    .clk         (clk),
    .enable      (domain_enable[2]),
    .test_enable (1'b0),
    .gclk        (bank_clk[1])
  );

  corwen_clock_gate u_cg_bank2 (
    .clk         (clk),
    .enable      (domain_enable[3]),
    .test_enable (1'b0),
    .gclk        (bank_clk[2])
  );

  corwen_clock_gate u_cg_bank3 (
    .clk         (clk),
    .enable      (domain_enable[4]),
    .test_enable (1'b0),
    .gclk        (bank_clk[3])
  );

  corwen_clock_mux u_ring_clock_mux (
    .func_clk  (ring_clk),
    .test_clk  (top_clk),
    .test_mode (test_mode),
    .clk_out   (ring_domain_clk)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic       core_rst;
  logic       ring_rst;
  logic [3:0] bank_rst_q;

  corwen_reset_sync u_rst_sync (
    .clk        (top_clk),
    .reset_n_in (rst_n),
    .reset      (core_rst)
  );

  corwen_reset_sync u_ring_rst_sync (
    .clk        (ring_domain_clk),
    .reset_n_in (ring_rst_n),
    .reset      (ring_rst)
  );

  // Each bank and each large unit gets its own registered copy of the
  // core reset, so no single net fans out to every flop.
  localparam int UNIT_FANOUT  = 0;
  localparam int UNIT_MERGE   = 1;
  localparam int UNIT_ARB     = 2;
  localparam int UNIT_BUFFER  = 3;
  localparam int UNIT_L2      = 4;
  localparam int UNIT_REGS    = 5;
  localparam int UNIT_MBIST   = 6;

  logic [6:0] unit_rst_q;

  // Synthesis trims equal bits from one register (wreduce) and merges equal
  // registers, which left one flop driving every reset. Each copy is a
  // register of its own, kept.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_rst
    (* keep *)
    always_ff @(posedge top_clk) begin
      bank_rst_q[bank] <= core_rst;
    end
  end

  for (genvar unit = 0; unit < 7; unit++) begin : g_unit_rst
    (* keep *)
    always_ff @(posedge top_clk) begin
      unit_rst_q[unit] <= core_rst;
    end
  end

  // ==========================================================================
  // Bank signals
  // ==========================================================================
  logic [3:0]                  snp_valid;
  logic [1:0]                  snp_op;
  logic                        snp_own;
  logic [AGENT_W-1:0]          snp_agent;
  logic [TXN_W-1:0]            snp_txn;
  logic [WAY_W-1:0]            snp_way;
  logic [MATCH_W-1:0]          snp_addr;
  logic [3:0]                  rsp_valid;
  logic [3:0][RSP_W-1:0]       rsp_data;

  logic [3:0]                  alloc_valid;
  logic [1:0]                  alloc_op;
  logic [MATCH_W-1:0]          alloc_addr;
  logic [WAY_W-1:0]            alloc_way;
  logic [TXN_W-1:0]            alloc_l2id;
  logic [3:0]                  alloc_ready;

  logic [3:0]                  out_valid;
  logic [3:0][1:0]             out_op;
  logic [3:0][MATCH_W-1:0]     out_addr;
  logic [3:0][WAY_W-1:0]       out_way;
  logic [3:0][ENTRY_W-1:0]     out_entry;
  logic [3:0]                  out_pop;

  logic [3:0]                  probe_valid;
  logic [3:0][2:0]             probe_kind;
  logic [3:0][MATCH_W-1:0]     probe_addr;
  logic [3:0][WAY_W-1:0]       probe_way;
  logic [3:0][AGENT_W-1:0]     probe_agent;
  logic [3:0][TXN_W-1:0]       probe_txn;
  logic [3:0]                  probe_pop;

  logic [3:0]                  fill_valid;
  logic [ENTRY_W-1:0]          fill_entry;
  logic [LINE_W-1:0]           fill_line;
  logic [3:0]                  fill_done;
  logic [ENTRY_W-1:0]          fill_done_entry;
  logic                        fwd_cap;
  logic [3:0]                  fwd_valid;
  logic [3:0][LINE_W-1:0]      fwd_line;
  logic [3:0][ENTRY_W-1:0]     fwd_entry;
  logic [3:0][TXN_W-1:0]       fwd_l2id;
  logic [3:0][1:0]             fwd_state;
  logic [3:0]                  fwd_net;
  logic [3:0][AGENT_W-1:0]     fwd_agent;
  logic [3:0][TXN_W-1:0]       fwd_txn;

  logic [3:0]                  csr_valid;
  logic                        csr_write;
  logic [2:0]                  csr_addr;
  logic [31:0]                 csr_wdata;
  logic [3:0]                  csr_rvalid;
  logic [3:0][31:0]            csr_rdata;

  logic                        bank_bist_start;
  logic [3:0]                  bist_busy;
  logic [3:0]                  bist_done;
  logic [3:0][WAYS:0]          bist_fail;

  // ==========================================================================
  // Banks
  // ==========================================================================
  corwen_bank u_bank0 (
    .clk             (bank_clk[0]),
    .rst             (bank_rst_q[0]),
    .snp_valid       (snp_valid[0]),
    .snp_op          (snp_op),
    .snp_own         (snp_own),
    .snp_agent       (snp_agent),
    .snp_txn         (snp_txn),
    .snp_way         (snp_way),
    .snp_addr        (snp_addr),
    .rsp_valid       (rsp_valid[0]),
    .rsp_data        (rsp_data[0]),
    .alloc_valid     (alloc_valid[0]),
    .alloc_op        (alloc_op),
    .alloc_addr      (alloc_addr),
    .alloc_way       (alloc_way),
    .alloc_l2id      (alloc_l2id),
    .alloc_ready     (alloc_ready[0]),
    .out_valid       (out_valid[0]),
    .out_op          (out_op[0]),
    .out_addr        (out_addr[0]),
    .out_way         (out_way[0]),
    .out_entry       (out_entry[0]),
    .out_pop         (out_pop[0]),
    .probe_valid     (probe_valid[0]),
    .probe_kind      (probe_kind[0]),
    .probe_addr      (probe_addr[0]),
    .probe_way       (probe_way[0]),
    .probe_agent     (probe_agent[0]),
    .probe_txn       (probe_txn[0]),
    .probe_pop       (probe_pop[0]),
    .fill_valid      (fill_valid[0]),
    .fill_entry      (fill_entry),
    .fill_line       (fill_line),
    .fill_done       (fill_done[0]),
    .fill_done_entry (fill_done_entry),
    .fwd_cap         (fwd_cap),
    .fwd_valid       (fwd_valid[0]),
    .fwd_line        (fwd_line[0]),
    .fwd_entry       (fwd_entry[0]),
    .fwd_l2id        (fwd_l2id[0]),
    .fwd_state       (fwd_state[0]),
    .fwd_net         (fwd_net[0]),
    .fwd_agent       (fwd_agent[0]),
    .fwd_txn         (fwd_txn[0]),
    .csr_valid       (csr_valid[0]),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rvalid      (csr_rvalid[0]),
    .csr_rdata       (csr_rdata[0]),
    .bist_start      (bank_bist_start),
    .bist_busy       (bist_busy[0]),
    .bist_done       (bist_done[0]),
    .bist_fail       (bist_fail[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[16 +: 16]),
    .scan_out        (scan_out[16 +: 16])
  );

  corwen_bank u_bank1 (
    .clk             (bank_clk[1]),
    .rst             (bank_rst_q[1]),
    .snp_valid       (snp_valid[1]),
    .snp_op          (snp_op),
    .snp_own         (snp_own),
    .snp_agent       (snp_agent),
    .snp_txn         (snp_txn),
    .snp_way         (snp_way),
    .snp_addr        (snp_addr),
    .rsp_valid       (rsp_valid[1]),
    .rsp_data        (rsp_data[1]),
    .alloc_valid     (alloc_valid[1]),
    .alloc_op        (alloc_op),
    .alloc_addr      (alloc_addr),
    .alloc_way       (alloc_way),
    .alloc_l2id      (alloc_l2id),
    .alloc_ready     (alloc_ready[1]),
    .out_valid       (out_valid[1]),
    .out_op          (out_op[1]),
    .out_addr        (out_addr[1]),
    .out_way         (out_way[1]),
    .out_entry       (out_entry[1]),
    .out_pop         (out_pop[1]),
    .probe_valid     (probe_valid[1]),
    .probe_kind      (probe_kind[1]),
    .probe_addr      (probe_addr[1]),
    .probe_way       (probe_way[1]),
    .probe_agent     (probe_agent[1]),
    .probe_txn       (probe_txn[1]),
    .probe_pop       (probe_pop[1]),
    .fill_valid      (fill_valid[1]),
    .fill_entry      (fill_entry),
    .fill_line       (fill_line),
    .fill_done       (fill_done[1]),
    .fill_done_entry (fill_done_entry),
    .fwd_cap         (fwd_cap),
    .fwd_valid       (fwd_valid[1]),
    .fwd_line        (fwd_line[1]),
    .fwd_entry       (fwd_entry[1]),
    .fwd_l2id        (fwd_l2id[1]),
    .fwd_state       (fwd_state[1]),
    .fwd_net         (fwd_net[1]),
    .fwd_agent       (fwd_agent[1]),
    .fwd_txn         (fwd_txn[1]),
    .csr_valid       (csr_valid[1]),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rvalid      (csr_rvalid[1]),
    .csr_rdata       (csr_rdata[1]),
    .bist_start      (bank_bist_start),
    .bist_busy       (bist_busy[1]),
    .bist_done       (bist_done[1]),
    .bist_fail       (bist_fail[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[32 +: 16]),
    .scan_out        (scan_out[32 +: 16])
  );

  corwen_bank u_bank2 (
    .clk             (bank_clk[2]),
    .rst             (bank_rst_q[2]),
    .snp_valid       (snp_valid[2]),
    .snp_op          (snp_op),
    .snp_own         (snp_own),
    .snp_agent       (snp_agent),
    .snp_txn         (snp_txn),
    .snp_way         (snp_way),
    .snp_addr        (snp_addr),
    .rsp_valid       (rsp_valid[2]),
    .rsp_data        (rsp_data[2]),
    .alloc_valid     (alloc_valid[2]),
    .alloc_op        (alloc_op),
    .alloc_addr      (alloc_addr),
    .alloc_way       (alloc_way),
    .alloc_l2id      (alloc_l2id),
    .alloc_ready     (alloc_ready[2]),
    .out_valid       (out_valid[2]),
    .out_op          (out_op[2]),
    .out_addr        (out_addr[2]),
    .out_way         (out_way[2]),
    .out_entry       (out_entry[2]),
    .out_pop         (out_pop[2]),
    .probe_valid     (probe_valid[2]),
    .probe_kind      (probe_kind[2]),
    .probe_addr      (probe_addr[2]),
    .probe_way       (probe_way[2]),
    .probe_agent     (probe_agent[2]),
    .probe_txn       (probe_txn[2]),
    .probe_pop       (probe_pop[2]),
    .fill_valid      (fill_valid[2]),
    .fill_entry      (fill_entry),
    .fill_line       (fill_line),
    .fill_done       (fill_done[2]),
    .fill_done_entry (fill_done_entry),
    .fwd_cap         (fwd_cap),
    .fwd_valid       (fwd_valid[2]),
    .fwd_line        (fwd_line[2]),
    .fwd_entry       (fwd_entry[2]),
    .fwd_l2id        (fwd_l2id[2]),
    .fwd_state       (fwd_state[2]),
    .fwd_net         (fwd_net[2]),
    .fwd_agent       (fwd_agent[2]),
    .fwd_txn         (fwd_txn[2]),
    .csr_valid       (csr_valid[2]),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rvalid      (csr_rvalid[2]),
    .csr_rdata       (csr_rdata[2]),
    .bist_start      (bank_bist_start),
    .bist_busy       (bist_busy[2]),
    .bist_done       (bist_done[2]),
    .bist_fail       (bist_fail[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[48 +: 16]),
    .scan_out        (scan_out[48 +: 16])
  );

  corwen_bank u_bank3 (
    .clk             (bank_clk[3]),
    .rst             (bank_rst_q[3]),
    .snp_valid       (snp_valid[3]),
    .snp_op          (snp_op),
    .snp_own         (snp_own),
    .snp_agent       (snp_agent),
    .snp_txn         (snp_txn),
    .snp_way         (snp_way),
    .snp_addr        (snp_addr),
    .rsp_valid       (rsp_valid[3]),
    .rsp_data        (rsp_data[3]),
    .alloc_valid     (alloc_valid[3]),
    .alloc_op        (alloc_op),
    .alloc_addr      (alloc_addr),
    .alloc_way       (alloc_way),
    .alloc_l2id      (alloc_l2id),
    .alloc_ready     (alloc_ready[3]),
    .out_valid       (out_valid[3]),
    .out_op          (out_op[3]),
    .out_addr        (out_addr[3]),
    .out_way         (out_way[3]),
    .out_entry       (out_entry[3]),
    .out_pop         (out_pop[3]),
    .probe_valid     (probe_valid[3]),
    .probe_kind      (probe_kind[3]),
    .probe_addr      (probe_addr[3]),
    .probe_way       (probe_way[3]),
    .probe_agent     (probe_agent[3]),
    .probe_txn       (probe_txn[3]),
    .probe_pop       (probe_pop[3]),
    .fill_valid      (fill_valid[3]),
    .fill_entry      (fill_entry),
    .fill_line       (fill_line),
    .fill_done       (fill_done[3]),
    .fill_done_entry (fill_done_entry),
    .fwd_cap         (fwd_cap),
    .fwd_valid       (fwd_valid[3]),
    .fwd_line        (fwd_line[3]),
    .fwd_entry       (fwd_entry[3]),
    .fwd_l2id        (fwd_l2id[3]),
    .fwd_state       (fwd_state[3]),
    .fwd_net         (fwd_net[3]),
    .fwd_agent       (fwd_agent[3]),
    .fwd_txn         (fwd_txn[3]),
    .csr_valid       (csr_valid[3]),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rvalid      (csr_rvalid[3]),
    .csr_rdata       (csr_rdata[3]),
    .bist_start      (bank_bist_start),
    .bist_busy       (bist_busy[3]),
    .bist_done       (bist_done[3]),
    .bist_fail       (bist_fail[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[64 +: 16]),
    .scan_out        (scan_out[64 +: 16])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[15:0] = 16'd0;

  // ==========================================================================
  // Requests and responses
  // ==========================================================================
  logic [AGENT_W-1:0] agent_id;
  logic               init_done;
  logic               mbist_busy;
  logic               mbist_testing;
  logic               slot_valid;
  logic               spacing_error;
  logic               l2_req_ready_q;

  corwen_req_fanout u_req_fanout (
    .clk             (top_clk),
    .rst             (unit_rst_q[UNIT_FANOUT]),
    .scan_en         (scan_en),
    .agent_id        (agent_id),
    .mbist_testing   (mbist_testing),
    .init_done       (init_done),
    .snoop_req_valid (snoop_req_valid),
    .snoop_req       (snoop_req),
    .snp_valid       (snp_valid),
    .snp_op          (snp_op),
    .snp_own         (snp_own),
    .snp_agent       (snp_agent),
    .snp_txn         (snp_txn),
    .snp_way         (snp_way),
    .snp_addr        (snp_addr),
    .slot_valid      (slot_valid),
    .spacing_error   (spacing_error),
    .l2_req_valid    (l2_req_valid),
    .l2_req          (l2_req),
    .l2_req_ready    (l2_req_ready_q),
    .alloc_valid     (alloc_valid),
    .alloc_op        (alloc_op),
    .alloc_addr      (alloc_addr),
    .alloc_way       (alloc_way),
    .alloc_l2id      (alloc_l2id),
    .alloc_ready     (alloc_ready)
  );

  corwen_rsp_merge u_rsp_merge (
    .clk        (top_clk),
    .rst        (unit_rst_q[UNIT_MERGE]),
    .slot_valid (slot_valid),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .snoop_rsp  (snoop_rsp)
  );

  corwen_issue_arb u_issue_arb (
    .clk            (top_clk),
    .rst            (unit_rst_q[UNIT_ARB]),
    .scan_en        (scan_en),
    .agent_id       (agent_id),
    .out_valid      (out_valid),
    .out_op         (out_op),
    .out_addr       (out_addr),
    .out_way        (out_way),
    .out_entry      (out_entry),
    .out_pop        (out_pop),
    .net_req_valid  (net_req_valid),
    .net_req        (net_req),
    .net_req_credit (net_req_credit)
  );

  // ==========================================================================
  // Line data
  // ==========================================================================
  logic                phase;
  logic                beat_fill;
  logic                beat_forward;
  logic                beat_last;
  logic [BEAT_W-1:0]   beat_data;
  logic [1:0]          beat_bank;
  logic [ENTRY_W-1:0]  beat_entry;
  logic                fill_beat_loaded;
  logic                net_issue_ok;
  logic                net_issue;
  logic                net_din_credit_q;
  logic                l2_din_ready_q;

  logic                ram_test;
  logic                ram_ce;
  logic                ram_we;
  logic [LINE_W-1:0]   ram_addr;
  logic                ram_pattern;
  logic                ram_compare;
  logic [1:0]          ram_fail;

  logic                ecc_corrected;
  logic                ecc_uncorrectable;
  logic                credit_error;
  logic                cap_error;
  logic                agent_error;
  logic                probe_overflow;
  logic                fill_delivered;

  corwen_fwd_buffer u_fwd_buffer (
    .clk               (top_clk),
    .rst               (unit_rst_q[UNIT_BUFFER]),
    .scan_en           (scan_en),
    .agent_id          (agent_id),
    .init_done         (init_done),
    .net_din_valid     (net_din_valid),
    .net_din           (net_din),
    .net_din_credit    (net_din_credit_q),
    .fill_valid        (fill_valid),
    .fill_entry        (fill_entry),
    .fill_line         (fill_line),
    .fwd_cap           (fwd_cap),
    .fwd_valid         (fwd_valid),
    .fwd_line          (fwd_line),
    .fwd_entry         (fwd_entry),
    .fwd_l2id          (fwd_l2id),
    .fwd_state         (fwd_state),
    .fwd_net           (fwd_net),
    .fwd_agent         (fwd_agent),
    .fwd_txn           (fwd_txn),
    .phase             (phase),
    .beat_fill         (beat_fill),
    .beat_forward      (beat_forward),
    .beat_last         (beat_last),
    .beat_data         (beat_data),
    .beat_bank         (beat_bank),
    .beat_entry        (beat_entry),
    .fill_beat_loaded  (fill_beat_loaded),
    .net_issue_ok      (net_issue_ok),
    .net_issue         (net_issue),
    .ram_test          (ram_test),
    .ram_ce            (ram_ce),
    .ram_we            (ram_we),
    .ram_addr          (ram_addr),
    .ram_pattern       (ram_pattern),
    .ram_compare       (ram_compare),
    .ram_fail          (ram_fail),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .credit_error      (credit_error),
    .cap_error         (cap_error),
    .agent_error       (agent_error)
  );

  corwen_l2_path u_l2_path (
    .clk              (top_clk),
    .rst              (unit_rst_q[UNIT_L2]),
    .scan_en          (scan_en),
    .phase            (phase),
    .init_done        (init_done),
    .l2_din_valid     (l2_din_valid),
    .l2_din           (l2_din),
    .l2_din_ready     (l2_din_ready_q),
    .net_dout_valid   (net_dout_valid),
    .net_dout         (net_dout),
    .net_dout_credit  (net_dout_credit),
    .l2_dout_valid    (l2_dout_valid),
    .l2_dout          (l2_dout),
    .l2_dout_ready    (l2_dout_ready),
    .probe_valid      (probe_valid),
    .probe_kind       (probe_kind),
    .probe_addr       (probe_addr),
    .probe_way        (probe_way),
    .probe_agent      (probe_agent),
    .probe_txn        (probe_txn),
    .probe_pop        (probe_pop),
    .probe_overflow   (probe_overflow),
    .beat_fill        (beat_fill),
    .beat_forward     (beat_forward),
    .beat_last        (beat_last),
    .beat_data        (beat_data),
    .beat_bank        (beat_bank),
    .beat_entry       (beat_entry),
    .fill_beat_loaded (fill_beat_loaded),
    .net_issue_ok     (net_issue_ok),
    .net_issue        (net_issue),
    .fill_done        (fill_done),
    .fill_done_entry  (fill_done_entry),
    .fill_delivered   (fill_delivered)
  );

  // Ready and credit outputs are 0 from the first cycle rst_n is low until
  // the reset has cleared the flops behind them: rst_n itself until it rises,
  // then the synchronized reset, which a pulse of two clock periods sets
  // before it ends, then the unit's registered copy. The flops are cleared on
  // the edge that samples that copy, so their old value never shows.
  assign l2_req_ready   = l2_req_ready_q & rst_n & ~core_rst & ~unit_rst_q[UNIT_FANOUT];
  assign l2_din_ready   = l2_din_ready_q & rst_n & ~core_rst & ~unit_rst_q[UNIT_L2];
  assign net_din_credit = net_din_credit_q & rst_n & ~core_rst & ~unit_rst_q[UNIT_BUFFER];

  // ==========================================================================
  // Register ring, registers and memory BIST
  // ==========================================================================
  logic        access_start;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [2:0]  access_status;
  logic [31:0] access_rdata;

  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        answer;
  logic        answer_badaddr;
  logic [31:0] answer_rdata;

  logic        mbist_start;
  logic        mbist_done;
  logic [37:0] mbist_fail;

  corwen_ring_node u_ring_node (
    .clk            (ring_domain_clk),
    .rst            (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in        (ring_in),
    .ring_out_valid (ring_out_valid),
    .ring_out       (ring_out),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_status  (access_status),
    .access_rdata   (access_rdata)
  );

  corwen_ring_crossing u_ring_crossing (
    .ring_clk       (ring_domain_clk),
    .ring_rst       (ring_rst),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_status  (access_status),
    .access_rdata   (access_rdata),
    .core_clk       (top_clk),
    .core_rst       (core_rst),
    .ring_rst_n     (ring_rst_n),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .answer         (answer),
    .answer_badaddr (answer_badaddr),
    .answer_rdata   (answer_rdata)
  );

  corwen_regfile u_regfile (
    .clk               (top_clk),
    .rst               (unit_rst_q[UNIT_REGS]),
    .request           (request),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .answer            (answer),
    .answer_badaddr    (answer_badaddr),
    .answer_rdata      (answer_rdata),
    .agent_id          (agent_id),
    .mbist_start       (mbist_start),
    .init_done         (init_done),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .fill_delivered    (fill_delivered),
    .spacing_error     (spacing_error),
    .credit_error      (credit_error),
    .cap_error         (cap_error),
    .agent_error       (agent_error),
    .probe_overflow    (probe_overflow),
    .csr_valid         (csr_valid),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_rvalid        (csr_rvalid),
    .csr_rdata         (csr_rdata)
  );

  corwen_mbist_ctrl u_mbist_ctrl (
    .clk             (top_clk),
    .rst             (unit_rst_q[UNIT_MBIST]),
    .start           (mbist_start),
    .bank_bist_start (bank_bist_start),
    .bank_bist_busy  (bist_busy),
    .bank_bist_done  (bist_done),
    .bank_bist_fail  (bist_fail),
    .banks_ready     (&alloc_ready),
    .ram_test        (ram_test),
    .ram_ce          (ram_ce),
    .ram_we          (ram_we),
    .ram_addr        (ram_addr),
    .ram_pattern     (ram_pattern),
    .ram_compare     (ram_compare),
    .ram_fail        (ram_fail),
    .busy            (mbist_busy),
    .testing         (mbist_testing),
    .done            (mbist_done),
    .fail_map        (mbist_fail)
  );

endmodule
