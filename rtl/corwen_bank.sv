// ============================================================================
// corwen_bank.sv : bank partition of the snooping caching agent
// ============================================================================

module corwen_bank
  import corwen_pkg::*;
#(
  parameter int PENDING_ENTRIES = 64
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               snp_valid,
  input  logic [1:0]         snp_op,
  input  logic               snp_own,
  input  logic [AGENT_W-1:0] snp_agent,
  input  logic [TXN_W-1:0]   snp_txn,
  input  logic [WAY_W-1:0]   snp_way,
  input  logic [MATCH_W-1:0] snp_addr,
  output logic               rsp_valid,
  output logic [RSP_W-1:0]   rsp_data,

  input  logic               alloc_valid,
  input  logic [1:0]         alloc_op,
  input  logic [MATCH_W-1:0] alloc_addr,
  input  logic [WAY_W-1:0]   alloc_way,
  input  logic [TXN_W-1:0]   alloc_l2id,
  output logic               alloc_ready,

  output logic               out_valid,
  output logic [1:0]         out_op,
  output logic [MATCH_W-1:0] out_addr,
  output logic [WAY_W-1:0]   out_way,
  output logic [ENTRY_W-1:0] out_entry,
  input  logic               out_pop,

  output logic               probe_valid,
  output logic [2:0]         probe_kind,
  output logic [MATCH_W-1:0] probe_addr,
  output logic [WAY_W-1:0]   probe_way,
  output logic [AGENT_W-1:0] probe_agent,
  output logic [TXN_W-1:0]   probe_txn,
  input  logic               probe_pop,

  input  logic               fill_valid,
  input  logic [ENTRY_W-1:0] fill_entry,
  input  logic [LINE_W-1:0]  fill_line,
  input  logic               fill_done,
  input  logic [ENTRY_W-1:0] fill_done_entry,
  input  logic               fwd_cap,
  output logic               fwd_valid,
  output logic [LINE_W-1:0]  fwd_line,
  output logic [ENTRY_W-1:0] fwd_entry,
  output logic [TXN_W-1:0]   fwd_l2id,
  output logic [1:0]         fwd_state,
  output logic               fwd_net,
  output logic [AGENT_W-1:0] fwd_agent,
  output logic [TXN_W-1:0]   fwd_txn,

  input  logic               csr_valid,
  input  logic               csr_write,
  input  logic [2:0]         csr_addr,
  input  logic [31:0]        csr_wdata,
  output logic               csr_rvalid,
  output logic [31:0]        csr_rdata,

  input  logic               bist_start,
  output logic               bist_busy,
  output logic               bist_done,
  output logic [WAYS:0]      bist_fail,

  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [15:0]        scan_in,
  output logic [15:0]        scan_out
);

  localparam int MATCH_COPIES = (PENDING_ENTRIES + MATCH_GROUP - 1) / MATCH_GROUP;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Port registers
  // ==========================================================================
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  logic               snp_valid_q;
  logic [1:0]         snp_op_q;
  logic               snp_own_q;
  logic [AGENT_W-1:0] snp_agent_q;
  logic [TXN_W-1:0]   snp_txn_q;
  logic [WAY_W-1:0]   snp_way_q;
  logic [MATCH_W-1:0] snp_addr_q;
  logic               alloc_valid_q;
  logic [1:0]         alloc_op_q;
  logic [MATCH_W-1:0] alloc_addr_q;
  logic [WAY_W-1:0]   alloc_way_q;
  logic [TXN_W-1:0]   alloc_l2id_q;
  logic               out_pop_q;
  logic               probe_pop_q;
  logic               fill_valid_q;
  logic [ENTRY_W-1:0] fill_entry_q;
  logic [LINE_W-1:0]  fill_line_q;
  logic               fill_done_q;
  logic [ENTRY_W-1:0] fill_done_entry_q;
  logic               fwd_cap_q;
  logic               csr_valid_q;
  logic               csr_write_q;
  logic [2:0]         csr_addr_q;
  logic [31:0]        csr_wdata_q;
  logic               bist_start_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      snp_valid_q   <= 1'b0;
      alloc_valid_q <= 1'b0;
      out_pop_q     <= 1'b0;
      probe_pop_q   <= 1'b0;
      fill_valid_q  <= 1'b0;
      fill_done_q   <= 1'b0;
      csr_valid_q   <= 1'b0;
      bist_start_q  <= 1'b0;
    end else begin
      snp_valid_q   <= snp_valid;
      alloc_valid_q <= alloc_valid;
      out_pop_q     <= out_pop;
      probe_pop_q   <= probe_pop;
      fill_valid_q  <= fill_valid;
      fill_done_q   <= fill_done;
      csr_valid_q   <= csr_valid;
      bist_start_q  <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    snp_op_q          <= snp_op;
    snp_own_q         <= snp_own;
    snp_agent_q       <= snp_agent;
    snp_txn_q         <= snp_txn;
    snp_way_q         <= snp_way;
    snp_addr_q        <= snp_addr;
    alloc_op_q        <= alloc_op;
    alloc_addr_q      <= alloc_addr;
    alloc_way_q       <= alloc_way;
    alloc_l2id_q      <= alloc_l2id;
    fill_entry_q      <= fill_entry;
    fill_line_q       <= fill_line;
    fill_done_entry_q <= fill_done_entry;
    fwd_cap_q         <= fwd_cap;
    csr_write_q       <= csr_write;
    csr_addr_q        <= csr_addr;
    csr_wdata_q       <= csr_wdata;
  end

  // One match address copy per group of entries keeps each copy's fanout to
  // its comparators short.
  (* keep *) logic [MATCH_COPIES-1:0][MATCH_W-1:0] match_addr_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < MATCH_COPIES; c++) begin
      match_addr_q[c] <= snp_addr;
    end
  end

  // ==========================================================================
  // Init sweep and BIST
  // ==========================================================================
  logic             sweep_active;
  logic             sweep_write;
  logic [SET_W-1:0] sweep_set;
  logic             bist_active;
  logic             bist_held;
  logic             bist_finished;
  logic             init_done;

  logic                           bist_tag_read;
  logic                           bist_tag_write;
  logic [SET_W-1:0]               bist_tag_address;
  logic [TAGWORD_W-1:0]           bist_tag_word;
  logic                           bist_payload_read;
  logic                           bist_payload_write;
  logic [ENTRY_W-1:0]             bist_payload_address;
  logic [PAYLOAD_W-1:0]           bist_payload_data;
  logic [WAYS-1:0][TAGWORD_W-1:0] tag_read_word;
  logic [PAYLOAD_W-1:0]           payload_read_data;

  assign init_done = ~sweep_active & ~bist_active & ~bist_held;

  corwen_init_sweep u_sweep (
    .clk    (clk),
    .rst    (rst_q),
    .start  (bist_finished),
    .active (sweep_active),
    .write  (sweep_write),
    .set    (sweep_set)
  );

  corwen_bank_bist u_bist (
    .clk                (clk),
    .rst                (rst_q),
    .start              (bist_start_q),
    .sweep_active       (sweep_active),
    .active             (bist_active),
    .held               (bist_held),
    .finished           (bist_finished),
    .busy               (bist_busy),
    .done               (bist_done),
    .fail               (bist_fail),
    .tag_read           (bist_tag_read),
    .tag_write          (bist_tag_write),
    .tag_address        (bist_tag_address),
    .tag_write_word     (bist_tag_word),
    .tag_read_word      (tag_read_word),
    .payload_read       (bist_payload_read),
    .payload_write      (bist_payload_write),
    .payload_address    (bist_payload_address),
    .payload_write_data (bist_payload_data),
    .payload_read_data  (payload_read_data)
  );

  // ==========================================================================
  // Pending table
  // ==========================================================================
  logic               hit;
  logic [ENTRY_W-1:0] hit_entry;
  logic               hit_forward;
  logic               hit_invalidate;
  logic [3:0]         out_queue_count;
  logic               alloc_push;
  logic [ENTRY_W-1:0] alloc_entry;
  logic               forward_write;
  logic [ENTRY_W-1:0] forward_write_entry;
  logic [AGENT_W-1:0] forward_write_agent;
  logic [TXN_W-1:0]   forward_write_txn;
  logic               table_payload_write;
  logic [ENTRY_W-1:0] table_payload_entry;
  logic [PAYLOAD_W-1:0] table_payload_data;
  logic [PAYLOAD_W-1:0] table_payload_mask;
  logic               release_request;
  logic [ENTRY_W-1:0] release_entry;
  logic               step_valid;
  logic               step_land;
  logic [ENTRY_W-1:0] step_entry;
  logic               decide_ok;
  logic               decide_forward;
  logic               decide_invalidate;
  logic               land_net;
  logic [WAY_W-1:0]   decide_way;
  logic [AGENT_W-1:0] decide_agent;
  logic [TXN_W-1:0]   decide_txn;
  logic               deferred_valid;
  logic [2:0]         deferred_kind;
  logic [MATCH_W-1:0] deferred_addr;
  logic [WAY_W-1:0]   deferred_way;
  logic [AGENT_W-1:0] deferred_agent;
  logic [TXN_W-1:0]   deferred_txn;
  logic [ENTRY_W:0]   entries_used;
  logic               landing_error;
  logic               grant_free;
  logic [ENTRY_W-1:0] grant_entry;

  corwen_pending_table #(
    .ENTRIES (PENDING_ENTRIES),
    .COPIES  (MATCH_COPIES)
  ) u_pending (
    .clk                 (clk),
    .rst                 (rst_q),
    .scan_en             (scan_en),
    .init_done           (init_done),
    .snoop_valid         (snp_valid_q),
    .snoop_op            (snp_op_q),
    .snoop_own           (snp_own_q),
    .snoop_entry         (snp_txn_q[ENTRY_W-1:0]),
    .match_address       (match_addr_q),
    .hit                 (hit),
    .hit_entry           (hit_entry),
    .hit_forward         (hit_forward),
    .hit_invalidate      (hit_invalidate),
    .grant_free          (grant_free),
    .grant_entry         (grant_entry),
    .alloc_valid         (alloc_valid_q),
    .alloc_op            (alloc_op_q),
    .alloc_addr          (alloc_addr_q),
    .alloc_way           (alloc_way_q),
    .alloc_l2id          (alloc_l2id_q),
    .out_queue_count     (out_queue_count),
    .alloc_ready         (alloc_ready),
    .alloc_push          (alloc_push),
    .alloc_entry         (alloc_entry),
    .forward_write       (forward_write),
    .forward_write_entry (forward_write_entry),
    .forward_write_agent (forward_write_agent),
    .forward_write_txn   (forward_write_txn),
    .payload_write       (table_payload_write),
    .payload_write_entry (table_payload_entry),
    .payload_write_data  (table_payload_data),
    .payload_write_mask  (table_payload_mask),
    .fill_done           (fill_done_q),
    .fill_done_entry     (fill_done_entry_q),
    .release_request     (release_request),
    .release_entry       (release_entry),
    .step_valid          (step_valid),
    .step_land           (step_land),
    .step_entry          (step_entry),
    .decide_ok           (decide_ok),
    .decide_forward      (decide_forward),
    .decide_invalidate   (decide_invalidate),
    .land_net            (land_net),
    .decide_way          (decide_way),
    .decide_agent        (decide_agent),
    .decide_txn          (decide_txn),
    .deferred_valid      (deferred_valid),
    .deferred_kind       (deferred_kind),
    .deferred_address    (deferred_addr),
    .deferred_way        (deferred_way),
    .deferred_agent      (deferred_agent),
    .deferred_txn        (deferred_txn),
    .entries_used        (entries_used),
    .landing_error       (landing_error)
  );

  // ==========================================================================
  // Snoop pipeline
  // ==========================================================================
  logic                 pipe_tag_read;
  logic [SET_W-1:0]     pipe_tag_read_set;
  logic [WAYS-1:0]      pipe_tag_write;
  logic [SET_W-1:0]     pipe_tag_write_set;
  logic [TAGWORD_W-1:0] pipe_tag_write_word;
  logic                 snoop_probe_push;
  logic [2:0]           snoop_probe_kind;
  logic [MATCH_W-1:0]   snoop_probe_addr;
  logic [WAY_W-1:0]     snoop_probe_way;
  logic [AGENT_W-1:0]   snoop_probe_agent;
  logic [TXN_W-1:0]     snoop_probe_txn;
  logic                 pipe_payload_read;
  logic [ENTRY_W-1:0]   pipe_payload_entry;
  logic                 inject_parity;
  logic                 inject_used;
  logic                 parity_event;
  logic                 snoop_event;
  logic                 forward_event;
  logic                 protocol_event;

  corwen_snoop_pipe u_snoop (
    .clk                 (clk),
    .rst                 (rst_q),
    .scan_en             (scan_en),
    .init_done           (init_done),
    .snoop_valid         (snp_valid_q),
    .snoop_op            (snp_op_q),
    .snoop_own           (snp_own_q),
    .snoop_agent         (snp_agent_q),
    .snoop_txn           (snp_txn_q),
    .snoop_way           (snp_way_q),
    .snoop_addr          (snp_addr_q),
    .tag_read            (pipe_tag_read),
    .tag_read_set        (pipe_tag_read_set),
    .tag_read_word       (tag_read_word),
    .tag_write           (pipe_tag_write),
    .tag_write_set       (pipe_tag_write_set),
    .tag_write_word      (pipe_tag_write_word),
    .hit                 (hit),
    .hit_entry           (hit_entry),
    .hit_forward         (hit_forward),
    .hit_invalidate      (hit_invalidate),
    .rsp_valid           (rsp_valid),
    .rsp_data            (rsp_data),
    .grant_free          (grant_free),
    .grant_entry         (grant_entry),
    .probe_push          (snoop_probe_push),
    .probe_kind          (snoop_probe_kind),
    .probe_addr          (snoop_probe_addr),
    .probe_way           (snoop_probe_way),
    .probe_agent         (snoop_probe_agent),
    .probe_txn           (snoop_probe_txn),
    .forward_write       (forward_write),
    .forward_write_entry (forward_write_entry),
    .forward_write_agent (forward_write_agent),
    .forward_write_txn   (forward_write_txn),
    .fill_valid          (fill_valid_q),
    .fill_entry          (fill_entry_q),
    .fill_line           (fill_line_q),
    .fwd_cap             (fwd_cap_q),
    .release_request     (release_request),
    .release_entry       (release_entry),
    .step_valid          (step_valid),
    .step_land           (step_land),
    .step_entry          (step_entry),
    .payload_read        (pipe_payload_read),
    .payload_read_entry  (pipe_payload_entry),
    .payload_read_data   (payload_read_data),
    .decide_ok           (decide_ok),
    .decide_forward      (decide_forward),
    .decide_invalidate   (decide_invalidate),
    .land_net            (land_net),
    .decide_way          (decide_way),
    .decide_agent        (decide_agent),
    .decide_txn          (decide_txn),
    .fwd_valid           (fwd_valid),
    .fwd_line            (fwd_line),
    .fwd_entry           (fwd_entry),
    .fwd_l2id            (fwd_l2id),
    .fwd_state           (fwd_state),
    .fwd_net             (fwd_net),
    .fwd_agent           (fwd_agent),
    .fwd_txn             (fwd_txn),
    .inject_parity       (inject_parity),
    .inject_used         (inject_used),
    .parity_event        (parity_event),
    .snoop_event         (snoop_event),
    .forward_event       (forward_event),
    .protocol_event      (protocol_event)
  );

  // ==========================================================================
  // Tag array
  // ==========================================================================
  logic                 tag_read;
  logic [SET_W-1:0]     tag_read_set;
  logic [WAYS-1:0]      tag_write;
  logic [SET_W-1:0]     tag_write_set;
  logic [TAGWORD_W-1:0] tag_write_word;

  always_comb begin
    if (bist_active) begin
      tag_read       = bist_tag_read;
      tag_read_set   = bist_tag_address;
      tag_write      = {WAYS{bist_tag_write}};
      tag_write_set  = bist_tag_address;
      tag_write_word = bist_tag_word;
    end else if (sweep_active) begin
      tag_read       = 1'b0;
      tag_read_set   = pipe_tag_read_set;
      tag_write      = {WAYS{sweep_write}};
      tag_write_set  = sweep_set;
      tag_write_word = '0;
    end else begin
      tag_read       = pipe_tag_read;
      tag_read_set   = pipe_tag_read_set;
      tag_write      = pipe_tag_write;
      tag_write_set  = pipe_tag_write_set;
      tag_write_word = pipe_tag_write_word;
    end
  end

  corwen_tag_array u_tag_array (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (tag_read),
    .read_set     (tag_read_set),
    .write_enable (tag_write),
    .write_set    (tag_write_set),
    .write_word   (tag_write_word),
    .read_word    (tag_read_word)
  );

  // ==========================================================================
  // Payload SRAM
  // ==========================================================================
  logic                 payload_read;
  logic [ENTRY_W-1:0]   payload_read_entry;
  logic                 payload_write;
  logic [ENTRY_W-1:0]   payload_write_entry;
  logic [PAYLOAD_W-1:0] payload_write_data;
  logic [PAYLOAD_W-1:0] payload_write_mask;

  always_comb begin
    if (bist_active) begin
      payload_read        = bist_payload_read;
      payload_read_entry  = bist_payload_address;
      payload_write       = bist_payload_write;
      payload_write_entry = bist_payload_address;
      payload_write_data  = bist_payload_data;
      payload_write_mask  = '1;
    end else begin
      payload_read        = pipe_payload_read;
      payload_read_entry  = pipe_payload_entry;
      payload_write       = table_payload_write;
      payload_write_entry = table_payload_entry;
      payload_write_data  = table_payload_data;
      payload_write_mask  = table_payload_mask;
    end
  end

  corwen_payload_ram u_payload (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (payload_read),
    .read_address  (payload_read_entry),
    .read_data     (payload_read_data),
    .write_enable  (payload_write),
    .write_address (payload_write_entry),
    .write_data    (payload_write_data),
    .write_mask    (payload_write_mask)
  );

  // ==========================================================================
  // Queues
  // ==========================================================================
  logic probe_sent;
  logic probe_overflow;

  corwen_out_queue u_out_queue (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .push         (alloc_push),
    .push_op      (alloc_op_q),
    .push_address (alloc_addr_q),
    .push_way     (alloc_way_q),
    .push_entry   (alloc_entry),
    .pop          (out_pop_q),
    .head_valid   (out_valid),
    .head_op      (out_op),
    .head_address (out_addr),
    .head_way     (out_way),
    .head_entry   (out_entry),
    .count        (out_queue_count)
  );

  corwen_probe_queue u_probe_queue (
    .clk              (clk),
    .rst              (rst_q),
    .scan_en          (scan_en),
    .deferred_push    (deferred_valid),
    .deferred_kind    (deferred_kind),
    .deferred_address (deferred_addr),
    .deferred_way     (deferred_way),
    .deferred_agent   (deferred_agent),
    .deferred_txn     (deferred_txn),
    .snoop_push       (snoop_probe_push),
    .snoop_kind       (snoop_probe_kind),
    .snoop_address    (snoop_probe_addr),
    .snoop_way        (snoop_probe_way),
    .snoop_agent      (snoop_probe_agent),
    .snoop_txn        (snoop_probe_txn),
    .credit_return    (probe_pop_q),
    .send_valid       (probe_valid),
    .send_kind        (probe_kind),
    .send_address     (probe_addr),
    .send_way         (probe_way),
    .send_agent       (probe_agent),
    .send_txn         (probe_txn),
    .sent             (probe_sent),
    .overflow         (probe_overflow)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  corwen_bank_regs u_regs (
    .clk                 (clk),
    .rst                 (rst_q),
    .csr_valid           (csr_valid_q),
    .csr_write           (csr_write_q),
    .csr_addr            (csr_addr_q),
    .csr_wdata           (csr_wdata_q),
    .csr_rvalid          (csr_rvalid),
    .csr_rdata           (csr_rdata),
    .init_done           (init_done),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .entries_used        (entries_used),
    .parity_event        (parity_event),
    .snoop_event         (snoop_event),
    .probe_event         (probe_sent),
    .forward_event       (forward_event),
    .overflow_event      (probe_overflow),
    .landing_error_event (landing_error),
    .protocol_event      (protocol_event),
    .inject_parity       (inject_parity),
    .inject_used         (inject_used)
  );

endmodule
