// ============================================================================
// corwen_pending_table.sv : pending entries, address match and release
// ============================================================================

module corwen_pending_table
  import corwen_pkg::*;
#(
  parameter int ENTRIES = 64,
  parameter int COPIES  = (ENTRIES + MATCH_GROUP - 1) / MATCH_GROUP
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           init_done,

  // Ordered request in the match stage
  input  logic                           snoop_valid,
  input  logic [1:0]                     snoop_op,
  input  logic                           snoop_own,
  input  logic [ENTRY_W-1:0]             snoop_entry,
  input  logic [COPIES-1:0][MATCH_W-1:0] match_address,

  // Hit select, one cycle after the match
  output logic                           hit,
  output logic [ENTRY_W-1:0]             hit_entry,
  output logic                           hit_forward,
  output logic                           hit_invalidate,

  // Own GetM upgraded from O, two cycles after its match
  input  logic                           grant_free,
  input  logic [ENTRY_W-1:0]             grant_entry,

  // Allocation
  input  logic                           alloc_valid,
  input  logic [1:0]                     alloc_op,
  input  logic [MATCH_W-1:0]             alloc_addr,
  input  logic [WAY_W-1:0]               alloc_way,
  input  logic [TXN_W-1:0]               alloc_l2id,
  input  logic [3:0]                     out_queue_count,
  output logic                           alloc_ready,
  output logic                           alloc_push,
  output logic [ENTRY_W-1:0]             alloc_entry,

  // Payload writes
  input  logic                           forward_write,
  input  logic [ENTRY_W-1:0]             forward_write_entry,
  input  logic [AGENT_W-1:0]             forward_write_agent,
  input  logic [TXN_W-1:0]               forward_write_txn,
  output logic                           payload_write,
  output logic [ENTRY_W-1:0]             payload_write_entry,
  output logic [PAYLOAD_W-1:0]           payload_write_data,
  output logic [PAYLOAD_W-1:0]           payload_write_mask,

  // Landing and release steps
  input  logic                           fill_done,
  input  logic [ENTRY_W-1:0]             fill_done_entry,
  output logic                           release_request,
  output logic [ENTRY_W-1:0]             release_entry,
  input  logic                           step_valid,
  input  logic                           step_land,
  input  logic [ENTRY_W-1:0]             step_entry,
  output logic                           decide_ok,
  output logic                           decide_forward,
  output logic                           decide_invalidate,
  input  logic                           land_net,
  input  logic [WAY_W-1:0]               decide_way,
  input  logic [AGENT_W-1:0]             decide_agent,
  input  logic [TXN_W-1:0]               decide_txn,

  // Deferred probes
  output logic                           deferred_valid,
  output logic [2:0]                     deferred_kind,
  output logic [MATCH_W-1:0]             deferred_address,
  output logic [WAY_W-1:0]               deferred_way,
  output logic [AGENT_W-1:0]             deferred_agent,
  output logic [TXN_W-1:0]               deferred_txn,

  output logic [ENTRY_W:0]               entries_used,
  output logic                           landing_error
);

  localparam int GROUPS     = (ENTRIES + 7) / 8;
  localparam int FIFO_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  // valid ordered landed: 000 free, 100 allocated, 110 ordered, 111 landed,
  // 101 released and waiting for its decision
  logic [ENTRIES-1:0]              entry_valid;
  logic [ENTRIES-1:0]              entry_ordered;
  logic [ENTRIES-1:0]              entry_landed;
  logic [ENTRIES-1:0]              entry_forward;
  logic [ENTRIES-1:0]              entry_invalidate;
  logic [ENTRIES-1:0]              entry_served;
  logic [ENTRIES-1:0]              entry_fill_invalid;
  logic [ENTRIES-1:0][MATCH_W-1:0] entry_address;

  // --------------------------------------------------------------------------
  // Match
  // --------------------------------------------------------------------------
  logic               snoop_live;
  logic [ENTRIES-1:0] grant_onehot;
  logic [ENTRIES-1:0] match_enable;
  logic [ENTRIES-1:0] match;

  assign snoop_live = snoop_valid & init_done & (snoop_op != OP_RSVD);

  // An upgraded entry is still ORDERED in the cycle of its free, which is
  // the next request's match, so it is kept out of that match. The term
  // comes from flops and meets the address compare only at its last gate.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    assign grant_onehot[e] = grant_free & (grant_entry == e[ENTRY_W-1:0]);
    assign match_enable[e] = entry_ordered[e] & ~grant_onehot[e];
    assign match[e]        = match_enable[e] & (entry_address[e] == match_address[e / MATCH_GROUP]);
  end

  // --------------------------------------------------------------------------
  // Update stage
  // --------------------------------------------------------------------------
  logic               update_clk;
  logic [ENTRIES-1:0] hit_vector;
  logic               update_lookup;
  logic               update_foreign;
  logic               update_own;
  logic               update_getm;
  logic               update_putm;
  logic [ENTRY_W-1:0] update_entry;

  corwen_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (snoop_valid),
    .test_enable (scan_en),
    .gclk        (update_clk)
  );

  always_ff @(posedge update_clk) begin
    hit_vector   <= match;
    update_getm  <= (snoop_op == OP_GETM);
    update_putm  <= (snoop_op == OP_PUTM);
    update_entry <= snoop_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_lookup  <= 1'b0;
      update_foreign <= 1'b0;
      update_own     <= 1'b0;
    end else begin
      update_lookup  <= snoop_live & ~snoop_own;
      update_foreign <= snoop_live & ~snoop_own & (snoop_op != OP_PUTM);
      update_own     <= snoop_live & snoop_own;
    end
  end

  // Hit select from the registered hit vector. No other request reaches the
  // table between the match and this cycle, which leaves the flags as the
  // match saw them.
  logic [ENTRIES-1:0][ENTRY_W-1:0] hit_term;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_hit_term
    assign hit_term[e] = {ENTRY_W{hit_vector[e]}} & ENTRY_W'(e);
  end

  always_comb begin
    hit_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      hit_entry = hit_entry | hit_term[e];
    end
  end

  assign hit            = update_lookup & (|hit_vector);
  assign hit_forward    = |(hit_vector & entry_forward);
  assign hit_invalidate = |(hit_vector & entry_invalidate);

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------
  logic [ENTRY_W-1:0]         alloc_index;
  logic                       alloc_found;
  logic                       alloc_go;
  logic [ENTRIES-1:0]         alloc_select;
  logic [GROUPS*8-1:0]        free_next;
  logic [GROUPS-1:0]          group_any;
  logic [GROUPS-1:0][2:0]     group_index;
  logic [ENTRY_W-1:0]         free_index;
  logic                       free_found;

  assign alloc_go    = alloc_valid & alloc_found;
  assign alloc_push  = alloc_go;
  assign alloc_entry = alloc_index;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_alloc_select
    assign alloc_select[e] = alloc_go & (alloc_index == e[ENTRY_W-1:0]);
  end

  // Next free entry, found a cycle ahead in groups of eight
  assign free_next = {{(GROUPS*8-ENTRIES){1'b0}}, ~entry_valid & ~alloc_select};

  for (genvar g = 0; g < GROUPS; g++) begin : g_free_group
    logic [7:0] group_free;

    assign group_free   = free_next[g*8 +: 8];
    assign group_any[g] = |group_free;

    always_comb begin
      casez (group_free)
        8'b???????1: group_index[g] = 3'd0;
        8'b??????10: group_index[g] = 3'd1;
        8'b?????100: group_index[g] = 3'd2;
        8'b????1000: group_index[g] = 3'd3;
        8'b???10000: group_index[g] = 3'd4;
        8'b??100000: group_index[g] = 3'd5;
        8'b?1000000: group_index[g] = 3'd6;
        default:     group_index[g] = 3'd7;
      endcase
    end
  end

  always_comb begin
    free_index = '0;
    free_found = 1'b0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        free_index = ENTRY_W'(g * 8) | {{(ENTRY_W-3){1'b0}}, group_index[g]};
        free_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_index <= '0;
      alloc_found <= 1'b0;
    end else begin
      alloc_index <= free_index;
      alloc_found <= free_found;
    end
  end

  // --------------------------------------------------------------------------
  // Allocation payload writes wait behind forward writes
  // --------------------------------------------------------------------------
  localparam int FIFO_ROW_W = ENTRY_W + TXN_W + 2 + WAY_W;

  logic [FIFO_DEPTH-1:0][FIFO_ROW_W-1:0] fifo_row;
  logic [1:0]                            fifo_write_pointer;
  logic [1:0]                            fifo_read_pointer;
  logic [2:0]                            fifo_count;
  logic                                  fifo_empty;
  logic                                  fifo_push;
  logic                                  fifo_pop;
  logic [FIFO_ROW_W-1:0]                 alloc_row;
  logic [FIFO_ROW_W-1:0]                 write_row;
  logic [ENTRY_W-1:0]                    write_row_entry;
  logic [TXN_W-1:0]                      write_row_l2id;
  logic [1:0]                            write_row_op;
  logic [WAY_W-1:0]                      write_row_way;

  assign fifo_empty = (fifo_count == 3'd0);
  assign alloc_row  = {alloc_index, alloc_l2id, alloc_op, alloc_way};
  assign fifo_pop   = ~forward_write & ~fifo_empty;
  assign fifo_push  = alloc_go & (forward_write | ~fifo_empty);
  assign write_row  = fifo_empty ? alloc_row : fifo_row[fifo_read_pointer];

  assign {write_row_entry, write_row_l2id, write_row_op, write_row_way} = write_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo_count         <= '0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + {1'b0, fifo_push};
      fifo_read_pointer  <= fifo_read_pointer + {1'b0, fifo_pop};
      fifo_count         <= fifo_count + {2'b00, fifo_push} - {2'b00, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_row[fifo_write_pointer] <= alloc_row;
    end
  end

  always_comb begin
    payload_write_data = '0;
    if (forward_write) begin
      payload_write_entry                                = forward_write_entry;
      payload_write_mask                                 = PAY_FORWARD_MASK;
      payload_write_data[PAY_AGENT_LO +: AGENT_W]        = forward_write_agent;
      payload_write_data[PAY_TXN_LO +: TXN_W]            = forward_write_txn;
    end else begin
      payload_write_entry                                = write_row_entry;
      payload_write_mask                                 = PAY_ALLOC_MASK;
      payload_write_data[PAY_L2ID_LO +: TXN_W]           = write_row_l2id;
      payload_write_data[PAY_OP_LO +: 2]                 = write_row_op;
      payload_write_data[PAY_WAY_LO +: WAY_W]            = write_row_way;
    end
  end

  assign payload_write = forward_write | ~fifo_empty | alloc_go;

  // --------------------------------------------------------------------------
  // Allocation ready
  // --------------------------------------------------------------------------
  // Two allocations can still arrive under the ready already driven, so the
  // flag is raised only with room for those, the one in hand and one more.
  logic       ready_previous;
  logic [1:0] reserve;
  logic       entry_room;
  logic       queue_room;
  logic       fifo_room;

  assign reserve    = {1'b0, alloc_valid} + {1'b0, alloc_ready} + {1'b0, ready_previous};
  assign entry_room = ({1'b0, entries_used} + {{(ENTRY_W-1){1'b0}}, reserve}) < (ENTRY_W+2)'(ENTRIES);
  assign queue_room = (out_queue_count + {2'b00, reserve}) < 4'(OUT_QUEUE_DEPTH);
  assign fifo_room  = ({1'b0, fifo_count} + {2'b00, reserve}) < 4'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ready    <= 1'b0;
      ready_previous <= 1'b0;
    end else begin
      alloc_ready    <= init_done & entry_room & queue_room & fifo_room;
      ready_previous <= alloc_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Release requests from fill_done
  // --------------------------------------------------------------------------
  logic               release_waiting;
  logic [ENTRY_W-1:0] release_waiting_entry;
  logic               release_granted;

  assign release_request = release_waiting | fill_done;
  assign release_entry   = release_waiting ? release_waiting_entry : fill_done_entry;
  assign release_granted = step_valid & ~step_land;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_waiting <= 1'b0;
    end else if (release_granted) begin
      release_waiting <= release_waiting & fill_done;
    end else begin
      release_waiting <= release_waiting | fill_done;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_done && (release_granted || !release_waiting)) begin
      release_waiting_entry <= fill_done_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Step legality and decision stages
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] step_onehot;
  logic               step_ordered;
  logic               step_landed;
  logic               step_legal;
  logic [1:0]         stage_valid;
  logic [1:0]         stage_land;
  logic [1:0]         stage_ok;
  logic [ENTRY_W-1:0] stage1_entry;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_step_onehot
    assign step_onehot[e] = (step_entry == e[ENTRY_W-1:0]);
  end

  assign step_ordered  = |(step_onehot & entry_ordered);
  assign step_landed   = |(step_onehot & entry_landed);
  assign step_legal    = step_ordered & (step_land ? ~step_landed : step_landed);
  assign landing_error = step_valid & step_land & ~step_legal;

  // The snoop pipeline keeps the same step stages for its payload read. Each
  // copy stays beside the logic that it feeds: keep stops synthesis from
  // merging them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], step_valid};
    end
  end

  // The decision stage holds its entry decoded
  logic [ENTRIES-1:0] stage1_onehot;
  logic [ENTRIES-1:0] decide_onehot;
  logic               decide_served;
  logic               decide_fill_invalid;
  logic               decide_land;
  logic               decide_release;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_stage1_onehot
    assign stage1_onehot[e] = (stage1_entry == e[ENTRY_W-1:0]);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stage_land    <= {stage_land[0], step_land};
    stage_ok      <= {stage_ok[0], step_legal};
    stage1_entry  <= step_entry;
    decide_onehot <= stage1_onehot;
  end

  assign decide_ok           = stage_ok[1];
  assign decide_forward      = |(decide_onehot & entry_forward);
  assign decide_invalidate   = |(decide_onehot & entry_invalidate);
  assign decide_served       = |(decide_onehot & entry_served);
  assign decide_fill_invalid = |(decide_onehot & entry_fill_invalid);
  assign decide_land         = stage_valid[1] & stage_land[1] & stage_ok[1];
  assign decide_release      = stage_valid[1] & ~stage_land[1] & stage_ok[1];

  // --------------------------------------------------------------------------
  // Deferred probe at release, registered toward the probe queue
  // --------------------------------------------------------------------------
  logic               supply;
  logic               late_invalidate;
  logic               deferred_next;
  logic [MATCH_W-1:0] decide_address;
  logic               deferred_clk;

  assign supply          = decide_forward & ~decide_served;
  assign late_invalidate = decide_served & decide_invalidate & ~decide_fill_invalid;
  assign deferred_next   = decide_release & (supply | late_invalidate);

  always_comb begin
    decide_address = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      decide_address = decide_address | ({MATCH_W{decide_onehot[e]}} & entry_address[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      deferred_valid <= 1'b0;
    end else begin
      deferred_valid <= deferred_next;
    end
  end

  corwen_clock_gate u_deferred_gate (
    .clk         (clk),
    .enable      (deferred_next),
    .test_enable (scan_en),
    .gclk        (deferred_clk)
  );

  always_ff @(posedge deferred_clk) begin
    deferred_kind    <= ~supply ? PROBE_INV : (decide_invalidate ? PROBE_INV_SUPPLY : PROBE_SHARE);
    deferred_address <= decide_address;
    deferred_way     <= decide_way;
    deferred_agent   <= supply ? decide_agent : '0;
    deferred_txn     <= supply ? decide_txn : '0;
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] own_free;
  logic [ENTRIES-1:0] grant_select;
  logic               putm_free;
  logic               grant_release;

  assign putm_free     = |own_free;
  assign grant_release = |grant_select;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic address_clk;
    logic own_select;
    logic hit_select;
    logic land_select;
    logic release_select;
    logic land_decide_select;
    logic release_decide_select;

    assign own_select            = update_own & (update_entry == e[ENTRY_W-1:0]) &
                                   entry_valid[e] & ~entry_ordered[e] & ~entry_landed[e];
    assign hit_select            = update_foreign & hit_vector[e];
    assign land_select           = step_valid & step_land & step_onehot[e] & entry_ordered[e] & ~entry_landed[e];
    assign release_select        = step_valid & ~step_land & step_onehot[e] & entry_ordered[e] & entry_landed[e];
    assign land_decide_select    = decide_land & decide_onehot[e];
    assign release_decide_select = decide_release & decide_onehot[e];
    assign own_free[e]           = own_select & update_putm;
    assign grant_select[e]       = grant_onehot[e] & entry_ordered[e] & ~entry_landed[e];

    corwen_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (alloc_select[e]),
      .test_enable (scan_en),
      .gclk        (address_clk)
    );

    logic [MATCH_W-1:0] address;

    always_ff @(posedge address_clk) begin
      address <= alloc_addr;
    end

    assign entry_address[e] = address;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[e]   <= 1'b0;
        entry_ordered[e] <= 1'b0;
        entry_landed[e]  <= 1'b0;
      end else begin
        if (alloc_select[e]) begin
          entry_valid[e]   <= 1'b1;
          entry_ordered[e] <= 1'b0;
          entry_landed[e]  <= 1'b0;
        end
        if (own_select) begin
          if (update_putm) begin
            entry_valid[e] <= 1'b0;
          end else begin
            entry_ordered[e] <= 1'b1;
          end
        end
        if (land_select) begin
          entry_landed[e] <= 1'b1;
        end
        if (release_select) begin
          entry_ordered[e] <= 1'b0;
        end
        if (grant_select[e]) begin
          entry_valid[e]   <= 1'b0;
          entry_ordered[e] <= 1'b0;
        end
        if (release_decide_select) begin
          entry_valid[e]  <= 1'b0;
          entry_landed[e] <= 1'b0;
        end
      end
    end

    // Flags need no reset because allocation clears them
    always_ff @(posedge clk) begin
      if (alloc_select[e]) begin
        entry_forward[e]      <= 1'b0;
        entry_invalidate[e]   <= 1'b0;
        entry_served[e]       <= 1'b0;
        entry_fill_invalid[e] <= 1'b0;
      end else begin
        if (hit_select) begin
          entry_forward[e] <= 1'b1;
          if (update_getm) begin
            entry_invalidate[e] <= 1'b1;
          end
        end
        if (land_decide_select) begin
          entry_served[e]       <= land_net;
          entry_fill_invalid[e] <= land_net & entry_invalidate[e];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entries in use
  // --------------------------------------------------------------------------
  // Frees are counted a cycle late to keep the entry decode out of the
  // counter. The count then reads high for a cycle, which can only hold
  // alloc_ready low for that cycle.
  logic [1:0] freed;

  always_ff @(posedge clk) begin
    if (rst) begin
      freed        <= '0;
      entries_used <= '0;
    end else begin
      freed        <= {1'b0, putm_free} + {1'b0, grant_release} + {1'b0, decide_release};
      entries_used <= entries_used + {{ENTRY_W{1'b0}}, alloc_go} - {{(ENTRY_W-1){1'b0}}, freed};
    end
  end

endmodule
