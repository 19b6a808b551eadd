// ============================================================================
// corwen_snoop_pipe.sv : tag lookup, response, tag update and landing step
// ============================================================================

module corwen_snoop_pipe
  import corwen_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           init_done,

  // Ordered request in the match stage
  input  logic                           snoop_valid,
  input  logic [1:0]                     snoop_op,
  input  logic                           snoop_own,
  input  logic [AGENT_W-1:0]             snoop_agent,
  input  logic [TXN_W-1:0]               snoop_txn,
  input  logic [WAY_W-1:0]               snoop_way,
  input  logic [MATCH_W-1:0]             snoop_addr,

  // Tag array
  output logic                           tag_read,
  output logic [SET_W-1:0]               tag_read_set,
  input  logic [WAYS-1:0][TAGWORD_W-1:0] tag_read_word,
  output logic [WAYS-1:0]                tag_write,
  output logic [SET_W-1:0]               tag_write_set,
  output logic [TAGWORD_W-1:0]           tag_write_word,

  // Pending table hit select
  input  logic                           hit,
  input  logic [ENTRY_W-1:0]             hit_entry,
  input  logic                           hit_forward,
  input  logic                           hit_invalidate,

  // Response
  output logic                           rsp_valid,
  output logic [RSP_W-1:0]               rsp_data,

  // Own GetM upgraded from O, entry freed
  output logic                           grant_free,
  output logic [ENTRY_W-1:0]             grant_entry,

  // Probes from the tag
  output logic                           probe_push,
  output logic [2:0]                     probe_kind,
  output logic [MATCH_W-1:0]             probe_addr,
  output logic [WAY_W-1:0]               probe_way,
  output logic [AGENT_W-1:0]             probe_agent,
  output logic [TXN_W-1:0]               probe_txn,

  // Forward payload writes
  output logic                           forward_write,
  output logic [ENTRY_W-1:0]             forward_write_entry,
  output logic [AGENT_W-1:0]             forward_write_agent,
  output logic [TXN_W-1:0]               forward_write_txn,

  // Landing and release steps
  input  logic                           fill_valid,
  input  logic [ENTRY_W-1:0]             fill_entry,
  input  logic [LINE_W-1:0]              fill_line,
  input  logic                           fwd_cap,
  input  logic                           release_request,
  input  logic [ENTRY_W-1:0]             release_entry,
  output logic                           step_valid,
  output logic                           step_land,
  output logic [ENTRY_W-1:0]             step_entry,
  output logic                           payload_read,
  output logic [ENTRY_W-1:0]             payload_read_entry,
  input  logic [PAYLOAD_W-1:0]           payload_read_data,
  input  logic                           decide_ok,
  input  logic                           decide_forward,
  input  logic                           decide_invalidate,
  output logic                           land_net,
  output logic [WAY_W-1:0]               decide_way,
  output logic [AGENT_W-1:0]             decide_agent,
  output logic [TXN_W-1:0]               decide_txn,

  // Landing decision
  output logic                           fwd_valid,
  output logic [LINE_W-1:0]              fwd_line,
  output logic [ENTRY_W-1:0]             fwd_entry,
  output logic [TXN_W-1:0]               fwd_l2id,
  output logic [1:0]                     fwd_state,
  output logic                           fwd_net,
  output logic [AGENT_W-1:0]             fwd_agent,
  output logic [TXN_W-1:0]               fwd_txn,

  // Registers
  input  logic                           inject_parity,
  output logic                           inject_used,
  output logic                           parity_event,
  output logic                           snoop_event,
  output logic                           forward_event,
  output logic                           protocol_event
);

  // ==========================================================================
  // Match stage
  // ==========================================================================
  logic snoop_live;

  assign snoop_live   = snoop_valid & init_done & (snoop_op != OP_RSVD);
  assign tag_read     = snoop_live;
  assign tag_read_set = snoop_addr[SET_W-1:0];

  // ==========================================================================
  // Compare stage
  // ==========================================================================
  logic               compare_clk;
  logic               compare_valid;
  logic               compare_live;
  logic [1:0]         compare_op;
  logic               compare_own;
  logic [AGENT_W-1:0] compare_agent;
  logic [TXN_W-1:0]   compare_txn;
  logic [WAY_W-1:0]   compare_way;
  logic [MATCH_W-1:0] compare_addr;
  logic [WAYS-1:0]    compare_bypass;
  logic [WAYS-1:0]    bypass_next;

  corwen_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (snoop_valid),
    .test_enable (scan_en),
    .gclk        (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_op     <= snoop_op;
    compare_own    <= snoop_own;
    compare_agent  <= snoop_agent;
    compare_txn    <= snoop_txn;
    compare_way    <= snoop_way;
    compare_addr   <= snoop_addr;
    compare_bypass <= bypass_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      compare_live  <= 1'b0;
    end else begin
      compare_valid <= snoop_valid;
      compare_live  <= snoop_live;
    end
  end

  // Way compare and parity
  logic [WAYS-1:0][TAGWORD_W-1:0] way_word;
  logic [WAYS-1:0][2:0]           way_state;
  logic [WAYS-1:0]                way_parity_bad;
  logic [WAYS-1:0]                way_tag_equal;
  logic [WAYS-1:0]                way_hit;
  logic [WAYS-1:0]                way_unused;
  logic [WAYS-1:0]                way_owned;
  logic [WAYS-1:0]                way_upgrade;
  logic [WAYS-1:0]                way_first;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign way_word[w]       = compare_bypass[w] ? tag_write_word : tag_read_word[w];
    assign way_state[w]      = way_word[w][TAG_W +: 3];
    assign way_parity_bad[w] = ^way_word[w];
    assign way_tag_equal[w]  = (way_word[w][TAG_W-1:0] == compare_addr[MATCH_W-1:SET_W]);
    assign way_hit[w]        = ~way_parity_bad[w] & way_tag_equal[w] & ~way_state[w][2] & (way_state[w][1:0] != 2'd0);
    assign way_unused[w]     = ~way_parity_bad[w] & way_tag_equal[w] & way_state[w][2];
    assign way_owned[w]      = way_hit[w] & way_state[w][1];
    assign way_upgrade[w]    = ~way_parity_bad[w] & way_tag_equal[w] & (way_state[w] == ST_O);
  end

  // Lowest hit way, a tie-break only
  always_comb begin
    way_first = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        way_first = '0;
        way_first[w] = 1'b1;
      end
    end
  end

  logic [WAY_W-1:0] compare_hit_way;
  logic             compare_hit_owned;

  for (genvar b = 0; b < WAY_W; b++) begin : g_hit_way
    logic [WAYS-1:0] ways_with_bit;

    for (genvar w = 0; w < WAYS; w++) begin : g_bit
      assign ways_with_bit[w] = ((w >> b) & 1) != 0;
    end

    assign compare_hit_way[b] = |(way_first & ways_with_bit);
  end

  assign compare_hit_owned = |(way_first & way_owned);

  // ==========================================================================
  // Resolve stage
  // ==========================================================================
  logic               resolve_clk;
  logic               resolve_valid;
  logic               resolve_live;
  logic [1:0]         resolve_op;
  logic               resolve_own;
  logic [AGENT_W-1:0] resolve_agent;
  logic [TXN_W-1:0]   resolve_txn;
  logic [WAY_W-1:0]   resolve_way;
  logic [MATCH_W-1:0] resolve_addr;
  logic               resolve_tag_hit;
  logic [WAY_W-1:0]   resolve_hit_way;
  logic               resolve_hit_owned;
  logic               resolve_way_owned;
  logic               resolve_way_upgrade;
  logic               resolve_parity;
  logic               resolve_unused;
  logic               resolve_entry_hit;
  logic [ENTRY_W-1:0] resolve_entry;
  logic               resolve_entry_forward;
  logic               resolve_entry_invalidate;

  corwen_clock_gate u_resolve_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gclk        (resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    resolve_op               <= compare_op;
    resolve_own              <= compare_own;
    resolve_agent            <= compare_agent;
    resolve_txn              <= compare_txn;
    resolve_way              <= compare_way;
    resolve_addr             <= compare_addr;
    resolve_tag_hit          <= |way_hit;
    resolve_hit_way          <= compare_hit_way;
    resolve_hit_owned        <= compare_hit_owned;
    resolve_way_owned        <= way_owned[compare_way];
    resolve_way_upgrade      <= way_upgrade[compare_way];
    resolve_parity           <= |way_parity_bad;
    resolve_unused           <= |way_unused;
    resolve_entry_hit        <= hit;
    resolve_entry            <= hit_entry;
    resolve_entry_forward    <= hit_forward;
    resolve_entry_invalidate <= hit_invalidate;
  end

  // The forward record is decided a cycle early to drive the payload write
  // port from a register.
  logic resolve_forward;

  always_ff @(posedge clk) begin
    if (rst) begin
      resolve_valid   <= 1'b0;
      resolve_live    <= 1'b0;
      resolve_forward <= 1'b0;
    end else begin
      resolve_valid   <= compare_valid;
      resolve_live    <= compare_live;
      resolve_forward <= compare_live & ~compare_own & ((compare_op == OP_GETS) | (compare_op == OP_GETM)) &
                         hit & ~hit_forward;
    end
  end

  logic is_gets;
  logic is_getm;
  logic is_putm;
  logic foreign;
  logic entry_case;
  logic tag_case;
  logic grant_case;

  assign is_gets    = (resolve_op == OP_GETS);
  assign is_getm    = (resolve_op == OP_GETM);
  assign is_putm    = (resolve_op == OP_PUTM);
  assign foreign    = resolve_live & ~resolve_own & ~is_putm;
  assign entry_case = foreign & resolve_entry_hit;
  assign tag_case   = foreign & ~resolve_entry_hit & resolve_tag_hit;
  assign grant_case = resolve_live & resolve_own & is_getm & resolve_way_upgrade;

  // Tag next state, written to one way in the next cycle
  logic [WAYS-1:0]      write_next;
  logic [WAY_W-1:0]     write_way;
  logic                 write_any;
  logic [2:0]           write_state;
  logic [TAG_W-1:0]     write_tag;
  logic [TAGWORD_W-1:0] write_word;

  always_comb begin
    write_any   = 1'b0;
    write_way   = resolve_way;
    write_state = ST_I;
    if (resolve_live && resolve_own) begin
      if (is_gets) begin
        write_any   = 1'b1;
        write_state = ST_O;
      end else if (is_getm) begin
        write_any   = 1'b1;
        write_state = ST_M;
      end else if (is_putm && resolve_way_owned) begin
        write_any   = 1'b1;
        write_state = ST_I;
      end
    end else if (foreign && resolve_tag_hit) begin
      write_way = resolve_hit_way;
      if (is_gets && resolve_hit_owned) begin
        write_any   = 1'b1;
        write_state = ST_S;
      end else if (is_getm) begin
        write_any   = 1'b1;
        write_state = ST_I;
      end
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_write_decode
    assign write_next[w] = write_any & (write_way == w[WAY_W-1:0]);
  end

  assign write_tag   = resolve_addr[MATCH_W-1:SET_W];
  assign write_word  = {(^{write_state, write_tag}) ^ inject_parity, write_state, write_tag};
  assign inject_used = write_any & inject_parity;

  // Response bits
  logic [RSP_W-1:0] response;

  always_comb begin
    response = '0;
    if (resolve_live) begin
      response[RSP_PARITY] = resolve_parity;
      if (resolve_own) begin
        response[RSP_OWN]   = 1'b1;
        response[RSP_OWNER] = (is_putm & resolve_way_owned) | grant_case;
      end else if (entry_case) begin
        if (!resolve_entry_forward) begin
          response[RSP_OWNER]    = 1'b1;
          response[RSP_DEFERRED] = 1'b1;
          response[RSP_SHARED]   = is_gets;
        end else if (!resolve_entry_invalidate) begin
          response[RSP_SHARED] = is_gets;
        end
      end else if (tag_case) begin
        response[RSP_SHARED] = is_gets;
        response[RSP_OWNER]  = resolve_hit_owned;
      end
    end
  end

  // Probes from the tag, own writebacks and upgrades
  always_comb begin
    probe_push  = 1'b0;
    probe_kind  = PROBE_INV;
    probe_way   = resolve_hit_way;
    probe_agent = resolve_agent;
    probe_txn   = resolve_txn;
    if (grant_case) begin
      probe_push  = 1'b1;
      probe_kind  = PROBE_GRANT;
      probe_way   = resolve_way;
      probe_agent = '0;
      probe_txn   = '0;
    end else if (resolve_live && resolve_own && is_putm) begin
      probe_push = 1'b1;
      probe_way  = resolve_way;
      if (resolve_way_owned) begin
        probe_kind = PROBE_WB;
      end else begin
        probe_kind  = PROBE_WB_CANCEL;
        probe_agent = '0;
        probe_txn   = '0;
      end
    end else if (tag_case) begin
      if (resolve_hit_owned) begin
        probe_push = 1'b1;
        probe_kind = is_getm ? PROBE_INV_SUPPLY : PROBE_SHARE;
      end else if (is_getm) begin
        probe_push  = 1'b1;
        probe_kind  = PROBE_INV;
        probe_agent = '0;
        probe_txn   = '0;
      end
    end
  end

  assign probe_addr = resolve_addr;

  // No landing follows an upgrade, so its entry is freed here
  assign grant_free  = grant_case;
  assign grant_entry = resolve_txn[ENTRY_W-1:0];

  // Forward recorded in the entry payload
  assign forward_write       = resolve_forward;
  assign forward_write_entry = resolve_entry;
  assign forward_write_agent = resolve_agent;
  assign forward_write_txn   = resolve_txn;

  // Events
  assign parity_event   = resolve_live & resolve_parity;
  assign snoop_event    = resolve_valid & ~resolve_own;
  assign forward_event  = forward_write;
  assign protocol_event = (resolve_valid & (resolve_op == OP_RSVD)) | (resolve_live & resolve_unused);

  // ==========================================================================
  // Response and tag write registers
  // ==========================================================================
  logic tag_write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_data  <= '0;
      tag_write <= '0;
    end else begin
      rsp_valid <= resolve_valid;
      rsp_data  <= response;
      tag_write <= write_next;
    end
  end

  corwen_clock_gate u_tag_write_gate (
    .clk         (clk),
    .enable      (write_any),
    .test_enable (scan_en),
    .gclk        (tag_write_clk)
  );

  always_ff @(posedge tag_write_clk) begin
    tag_write_set  <= resolve_addr[SET_W-1:0];
    tag_write_word <= write_word;
  end

  // A read in the cycle before a write to its set and way returns the old
  // word, and the compare takes the written word instead. The second term
  // covers a read that meets the write itself after an odd request spacing.
  logic set_equal_resolve;
  logic set_equal_write;

  assign set_equal_resolve = (snoop_addr[SET_W-1:0] == resolve_addr[SET_W-1:0]);
  assign set_equal_write   = (snoop_addr[SET_W-1:0] == tag_write_set);
  assign bypass_next       = (write_next & {WAYS{set_equal_resolve}}) | (tag_write & {WAYS{set_equal_write}});

  // ==========================================================================
  // Landing and release steps
  // ==========================================================================
  // A landing takes a cycle with no request in the match stage. It is forced
  // only when a second fill arrives behind a waiting one.
  logic               land_waiting;
  logic [ENTRY_W-1:0] land_waiting_entry;
  logic [LINE_W-1:0]  land_waiting_line;
  logic               land_candidate;
  logic               land_go;
  logic [ENTRY_W-1:0] land_entry;
  logic [LINE_W-1:0]  land_line;

  assign land_candidate = land_waiting | fill_valid;
  assign land_go        = land_candidate & (~snoop_valid | (land_waiting & fill_valid));
  assign land_entry     = land_waiting ? land_waiting_entry : fill_entry;
  assign land_line      = land_waiting ? land_waiting_line : fill_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      land_waiting <= 1'b0;
    end else if (land_go) begin
      land_waiting <= land_waiting & fill_valid;
    end else begin
      land_waiting <= land_candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid && (land_go || !land_waiting)) begin
      land_waiting_entry <= fill_entry;
      land_waiting_line  <= fill_line;
    end
  end

  assign step_valid = land_go | release_request;
  assign step_land  = land_go;
  assign step_entry = land_go ? land_entry : release_entry;

  // Payload read in the next cycle, decision in the one after
  logic [1:0]         stage_valid;
  logic [1:0]         stage_land;
  logic [ENTRY_W-1:0] stage1_entry;
  logic [ENTRY_W-1:0] stage2_entry;
  logic [LINE_W-1:0]  stage1_line;
  logic [LINE_W-1:0]  stage2_line;

  // The pending table keeps the same step stages for its decision: keep
  // stops synthesis from merging the two copies.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], step_valid};
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stage_land   <= {stage_land[0], step_land};
    stage1_entry <= step_entry;
    stage2_entry <= stage1_entry;
    stage1_line  <= land_line;
    stage2_line  <= stage1_line;
  end

  assign payload_read       = stage_valid[0];
  assign payload_read_entry = stage1_entry;

  // Payload bypass: forward writes in the read cycle and the one after
  logic               previous_write;
  logic [ENTRY_W-1:0] previous_entry;
  logic [AGENT_W-1:0] previous_agent;
  logic [TXN_W-1:0]   previous_txn;
  logic               bypass_now;
  logic               bypass_previous;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_write <= 1'b0;
    end else begin
      previous_write <= forward_write;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_write) begin
      previous_entry <= forward_write_entry;
      previous_agent <= forward_write_agent;
      previous_txn   <= forward_write_txn;
    end
  end

  assign bypass_now      = forward_write & (forward_write_entry == stage2_entry);
  assign bypass_previous = previous_write & (previous_entry == stage2_entry);

  logic [AGENT_W-1:0] stored_agent;
  logic [TXN_W-1:0]   stored_txn;

  assign stored_agent = payload_read_data[PAY_AGENT_LO +: AGENT_W];
  assign stored_txn   = payload_read_data[PAY_TXN_LO +: TXN_W];
  assign decide_way   = payload_read_data[PAY_WAY_LO +: WAY_W];

  always_comb begin
    if (bypass_now) begin
      decide_agent = forward_write_agent;
      decide_txn   = forward_write_txn;
    end else if (bypass_previous) begin
      decide_agent = previous_agent;
      decide_txn   = previous_txn;
    end else begin
      decide_agent = stored_agent;
      decide_txn   = stored_txn;
    end
  end

  // Landing decision
  logic       land_decide;
  logic       own_getm;
  logic [1:0] fill_state;

  assign land_decide = stage_valid[1] & stage_land[1] & decide_ok;
  assign own_getm    = (payload_read_data[PAY_OP_LO +: 2] == OP_GETM);
  assign land_net    = ~own_getm & decide_forward & ~fwd_cap;
  assign fill_state  = land_net ? (decide_invalidate ? ST_I[1:0] : ST_S[1:0]) : (own_getm ? ST_M[1:0] : ST_O[1:0]);

  logic fwd_clk;

  corwen_clock_gate u_fwd_gate (
    .clk         (clk),
    .enable      (land_decide),
    .test_enable (scan_en),
    .gclk        (fwd_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_valid <= 1'b0;
    end else begin
      fwd_valid <= land_decide;
    end
  end

  always_ff @(posedge fwd_clk) begin
    fwd_line  <= stage2_line;
    fwd_entry <= stage2_entry;
    fwd_l2id  <= payload_read_data[PAY_L2ID_LO +: TXN_W];
    fwd_state <= fill_state;
    fwd_net   <= land_net;
    fwd_agent <= decide_agent;
    fwd_txn   <= decide_txn;
  end

endmodule
