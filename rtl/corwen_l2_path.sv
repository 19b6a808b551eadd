// ============================================================================
// corwen_l2_path.sv : L2 data ports, probe beats and network data out
// ============================================================================

module corwen_l2_path
  import corwen_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        phase,
  input  logic                        init_done,

  input  logic                        l2_din_valid,
  input  logic [BEAT_W-1:0]           l2_din,
  output logic                        l2_din_ready,

  output logic                        net_dout_valid,
  output logic [BEAT_W-1:0]           net_dout,
  input  logic                        net_dout_credit,

  output logic                        l2_dout_valid,
  output logic [BEAT_W-1:0]           l2_dout,
  input  logic                        l2_dout_ready,

  input  logic [3:0]                  probe_valid,
  input  logic [3:0][2:0]             probe_kind,
  input  logic [3:0][MATCH_W-1:0]     probe_addr,
  input  logic [3:0][WAY_W-1:0]       probe_way,
  input  logic [3:0][AGENT_W-1:0]     probe_agent,
  input  logic [3:0][TXN_W-1:0]       probe_txn,
  output logic [3:0]                  probe_pop,
  output logic                        probe_overflow,

  input  logic                        beat_fill,
  input  logic                        beat_forward,
  input  logic                        beat_last,
  input  logic [BEAT_W-1:0]           beat_data,
  input  logic [1:0]                  beat_bank,
  input  logic [ENTRY_W-1:0]          beat_entry,
  output logic                        fill_beat_loaded,
  output logic                        net_issue_ok,
  input  logic                        net_issue,

  output logic [3:0]                  fill_done,
  output logic [ENTRY_W-1:0]          fill_done_entry,
  output logic                        fill_delivered
);

  localparam int FILL_DEPTH  = 6;
  localparam int NET_CREDITS = 64;

  // Probe record {check, kind, addr, way, agent, txn}
  localparam int PROBE_W = CHECK_W + 3 + MATCH_W + WAY_W + AGENT_W + TXN_W;
  // Fill FIFO record {beat, last, bank, entry}
  localparam int FILL_W  = BEAT_W + 1 + 2 + ENTRY_W;

  // ==========================================================================
  // L2 data in: port register and beat 0 staging
  // ==========================================================================
  // A line leaves on net_dout only when both beats are here, because the L2
  // may pause between its beats and net_dout may not.
  logic              din_ready_q;
  logic              din_valid_q;
  logic              din_second_q;
  logic              din_expect_second_q;
  logic [BEAT_W-1:0] din_data_q;
  logic              din_clk;
  logic              din_accept;

  logic              stage_valid_q;
  logic [BEAT_W-1:0] stage_data_q;
  logic              stage_clk;
  logic              stage_start_q;
  logic              send_second_q;

  logic              move_to_stage;
  logic              line_ready;
  logic              din_leaves;
  logic              din_valid_next;
  logic              din_second_next;
  logic              stage_valid_next;

  assign din_accept    = l2_din_valid & din_ready_q;
  assign move_to_stage = din_valid_q & ~din_second_q & ~stage_valid_q;
  assign line_ready    = din_valid_q & din_second_q & stage_valid_q & ~send_second_q;
  assign din_leaves    = move_to_stage | send_second_q;

  assign din_valid_next   = (din_valid_q & ~din_leaves) | din_accept;
  assign din_second_next  = din_accept ? din_expect_second_q : din_second_q;
  assign stage_valid_next = (stage_valid_q & ~stage_start_q) | move_to_stage;

  corwen_clock_gate u_cg_din (
    .clk         (clk),
    .enable      (din_accept),
    .test_enable (scan_en),
    .gclk        (din_clk)
  );

  corwen_clock_gate u_cg_stage (
    .clk         (clk),
    .enable      (move_to_stage),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge din_clk) begin
    din_data_q   <= l2_din;
    din_second_q <= din_expect_second_q;
  end

  always_ff @(posedge stage_clk) begin
    stage_data_q <= din_data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      din_ready_q         <= 1'b0;
      din_valid_q         <= 1'b0;
      din_expect_second_q <= 1'b0;
      stage_valid_q       <= 1'b0;
      send_second_q       <= 1'b0;
    end else begin
      din_valid_q   <= din_valid_next;
      // No beat is taken in reset, during BIST or the init sweep
      din_ready_q   <= ~din_valid_next & init_done;
      stage_valid_q <= stage_valid_next;
      send_second_q <= stage_start_q;
      if (din_accept) begin
        din_expect_second_q <= ~din_expect_second_q;
      end
    end
  end

  assign l2_din_ready = din_ready_q;

  // ==========================================================================
  // Network data out
  // ==========================================================================
  // Every line takes an even/odd pair of load cycles. A buffer forward chosen
  // in even cycle d loads in d+4 and d+5, and a staged L2 line starts only in
  // an even cycle not taken by such a forward.
  logic       credit_in_q;
  logic [6:0] credit_q;
  logic [6:0] credit_next;
  logic [2:0] issue_delay_q;
  logic       turn_stage_q;
  logic       credit_add;
  logic       line_ready_next;
  logic       stage_start_next;

  // The counter holds at most one credit per line the network can take
  assign credit_add   = credit_in_q & (credit_q != 7'(NET_CREDITS));
  // Forwards and staged lines both start in even cycles, so a staged line
  // that starts holds back its own credit from a forward chosen beside it.
  assign credit_next  = credit_q + {6'd0, credit_add} - {6'd0, net_issue} - {6'd0, stage_start_q};
  assign net_issue_ok = (credit_q > {6'd0, stage_start_q}) & ~turn_stage_q;

  // The start of a staged line is decided a cycle ahead from the next state
  // of its conditions, so the 288 bits of the net_dout mux select from a flop.
  // The buffer's phase toggles in every cycle out of reset.
  assign line_ready_next  = din_valid_next & din_second_next & stage_valid_next & ~stage_start_q;
  assign stage_start_next = phase & line_ready_next & (credit_next != 7'd0) & ~issue_delay_q[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in_q   <= 1'b0;
      credit_q      <= 7'd0;
      issue_delay_q <= 3'd0;
      turn_stage_q  <= 1'b0;
      stage_start_q <= 1'b0;
    end else begin
      credit_in_q   <= net_dout_credit;
      issue_delay_q <= {issue_delay_q[1:0], net_issue};
      credit_q      <= credit_next;
      stage_start_q <= stage_start_next;
      if (stage_start_q) begin
        turn_stage_q <= 1'b0;
      end else if (net_issue && line_ready) begin
        turn_stage_q <= 1'b1;
      end
    end
  end

  logic              net_load;
  logic [BEAT_W-1:0] net_next;
  logic              net_out_valid_q;
  logic [BEAT_W-1:0] net_out_q;
  logic              net_out_clk;

  assign net_load = beat_forward | stage_start_q | send_second_q;
  assign net_next = ({BEAT_W{beat_forward}} & beat_data)
                  | ({BEAT_W{stage_start_q}} & stage_data_q)
                  | ({BEAT_W{send_second_q}} & din_data_q);

  corwen_clock_gate u_cg_net_out (
    .clk         (clk),
    .enable      (net_load),
    .test_enable (scan_en),
    .gclk        (net_out_clk)
  );

  always_ff @(posedge net_out_clk) begin
    net_out_q <= net_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      net_out_valid_q <= 1'b0;
    end else begin
      net_out_valid_q <= net_load;
    end
  end

  assign net_dout_valid = net_out_valid_q;
  assign net_dout       = net_out_q;

  // ==========================================================================
  // Output buffer state
  // ==========================================================================
  // The l2_dout register has a skid register behind it. A beat moves out of
  // the probe FIFOs or the fill path whenever the skid register is empty, so
  // l2_dout_ready reaches only the two valid flops, the clock gates and the
  // completion flops.
  logic skid_valid_q;
  logic offer_probe;
  logic offer_fill;
  logic offer;
  logic offer_moves;

  assign offer_moves = offer & ~skid_valid_q;

  // ==========================================================================
  // Probe FIFOs
  // ==========================================================================
  // A bank pushes only against one of its four credits, so its FIFO is
  // written straight from the bank's pins and never refuses a push. The check
  // bits are coded on the way in, so the read side is a plain mux.
  localparam int PROBE_DEPTH = PROBE_CREDITS;

  logic [3:0]             probe_pick_q;
  logic [3:0]             probe_leave;
  logic [3:0]             probe_full;
  logic [3:0]             probe_waiting_next;
  logic [3:0][BEAT_W-1:0] probe_bank_beat;
  logic [3:0]             probe_pop_q;
  logic                   probe_overflow_q;

  for (genvar bank = 0; bank < 4; bank++) begin : g_probe_bank
    logic [2:0]                          count_q;
    logic [2:0]                          count_next;
    logic [PROBE_DEPTH-1:0]              wptr_q;
    logic [PROBE_DEPTH-1:0]              rptr_q;
    logic                                write;
    logic [DATA_W-1:0]                   payload;
    logic [CHECK_W-1:0]                  check;
    logic [PROBE_W-1:0]                  record;
    logic [PROBE_DEPTH-1:0][PROBE_W-1:0] slot_data;
    logic [PROBE_W-1:0]                  head;

    // A push into a full FIFO breaks the credit rule, so it is dropped and reported
    assign probe_full[bank]  = count_q[2];
    assign write             = probe_valid[bank] & ~probe_full[bank];
    assign probe_leave[bank] = probe_pick_q[bank] & ~skid_valid_q;

    assign count_next               = count_q + {2'd0, write} - {2'd0, probe_leave[bank]};
    assign probe_waiting_next[bank] = count_next != 3'd0;

    // data[39:0] = PA[45:6], data[42:40] = kind, data[45:43] = way
    assign payload = {{(DATA_W - 46){1'b0}}, probe_way[bank], probe_kind[bank], probe_addr[bank], 2'(bank)};

    corwen_secded_enc u_code (
      .data  (payload),
      .check (check)
    );

    assign record = {check, probe_kind[bank], probe_addr[bank], probe_way[bank], probe_agent[bank], probe_txn[bank]};

    for (genvar slot = 0; slot < PROBE_DEPTH; slot++) begin : g_slot
      logic               slot_clk;
      logic [PROBE_W-1:0] slot_q;

      corwen_clock_gate u_cg_slot (
        .clk         (clk),
        .enable      (write & wptr_q[slot]),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q <= record;
      end

      assign slot_data[slot] = slot_q;
    end

    always_comb begin
      head = '0;
      for (int slot = 0; slot < PROBE_DEPTH; slot++) begin
        head = head | ({PROBE_W{rptr_q[slot]}} & slot_data[slot]);
      end
    end

    logic [CHECK_W-1:0] head_check;
    logic [2:0]         head_kind;
    logic [MATCH_W-1:0] head_addr;
    logic [WAY_W-1:0]   head_way;
    logic [AGENT_W-1:0] head_agent;
    logic [TXN_W-1:0]   head_txn;

    assign {head_check, head_kind, head_addr, head_way, head_agent, head_txn} = head;

    assign probe_bank_beat[bank] = {1'b0, 2'b00, head_txn, head_agent, BEAT_PROBE, 1'b0, head_check,
                                    {(DATA_W - 46){1'b0}}, head_way, head_kind, head_addr, 2'(bank)};

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q <= 3'd0;
        wptr_q  <= PROBE_DEPTH'(1);
        rptr_q  <= PROBE_DEPTH'(1);
      end else begin
        if (write) begin
          wptr_q <= {wptr_q[PROBE_DEPTH-2:0], wptr_q[PROBE_DEPTH-1]};
        end
        if (probe_leave[bank]) begin
          rptr_q <= {rptr_q[PROBE_DEPTH-2:0], rptr_q[PROBE_DEPTH-1]};
        end
        count_q <= count_next;
      end
    end
  end

  // ==========================================================================
  // Fill FIFO
  // ==========================================================================
  // Six beats cover the read pipeline at one line every two cycles. The
  // buffer reserves two places per fill before it reads the line, and a beat
  // that finds the FIFO empty and its turn free goes past it.
  logic [FILL_DEPTH-1:0][FILL_W-1:0] fill_mem;
  logic [2:0]                        fill_count_q;
  logic [2:0]                        fill_count_next;
  logic [FILL_DEPTH-1:0]             fill_wptr_q;
  logic [FILL_DEPTH-1:0]             fill_rptr_q;
  logic [FILL_W-1:0]                 fill_in;
  logic [FILL_W-1:0]                 fifo_head;
  logic                              fill_from_fifo_q;
  logic                              fill_direct_q;
  logic                              fill_direct;
  logic                              fill_moves;
  logic                              fill_push;
  logic                              fill_pop;

  logic               fill_head_last;
  logic [1:0]         fill_head_bank;
  logic [ENTRY_W-1:0] fill_head_entry;

  assign fill_in     = {beat_data, beat_last, beat_bank, beat_entry};
  assign fill_direct = fill_direct_q & beat_fill;
  assign offer_fill  = fill_from_fifo_q | fill_direct;
  assign fill_moves  = offer_fill & ~skid_valid_q;
  assign fill_pop    = fill_from_fifo_q & ~skid_valid_q;
  assign fill_push   = beat_fill & ~(fill_direct & ~skid_valid_q);

  assign fill_count_next = fill_count_q + {2'd0, fill_push} - {2'd0, fill_pop};

  assign {fill_head_last, fill_head_bank, fill_head_entry} = fill_from_fifo_q ? fifo_head[FILL_W-BEAT_W-1:0]
                                                                              : fill_in[FILL_W-BEAT_W-1:0];

  assign fill_beat_loaded = fill_moves;

  always_comb begin
    fifo_head = '0;
    for (int slot = 0; slot < FILL_DEPTH; slot++) begin
      fifo_head = fifo_head | ({FILL_W{fill_rptr_q[slot]}} & fill_mem[slot]);
    end
  end

  for (genvar slot = 0; slot < FILL_DEPTH; slot++) begin : g_fill
    logic              slot_clk;
    logic [FILL_W-1:0] slot_q;

    corwen_clock_gate u_cg_slot (
      .clk         (clk),
      .enable      (fill_push & fill_wptr_q[slot]),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= fill_in;
    end

    assign fill_mem[slot] = slot_q;
  end

  // ==========================================================================
  // Next beat choice
  // ==========================================================================
  // The source of the next beat is chosen a cycle ahead from the next state
  // of the FIFOs, so every select of the 288-bit mux is a flop. Probes go
  // ahead of fills, except that beat 1 of a fill follows its beat 0.
  logic       beat1_due_q;
  logic       beat1_due_next;
  logic [1:0] probe_last_q;
  logic [1:0] probe_last_next;
  logic [3:0] probe_masked;
  logic [3:0] probe_first;
  logic [3:0] probe_grant;
  logic [3:0] probe_pick_next;
  logic       fill_waiting_next;

  assign beat1_due_next    = fill_moves ? ~fill_head_last : beat1_due_q;
  assign fill_waiting_next = fill_count_next != 3'd0;

  // Round robin, starting after the last bank served
  always_comb begin
    probe_last_next = probe_last_q;
    for (int bank = 0; bank < 4; bank++) begin
      if (probe_leave[bank]) begin
        probe_last_next = 2'(bank);
      end
    end
    probe_masked    = probe_waiting_next & (4'b1110 << probe_last_next);
    probe_first     = (probe_masked != 4'd0) ? probe_masked : probe_waiting_next;
    probe_grant     = probe_first & ~(probe_first - 4'd1);
    probe_pick_next = beat1_due_next ? 4'd0 : probe_grant;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat1_due_q      <= 1'b0;
      probe_last_q     <= 2'd3;
      probe_pick_q     <= 4'd0;
      fill_from_fifo_q <= 1'b0;
      fill_direct_q    <= 1'b1;
      fill_count_q     <= 3'd0;
      fill_wptr_q      <= FILL_DEPTH'(1);
      fill_rptr_q      <= FILL_DEPTH'(1);
    end else begin
      beat1_due_q      <= beat1_due_next;
      probe_last_q     <= probe_last_next;
      probe_pick_q     <= probe_pick_next;
      fill_from_fifo_q <= (probe_pick_next == 4'd0) & fill_waiting_next;
      fill_direct_q    <= (probe_pick_next == 4'd0) & ~fill_waiting_next;
      fill_count_q     <= fill_count_next;
      if (fill_push) begin
        fill_wptr_q <= {fill_wptr_q[FILL_DEPTH-2:0], fill_wptr_q[FILL_DEPTH-1]};
      end
      if (fill_pop) begin
        fill_rptr_q <= {fill_rptr_q[FILL_DEPTH-2:0], fill_rptr_q[FILL_DEPTH-1]};
      end
    end
  end

  logic [BEAT_W-1:0] offer_beat;

  assign offer_probe = probe_pick_q != 4'd0;
  assign offer       = offer_probe | offer_fill;

  always_comb begin
    offer_beat = ({BEAT_W{fill_from_fifo_q}} & fifo_head[FILL_W-1 -: BEAT_W])
               | ({BEAT_W{fill_direct}} & beat_data);
    for (int bank = 0; bank < 4; bank++) begin
      offer_beat = offer_beat | ({BEAT_W{probe_pick_q[bank]}} & probe_bank_beat[bank]);
    end
  end

  // ==========================================================================
  // L2 data out
  // ==========================================================================
  logic               out_valid_q;
  logic [BEAT_W-1:0]  out_q;
  logic               out_fill_last_q;
  logic [1:0]         out_bank_q;
  logic [ENTRY_W-1:0] out_entry_q;
  logic               out_clk;
  logic               out_ready;
  logic               out_load;

  logic [BEAT_W-1:0]  skid_q;
  logic               skid_fill_last_q;
  logic [1:0]         skid_bank_q;
  logic [ENTRY_W-1:0] skid_entry_q;
  logic [3:0]         skid_probe_q;
  logic               skid_clk;
  logic               skid_load;

  assign out_ready = ~out_valid_q | l2_dout_ready;
  assign out_load  = out_ready & (skid_valid_q | offer);
  assign skid_load = offer_moves & ~out_ready;

  corwen_clock_gate u_cg_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q           <= offer_beat;
    skid_fill_last_q <= offer_fill & fill_head_last;
    skid_bank_q      <= fill_head_bank;
    skid_entry_q     <= fill_head_entry;
    skid_probe_q     <= probe_pick_q;
  end

  corwen_clock_gate u_cg_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  // The skid register goes first, because it holds the older beat
  always_ff @(posedge out_clk) begin
    out_q           <= skid_valid_q ? skid_q : offer_beat;
    out_fill_last_q <= skid_valid_q ? skid_fill_last_q : offer_fill & fill_head_last;
    out_bank_q      <= skid_valid_q ? skid_bank_q : fill_head_bank;
    out_entry_q     <= skid_valid_q ? skid_entry_q : fill_head_entry;
  end

  // A probe's credit goes back in the first cycle it is shown on l2_dout,
  // which closes a four-cycle loop through the bank when the port is free.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q      <= 1'b0;
      skid_valid_q     <= 1'b0;
      probe_pop_q      <= 4'd0;
      probe_overflow_q <= 1'b0;
    end else begin
      if (out_ready) begin
        out_valid_q <= skid_valid_q | offer;
      end
      skid_valid_q     <= ~out_ready & (skid_valid_q | offer);
      probe_pop_q      <= {4{out_load}} & (skid_valid_q ? skid_probe_q : probe_pick_q);
      probe_overflow_q <= |(probe_valid & probe_full);
    end
  end

  assign probe_pop      = probe_pop_q;
  assign probe_overflow = probe_overflow_q;
  assign l2_dout_valid  = out_valid_q;
  assign l2_dout        = out_q;

  // ==========================================================================
  // Fill completion
  // ==========================================================================
  logic [3:0]         fill_done_q;
  logic [ENTRY_W-1:0] fill_done_entry_q;
  logic               fill_delivered_q;
  logic               fill_taken;

  assign fill_taken = out_valid_q & l2_dout_ready & out_fill_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_done_q      <= 4'd0;
      fill_delivered_q <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        fill_done_q[bank] <= fill_taken && out_bank_q == 2'(bank);
      end
      fill_delivered_q <= fill_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_taken) begin
      fill_done_entry_q <= out_entry_q;
    end
  end

  assign fill_done       = fill_done_q;
  assign fill_done_entry = fill_done_entry_q;
  assign fill_delivered  = fill_delivered_q;

endmodule
