// ============================================================================
// corwen_tb_traffic.sv : throughput, storm, landing, probe and random runs
// ============================================================================

`timescale 1ns/1ps

package corwen_tb_traffic_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import corwen_ref_pkg::*;
  import corwen_tb_pkg::*;
  import corwen_tb_network_pkg::*;
  import corwen_tb_l2_pkg::*;
  import corwen_tb_env_pkg::*;

  class corwen_tb_traffic extends corwen_tb_env;
    longint latency_low  = 0;
    longint latency_high = 0;

    function new(string test_name, longint seed);
      super.new(test_name, seed);
    endfunction

    static function bit runs(string name);
      return name inside {"miss", "storm", "landing", "probe", "fwdcap", "random"};
    endfunction

    virtual task run_test();
      case (test_name)
        "miss":    miss_run();
        "storm":   storm_run();
        "landing": landing_run();
        "probe":   probe_run();
        "fwdcap":  fwdcap_run();
        default:   random_run();
      endcase
    endtask

    // ========================================================================
    // Directed sequences
    // ========================================================================
    // A sequence places each request and each line's data at a cycle offset
    // from its first request. Own requests are held in the network once
    // issued and ordered in exactly their cycle. Everything is scheduled at
    // least two cycles ahead, because the ports of the current cycle are
    // already driven when a sequence step runs.
    longint base     = 0;
    int     fill_lag = 14;

    // First cycle at least lead cycles ahead at an even distance from the
    // last request
    function longint next_slot(int lead);
      longint when;
      when = cycle + longint'(lead);
      if (network.last_order >= 0 && (when - network.last_order) % 2 != 0) when++;
      return when;
    endfunction

    task begin_sequence(int lead);
      network.hold_own = 1'b1;
      base = next_slot(lead);
    endtask

    task end_sequence(string what);
      network.hold_own = 1'b0;
      drain(1200, what);
    endtask

    task at(int offset);
      wait_until(base + longint'(offset));
    endtask

    // L2 request whose net_req the network holds until own_at names a cycle
    task issue_held(bit [1:0] op, bit [39:0] line);
      int count;
      network.hold_own = 1'b1;
      l2.push_request(op, line, line[12:10]);
      count = 0;
      while (!network.own_waiting(line) && count < 300) begin
        @(core_tick);
        count++;
      end
      if (!network.own_waiting(line)) fail($sformatf("bench: the %s for line %h never reached the network",
                                                     op == OP_GETM ? "GetM" : "GetS", line));
    endtask

    function void own_at(bit [39:0] line, int offset);
      network.release_own(line, base + longint'(offset));
    endfunction

    function void foreign_at(bit [1:0] op, bit [39:0] line, int offset);
      void'(network.push_foreign(op, line, base + longint'(offset)));
    endfunction

    // Beat 1 of the line's data, beat 0 one cycle before
    function void data_at(bit [39:0] line, int offset);
      network.retime(line, base + longint'(offset));
    endfunction

    // l2_dout_ready low for cycles offset to offset + count - 1
    function void stall_at(int offset, int count);
      l2.stall_from  = base + longint'(offset);
      l2.stall_count = count;
    endfunction

    function void expect_order(bit own, bit [1:0] op, bit [39:0] line, int offset);
      longint ordered;
      string  who;
      ordered = network.ordered_at(own, op, line);
      who     = "foreign";
      if (own) who = "own";
      if (ordered != base + longint'(offset)) begin
        fail($sformatf("bench: the %s op %0d for line %h was ordered at offset %0d, not %0d", who, op, line,
                       ordered - base, offset));
      end
    endfunction

    function void expect_fill(bit [39:0] line, bit [2:0] state, string what);
      if (!l2.fill_state_of.exists(line) || {1'b0, l2.fill_state_of[line]} != state) begin
        fail($sformatf("%s: line %h filled %s, expected %s", what, line,
                       l2.fill_state_of.exists(line) ? state_name({1'b0, l2.fill_state_of[line]}) : "never",
                       state_name(state)));
      end
    endfunction

    function void expect_held(bit [39:0] line, bit [2:0] state, string what);
      if (l2.state_of(line) != state) begin
        fail($sformatf("%s: the L2 holds line %h in %s, expected %s", what, line, state_name(l2.state_of(line)),
                       state_name(state)));
      end
    endfunction

    // ========================================================================
    // Sustained misses
    // ========================================================================
    // GetS misses stream over consecutive lines, so the banks take turns.
    // The L2 always has its next request waiting, so every entry stays busy.
    // The network delivers each line 400 ns after its l2_req was accepted,
    // less the least time that the agent has needed from the data to the
    // last fill beat. A miss then takes 400 ns at the L2 port unless it
    // waits inside the agent.
    task miss_run();
      longint window_start;
      longint window_end;
      int     fills_start;
      real    gbps;
      real    mean;
      cycle_limit = 12000;
      power_on();

      network.data_from_accept = 1'b1;
      network.miss_latency     = int'(400.0 / period_ns);
      network.fill_pipeline    = 12;
      network.own_delay_min    = 1;
      network.own_delay_max    = 1;
      l2.auto_line             = 40'h00_0010_0000;
      l2.auto_stride           = 1;
      l2.auto_remaining        = -1;
      l2.issue_gap             = 2;
      l2.auto_miss             = 1'b1;

      // The first misses are spread out, so the entries do not all turn
      // over together.
      wait_cycles(500);
      l2.issue_gap = 0;
      wait_cycles(1500);

      window_start = cycle;
      fills_start  = l2.fills;
      wait_cycles(4000);
      window_end = cycle;
      gbps       = real'(l2.fills - fills_start) * 64.0 / (real'(window_end - window_start) * period_ns);
      l2.auto_remaining = 0;
      mean = miss_latency(window_start, window_end);
      $display("miss window %0d to %0d: %0d lines, latency mean %0.1f ns (min %0.1f, max %0.1f), %0d misses outstanding at peak",
               window_start, window_end, l2.fills - fills_start, mean * period_ns, real'(latency_low) * period_ns,
               real'(latency_high) * period_ns, l2.outstanding_peak);
      if (mean * period_ns > 408.0) begin
        $display("miss: misses wait inside the agent, %0.1f ns on average beyond 400 ns, with l2_dout carrying %0.2f beats a cycle",
                 mean * period_ns - 400.0, gbps / 32.0);
      end
      $display("FIGURE miss_gbps %0.2f", gbps);
      finish_test(1'b0);
    endtask

    // Mean latency in cycles of the misses completed in a window
    function real miss_latency(longint from, longint to);
      longint sum;
      int     count;
      longint latency;
      sum          = 0;
      count        = 0;
      latency_low  = 1 << 30;
      latency_high = 0;
      foreach (l2.completed[i]) begin
        if (l2.completed[i].done >= from && l2.completed[i].done < to) begin
          latency = l2.completed[i].done - l2.completed[i].accepted;
          sum += latency;
          count++;
          if (latency < latency_low) latency_low = latency;
          if (latency > latency_high) latency_high = latency;
        end
      end
      return count > 0 ? real'(sum) / real'(count) : real'(network.miss_latency);
    endfunction

    // ========================================================================
    // Snoop storm
    // ========================================================================
    // Every request goes to bank 0. Own GetS misses alternate with foreign
    // requests that hit their pending entries before the data lands, so each
    // line is forwarded from the buffer while its fill goes to the L2.
    task storm_run();
      int     orders_start;
      int     forwards_start;
      int     duration;
      int     ordered;
      cycle_limit = 10000;
      duration    = 3000;
      power_on();

      network.policy        = ALTERNATE;
      network.follow_mode   = FOLLOW_MIXED;
      network.own_delay_min = 1;
      network.own_delay_max = 1;
      network.latency_min   = 100;
      network.latency_max   = 100;
      l2.auto_line          = 40'h00_0020_0000;
      l2.auto_stride        = 4;
      l2.auto_remaining     = -1;
      l2.auto_miss          = 1'b1;

      wait_cycles(300);
      orders_start   = network.bank_orders[0];
      forwards_start = model.buffer_forwards;
      $display("FIGURE storm_start_ns %0d", longint'(real'($realtime)));
      wait_cycles(duration);
      $display("FIGURE storm_end_ns %0d", longint'(real'($realtime)));
      ordered = network.bank_orders[0] - orders_start;
      l2.auto_remaining = 0;
      $display("storm: %0d requests to bank 0 in %0d cycles, %0d lines forwarded from the buffer, other banks %0d",
               ordered, duration, model.buffer_forwards - forwards_start,
               network.bank_orders[1] + network.bank_orders[2] + network.bank_orders[3]);
      if (ordered < duration / 2 - 2) fail($sformatf("the storm reached only %0d of %0d request slots", ordered, duration / 2));
      if (network.bank_orders[1] + network.bank_orders[2] + network.bank_orders[3] > 1) fail("storm requests left bank 0");
      finish_test(1'b1);
    endtask

    // ========================================================================
    // Landing around a hitting request
    // ========================================================================
    task wait_own_order(int orders_before, string what);
      int count;
      count = 0;
      while (network.own_orders == orders_before && count < 400) begin
        @(core_tick);
        count++;
      end
      if (network.own_orders == orders_before) fail($sformatf("%s was never ordered", what));
    endtask

    // One own GetS and one or two foreign requests at a fixed cycle, with
    // beat 1 of the data at the given offset from the first of them
    task landing_case(bit [39:0] line, int offset, bit pair, bit [1:0] first_op);
      string  requests;
      string  outcome;
      longint request_at;
      int     orders_before;
      orders_before = network.own_orders;
      l2.push_request(OP_GETS, line, line[12:10]);
      wait_own_order(orders_before, $sformatf("the miss for line %h", line));
      request_at = network.last_order + 40;
      network.retime(line, request_at + longint'(offset));
      void'(network.push_foreign(first_op, line, request_at));
      if (pair) void'(network.push_foreign(OP_GETM, line, request_at + 2));
      wait_until(request_at + 3);
      if (network.last_order != request_at + (pair ? 2 : 0)) begin
        fail($sformatf("bench: the foreign request for line %h left at %0d, not %0d", line, network.last_order, request_at));
      end
      drain(800, "landing case");
      requests = (first_op == OP_GETS) ? "GetS" : "GetM";
      if (pair) requests = {requests, " and GetM"};
      outcome = (l2.fill_state_of[line] inside {ST_S[1:0], ST_I[1:0]}) ? "forwarded from the buffer" : "served by a probe";
      $display("landing: data %0d cycles from a foreign %s: FILL %s, %s", offset, requests,
               state_name({1'b0, l2.fill_state_of[line]}), outcome);
    endtask

    // A request for a line whose fill is already waiting on l2_dout, held
    // there by l2_dout_ready low
    task landed_case(bit [39:0] line, bit [1:0] op, int lag);
      longint arrival;
      longint ordered;
      int     orders_before;
      int     count;
      orders_before = network.own_orders;
      l2.push_request(OP_GETS, line, line[12:10]);
      wait_own_order(orders_before, $sformatf("the miss for line %h", line));
      arrival = network.last_order + 30;
      network.retime(line, arrival);
      wait_until(arrival + longint'(lag) - 4);
      l2.hold_low = 8;
      count = 0;
      while (!l2.presented_at.exists(line) && count < 8) begin
        @(core_tick);
        count++;
      end
      if (!l2.presented_at.exists(line) || !l2.stalled_valid) begin
        fail($sformatf("bench: the fill of line %h was not held on l2_dout as planned", line));
        return;
      end
      void'(network.push_foreign(op, line, cycle + 1));
      wait_cycles(3);
      ordered = network.last_order;
      drain(800, "landed case");
      if (ordered < l2.presented_at[line] || ordered >= l2.taken_at[line]) begin
        fail($sformatf("bench: the request for line %h at %0d was not ordered while its fill waited (%0d to %0d)",
                       line, ordered, l2.presented_at[line], l2.taken_at[line]));
      end
      $display("landing: request for line %h ordered at %0d, fill presented at %0d and taken at %0d",
               line, ordered, l2.presented_at[line], l2.taken_at[line]);
      if (l2.fill_state_of[line] != ST_O[1:0]) begin
        fail($sformatf("line %h was filled %s, but its fill had been granted orders_before the request",
                       line, state_name({1'b0, l2.fill_state_of[line]})));
      end
    endtask

    task landing_run();
      bit [39:0] line;
      int        lag;
      int        index;
      cycle_limit = 28000;
      power_on();
      network.own_delay_min = 1;
      network.own_delay_max = 1;

      // time from beat 1 to the fill on l2_dout in an idle agent
      line = 40'h00_0030_0000;
      index = network.own_orders;
      l2.push_request(OP_GETS, line, line[12:10]);
      wait_own_order(index, "the first miss");
      network.retime(line, network.last_order + 30);
      drain(800, "calibration");
      lag = int'(l2.presented_at[line] - network.arrival[line]);
      $display("landing: beat 1 to fill header takes %0d cycles", lag);

      index = 1;
      for (int pair = 0; pair < 2; pair++) begin
        for (int offset = -14; offset <= 3; offset++) begin
          line = 40'h00_0030_0000 + 40'(index * 5);
          landing_case(line, offset, pair[0], (pair == 0 && offset % 2 != 0) ? OP_GETM : OP_GETS);
          index++;
        end
      end

      // the offsets around the turn, in every bank
      for (int bank = 0; bank < 4; bank++) begin
        for (int offset = -2; offset <= 1; offset++) begin
          line = 40'h00_0032_0000 + 40'(16 * index + bank);
          landing_case(line, offset, 1'b1, OP_GETS);
          index++;
        end
      end

      for (int k = 0; k < 4; k++) begin
        line = 40'h00_0031_0000 + 40'(k * 9);
        landed_case(line, k % 2 == 0 ? OP_GETS : OP_GETM, lag);
      end

      // FAULT_NO_TAG_BYPASS
      fill_lag = lag;
      index    = 0;
      for (int k = 0; k < 2; k++) begin
        tag_bypass(40'h00_0033_0000 + 40'(16 * index + index % 4), k == 0 ? OP_GETS : OP_GETM);
        index++;
      end
      for (int k = 0; k < 4; k++) begin
        tag_bypass_owned(40'h00_0033_0000 + 40'(16 * index + index % 4), k[0] ? OP_GETM : OP_GETS, k[1] ? OP_GETM : OP_GETS);
        index++;
      end

      // FAULT_NO_PAYLOAD_BYPASS
      for (int offset = -3; offset <= 1; offset++) begin
        payload_bypass(40'h00_0033_0000 + 40'(16 * index + index % 4), offset);
        index++;
      end

      every_entry_landing();
      for (int bank = 0; bank < 4; bank++) forward_every_entry(bank, OP_GETS, 40'h00_0035_0000);
      for (int bank = 0; bank < 4; bank++) forward_every_entry(bank, OP_GETM, 40'h00_0036_0000);
      finish_test(1'b1);
    endtask

    // Every entry of every bank is ordered once before the first line lands,
    // so an entry that only another entry's order could move to ORDERED is
    // found. The L2 issues at the rate of the ordered stream, so that few
    // entries wait in ALLOC at any time. Each miss gets a forward before its
    // data and a foreign GetM just after its landing, which the release
    // turns into an INV behind a FILL S. The lines land in random order.
    task every_entry_landing();
      int fills_before;
      int count;
      fills_before                = l2.fills;
      network.policy              = ALTERNATE;
      network.follow_mode         = FOLLOW_GETS;
      network.latency_min         = 1200;
      network.latency_max         = 1400;
      network.invalidate_landed   = 1'b1;
      l2.issue_gap                = 4;
      for (int k = 0; k < 256; k++) l2.push_request(OP_GETS, 40'h00_0034_0000 + 40'(k), 3'(k % 8));
      count = 0;
      while (l2.outstanding_peak < 256 && count < 1500) begin
        @(core_tick);
        count++;
      end
      if (l2.fills != fills_before) fail("bench: a line landed before every entry was in use");
      drain(3000, "every entry in use");
      l2.issue_gap              = 0;
      network.invalidate_landed = 1'b0;
      network.follow_mode       = FOLLOW_NONE;
      network.policy            = OWN_FIRST;
      $display("landing: %0d entries in use at once, %0d fills", l2.outstanding_peak, l2.fills - fills_before);
    endtask

    // Every entry of one bank serves a forward from the buffer. The bank's
    // 64 misses are in flight together, each is followed by a foreign GetS
    // or GetM, and their lines land in the order of the misses with no other
    // bank landing meanwhile. Each line must reach the requester on net_dout
    // and the L2 as FILL S (GetS) or FILL I (GetM), and no probe may follow.
    task forward_every_entry(int bank, bit [1:0] follow_op, bit [39:0] base);
      bit [39:0] line;
      int        count;
      int        fills_before;
      int        probes_before;
      int        forwards_before;
      string     what;
      what            = $sformatf("bank %0d forwards for a foreign %s", bank, follow_op == OP_GETS ? "GetS" : "GetM");
      fills_before    = l2.fills;
      probes_before   = l2.probes;
      forwards_before = model.buffer_forwards;
      network.policy      = ALTERNATE;
      network.follow_mode = FOLLOW_MIXED;
      network.follow_gets = (follow_op == OP_GETS) ? 100 : 0;
      network.latency_min = 320;
      network.latency_max = 320;
      for (int k = 0; k < ENTRY_SLOTS; k++) l2.push_request(OP_GETS, base + 40'(4 * k + bank), 3'(k % 8));
      count = 0;
      while (l2.outstanding < ENTRY_SLOTS && count < 600) begin
        @(core_tick);
        count++;
      end
      if (l2.fills != fills_before) fail($sformatf("bench: %s: a line landed before every entry was in use", what));
      drain(2000, what);
      network.follow_mode = FOLLOW_NONE;
      network.follow_gets = 50;
      network.policy      = OWN_FIRST;

      if (l2.fills - fills_before != ENTRY_SLOTS || model.buffer_forwards - forwards_before != ENTRY_SLOTS) begin
        fail($sformatf("%s: %0d fills and %0d forwards from the buffer, expected %0d of each", what,
                       l2.fills - fills_before, model.buffer_forwards - forwards_before, ENTRY_SLOTS));
      end
      if (l2.probes != probes_before) fail($sformatf("%s: %0d probes after lines served from the buffer", what, l2.probes - probes_before));
      for (int k = 0; k < ENTRY_SLOTS; k++) begin
        line = base + 40'(4 * k + bank);
        expect_fill(line, follow_op == OP_GETS ? ST_S : ST_I, what);
      end
      $display("landing: %s: %0d fills, %0d forwards from the buffer, %0d probes", what, l2.fills - fills_before,
               model.buffer_forwards - forwards_before, l2.probes - probes_before);
    endtask

    // FAULT_NO_TAG_BYPASS: GetS X at 0 and a foreign request for X at 2,
    // whose tag read comes before the own write of O. Through the bypass it
    // sees O and moves the tag to S or I, so a foreign GetM X at 90, after
    // the fill, finds that state and sends INV or nothing, never INV_SUPPLY.
    task tag_bypass(bit [39:0] line, bit [1:0] second_op);
      issue_held(OP_GETS, line);
      begin_sequence(4);
      own_at(line, 0);
      foreign_at(second_op, line, 2);
      foreign_at(OP_GETM, line, 90);
      at(2);
      data_at(line, 24);
      at(4);
      expect_order(1'b1, OP_GETS, line, 0);
      expect_order(1'b0, second_op, line, 2);
      at(92);
      expect_order(1'b0, OP_GETM, line, 90);
      end_sequence("tag bypass");
      expect_held(line, ST_I, "tag bypass");
      $display("landing: tag bypass, foreign %s at 2: FILL %s", second_op == OP_GETS ? "GetS" : "GetM",
               state_name({1'b0, l2.fill_state_of[line]}));
    endtask

    // FAULT_NO_TAG_BYPASS, tag alone: the L2 holds X in O, and foreign
    // requests for X at 0 and 2 meet in the tag SRAM. The second sees the
    // first one's state only through the bypass.
    task tag_bypass_owned(bit [39:0] line, bit [1:0] first_op, bit [1:0] second_op);
      issue_held(OP_GETS, line);
      begin_sequence(4);
      own_at(line, 0);
      at(2);
      data_at(line, 20);
      end_sequence("line held in O");
      expect_held(line, ST_O, "line held in O");

      begin_sequence(4);
      foreign_at(first_op, line, 0);
      foreign_at(second_op, line, 2);
      at(1);
      expect_order(1'b0, first_op, line, 0);
      at(3);
      expect_order(1'b0, second_op, line, 2);
      end_sequence("tag bypass, foreign requests");
      expect_held(line, (first_op == OP_GETS && second_op == OP_GETS) ? ST_S : ST_I, "tag bypass, foreign requests");
    endtask

    // FAULT_NO_PAYLOAD_BYPASS: GetS X at 0, a foreign GetS X at 40 records
    // the forward, and beat 1 of X arrives at 40 + offset. From offset -3 to
    // 1 the landing moves from before the forward's payload write, through
    // the write in flight, to after it. The requester must get the line
    // once, with its own agent and txn.
    task payload_bypass(bit [39:0] line, int offset);
      issue_held(OP_GETS, line);
      begin_sequence(4);
      own_at(line, 0);
      foreign_at(OP_GETS, line, 40);
      at(2);
      data_at(line, 40 + offset);
      at(42);
      expect_order(1'b0, OP_GETS, line, 40);
      end_sequence("payload bypass");
      $display("landing: payload bypass, beat 1 at offset %0d from the forward: FILL %s", offset,
               state_name({1'b0, l2.fill_state_of[line]}));
    endtask

    // ========================================================================
    // Probe storm against a stalled L2 and a blocked request queue
    // ========================================================================
    task probe_run();
      bit [39:0] owned [$];
      bit [39:0] taken [$];
      bit [39:0] line;
      bit [39:0] spare;
      int        grants;
      int        seen;
      int        count;
      int        fills_before;
      longint    storm_start;
      longint    latency;
      cycle_limit = 16000;
      spare       = 40'h00_0040_0000 + 40'(4 * 40);
      power_on();
      network.own_delay_min = 1;
      network.own_delay_max = 1;
      network.latency_min   = 40;
      network.latency_max   = 40;

      // lines of bank 0 that the L2 holds in O and M
      for (int k = 0; k < 32; k++) begin
        line = 40'h00_0040_0000 + 40'(4 * k);
        owned.push_back(line);
        l2.push_request(k < 24 ? OP_GETS : OP_GETM, line, 3'(k % 8));
      end
      l2.push_request(OP_GETS, spare, 3'd0);
      drain(3000, "probe set-up");

      // order to l2_dout of one probe in an idle agent
      void'(network.push_foreign(OP_GETM, spare, cycle));
      drain(300, "probe latency");
      latency = model.last_probe_wait;
      $display("probe: a probe is taken %0d cycles after its request in an idle agent", latency);

      // Own requests use up the agent's request credits, and two more wait
      // at the head of bank 0's outbound queue for a credit that never comes.
      network.request_credit_enable = 1'b0;
      network.latency_min = 90;
      network.latency_max = 90;
      grants = network.request_grants;
      seen   = network.requests_seen;
      for (int j = 0; j < grants + 2; j++) begin
        line = 40'h00_0041_0000 + 40'(4 * (64 + j));
        if (j < grants) taken.push_back(line);
        l2.push_request(j < grants ? OP_GETM : OP_GETS, line, 3'(j % 8));
      end
      count = 0;
      while ((network.requests_seen < seen + grants || network.own_queue.size() > 0) && count < 600) begin
        @(core_tick);
        count++;
      end
      if (network.requests_seen != seen + grants) begin
        fail($sformatf("the agent sent %0d requests on %0d credits", network.requests_seen - seen, grants));
      end

      // Store misses whose lines are taken before the data lands fill the
      // L2 in M, and their forwards leave as probes after the fills. They
      // finish before the storm, whose probes alone reach the peak rate.
      fills_before = l2.fills;
      foreach (taken[j]) void'(network.push_foreign(j % 2 == 0 ? OP_GETS : OP_GETM, taken[j], cycle));
      count = 0;
      while ((l2.fills < fills_before + grants || model.probe_expect[0].size() > 0) && count < 1000) begin
        @(core_tick);
        count++;
      end
      if (l2.fills < fills_before + grants) fail($sformatf("only %0d of %0d store misses filled", l2.fills - fills_before, grants));

      // Foreign requests to owned lines every 2 cycles, against the longest
      // l2_dout_ready stall that the acceptance rule allows. Bank 0 must
      // deliver one probe a cycle while it has a backlog, and the backlog of
      // each stall must drain within 18 cycles.
      storm_start = cycle + 4;
      if ((storm_start - network.last_order) % 2 != 0) storm_start++;
      foreach (owned[k]) void'(network.push_foreign(OP_GETS, owned[k], storm_start));
      foreach (owned[k]) void'(network.push_foreign(OP_GETM, owned[k], storm_start));
      l2.watch_bank    = 0;
      l2.watch_latency = latency;
      l2.ready_mode    = READY_BOUND;
      wait_until(storm_start + 8);
      l2.bound_phase = 0;
      wait_until(storm_start + 2 * 64 + 24);
      if (network.foreign_queue.size() != 0) fail("bench: the probe storm did not leave at full rate");
      if (network.requests_seen != seen + grants) fail("net_req sent while the network granted no credit");
      $display("probe: a probe waited up to %0d cycles from its order to l2_dout", model.probe_wait_peak);
      $display("probe: bank 0 had up to %0d probes due, delivered %0d back to back, and drained each stall in %0d cycles at most",
               l2.due_peak, l2.probe_run_peak, l2.drain_peak);
      if (l2.due_peak < 8) fail($sformatf("bench: the stall left only %0d probes due, not the worst case", l2.due_peak));
      l2.watch_bank  = -1;
      l2.ready_mode  = READY_ALWAYS;
      l2.bound_phase = -1;
      network.request_credit_enable = 1'b1;
      drain(3000, "probe storm");

      message_sequences();
      grants_on_high_entries();
      finish_test(1'b1);
    endtask

    // ========================================================================
    // Upgrades from O granted on chosen entries
    // ========================================================================
    // A GRANT frees its entry at once. Misses whose data comes late hold the
    // lower entries of bank 1, so each GetM from O takes the entry given in
    // targets. A foreign GetS ordered 6 cycles after the GetM must find the
    // tag in M and no entry, and every filler must still be ORDERED when its
    // data lands after the last grant.
    task grants_on_high_entries();
      int        targets [4] = '{5, 21, 39, 54};
      bit [39:0] owned [4];
      int        fillers;
      int        orders_before;
      int        fills_before;
      int        count;
      fillers = 0;
      foreach (owned[i]) begin
        owned[i] = {30'(32'h1100 + i), 8'(240 + i), 2'd1};
        l2.push_request(OP_GETS, owned[i], owned[i][12:10]);
      end
      drain(1000, "lines held in O for the grants");
      foreach (owned[i]) expect_held(owned[i], ST_O, "lines held in O for the grants");

      network.latency_min = 900;
      network.latency_max = 900;
      fills_before        = l2.fills;
      foreach (targets[i]) begin
        orders_before = network.own_orders;
        while (fillers < targets[i]) begin
          l2.push_request(OP_GETS, {30'(32'h1200 + fillers), 8'(160 + fillers), 2'd1}, 3'(fillers % 8));
          fillers++;
        end
        count = 0;
        while (network.own_orders < orders_before + targets[i] - (i == 0 ? 0 : targets[i - 1]) && count < 400) begin
          @(core_tick);
          count++;
        end
        grant_on_entry(owned[i], targets[i]);
      end
      if (l2.fills != fills_before) fail("bench: a filler landed before the last grant");
      network.latency_min = 40;
      network.latency_max = 40;
      drain(2000, "fillers behind the grants");
    endtask

    task grant_on_entry(bit [39:0] line, int entry);
      int    grants_before;
      int    txn;
      string what;
      what = $sformatf("GRANT on entry %0d", entry);
      grants_before = l2.grants;
      issue_held(OP_GETM, line);
      txn = -1;
      foreach (network.own_queue[i]) begin
        if (network.own_queue[i].request[59:20] == line) txn = int'(network.own_queue[i].request[16:9]);
      end
      if (txn != 64 + entry) fail($sformatf("bench: the GetM for line %h took txn %02h, not bank 1 entry %0d", line, txn, entry));
      begin_sequence(4);
      own_at(line, 0);
      foreign_at(OP_GETS, line, 6);
      at(8);
      network.hold_own = 1'b0;
      expect_order(1'b1, OP_GETM, line, 0);
      expect_order(1'b0, OP_GETS, line, 6);
      wait_cycles(60);
      if (l2.grants != grants_before + 1) fail($sformatf("%s: %0d grants for line %h", what, l2.grants - grants_before, line));
      expect_held(line, ST_S, what);
      $display("probe: %s, foreign GetS at 6: L2 holds %s", what, state_name(l2.state_of(line)));
    endtask

    // ========================================================================
    // Upgrades from O and the protocol models' counterexamples
    // ========================================================================
    // L2_UPGRADES_OWNED: GetS X at 0 is filled O, and GetM X from O at 60 is
    // granted with no data. A foreign request at 60 + foreign_offset (0 for
    // none) takes the line first, and the GetM then takes the normal path
    // with a fill M, or comes after it and is served by a probe behind the
    // GRANT.
    task upgrade_owned(bit [39:0] line, bit [1:0] foreign_op, int foreign_offset);
      int    fills_before;
      int    grants_before;
      int    lines_before;
      string what;
      what = "upgrade from O";
      if (foreign_offset != 0) what = $sformatf("%s, foreign %s at %0d", what, foreign_op == OP_GETS ? "GetS" : "GetM",
                                                60 + foreign_offset);
      issue_held(OP_GETS, line);
      begin_sequence(4);
      own_at(line, 0);
      at(2);
      data_at(line, 20);
      at(44);
      expect_held(line, ST_O, what);
      fill_lag      = int'(l2.presented_at[line] - network.arrival[line]);
      fills_before  = l2.fills;
      grants_before = l2.grants;
      lines_before  = network.dout_data_lines;
      l2.push_request(OP_GETM, line, line[12:10]);
      at(54);
      own_at(line, 60);
      if (foreign_offset != 0) foreign_at(foreign_op, line, 60 + foreign_offset);
      at(66);
      expect_order(1'b1, OP_GETM, line, 60);
      if (foreign_offset != 0) expect_order(1'b0, foreign_op, line, 60 + foreign_offset);
      end_sequence(what);

      if (foreign_offset < 0) begin
        if (l2.grants != grants_before) fail($sformatf("%s: line %h granted, though the line was taken first", what, line));
        expect_fill(line, ST_M, what);
        expect_held(line, ST_M, what);
      end else begin
        if (l2.grants != grants_before + 1 || l2.fills != fills_before) begin
          fail($sformatf("%s: line %h got %0d grants and %0d fills, expected one GRANT and no fill", what, line,
                         l2.grants - grants_before, l2.fills - fills_before));
        end
        if (foreign_offset == 0 && network.dout_data_lines != lines_before) fail($sformatf("%s: data left on net_dout", what));
        expect_held(line, foreign_offset == 0 ? ST_M : (foreign_op == OP_GETS ? ST_S : ST_I), what);
      end
      $display("probe: %s: %0d grants, %0d fills, L2 holds %s", what, l2.grants - grants_before,
               l2.fills - fills_before, state_name(l2.state_of(line)));
    endtask

    // FAULT_EARLY_RELEASE, message model: GetS W at 0 and GetS X at 2 land
    // with no forward at 20 and 22. l2_dout is stalled from 20 + fill_lag
    // with the fill of W shown and that of X queued behind it. A foreign
    // GetS X ordered meanwhile must find X's entry, and its SHARE must not
    // overtake X's fill.
    task early_release_message(bit [39:0] first, bit [39:0] line);
      int ordered;
      ordered = 20 + fill_lag + 2 + (fill_lag % 2);
      issue_held(OP_GETS, first);
      issue_held(OP_GETS, line);
      begin_sequence(4);
      own_at(first, 0);
      own_at(line, 2);
      foreign_at(OP_GETS, line, ordered);
      at(4);
      data_at(first, 20);
      data_at(line, 22);
      stall_at(20 + fill_lag, 8);
      at(ordered + 2);
      expect_order(1'b1, OP_GETS, line, 2);
      expect_order(1'b0, OP_GETS, line, ordered);
      end_sequence("early release, message model");
      if (l2.taken_at[first] - l2.presented_at[first] < 4 || base + ordered >= l2.taken_at[first]) begin
        fail($sformatf("bench: the fill of line %h did not hold l2_dout when the request came", first));
      end
      expect_fill(first, ST_O, "early release, message model");
      expect_fill(line, ST_O, "early release, message model");
      expect_held(line, ST_S, "early release, message model");
    endtask

    // FAULT_EARLY_RELEASE, pipeline model: GetM X at 0 and a foreign request
    // for X at 2 record a forward that a probe serves. Data lands at 20 and
    // the fill is stalled on l2_dout. The landing grants the fill, and the
    // deferred probe must wait for the fill's last beat.
    task early_release_pipeline(bit [39:0] line, bit [1:0] foreign_op);
      issue_held(OP_GETM, line);
      begin_sequence(4);
      own_at(line, 0);
      foreign_at(foreign_op, line, 2);
      at(2);
      data_at(line, 20);
      stall_at(20 + fill_lag, 8);
      at(4);
      expect_order(1'b0, foreign_op, line, 2);
      end_sequence("early release, pipeline model");
      if (l2.taken_at[line] - l2.presented_at[line] < 4) fail($sformatf("bench: the fill of line %h was not held", line));
      expect_fill(line, ST_M, "early release, pipeline model");
      expect_held(line, foreign_op == OP_GETS ? ST_S : ST_I, "early release, pipeline model");
    endtask

    // FAULT_NO_RELEASE_FALLBACK: GetS X at 0 lands with no forward, and its
    // last fill beat is taken at 45 - step. A foreign request for X at 44
    // then meets the entry's release, from before it to after it. The line
    // promised to the requester must reach it once.
    task release_fallback(bit [39:0] line, bit [1:0] foreign_op, int step);
      longint last_beat;
      issue_held(OP_GETS, line);
      begin_sequence(4);
      own_at(line, 0);
      foreign_at(foreign_op, line, 44);
      at(2);
      data_at(line, 44 - fill_lag - step);
      at(46);
      expect_order(1'b0, foreign_op, line, 44);
      end_sequence("release fallback");
      last_beat = l2.taken_at[line] + 1 - base;
      if (last_beat < 44 - step || last_beat > 46 - step) begin
        fail($sformatf("bench: the last fill beat of line %h was taken at offset %0d, not near %0d", line, last_beat, 45 - step));
      end
      expect_held(line, foreign_op == OP_GETS ? ST_S : ST_I, "release fallback");
      $display("probe: release fallback, last fill beat at %0d, foreign %s at 44: %0d deferred probes so far", last_beat,
               foreign_op == OP_GETS ? "GetS" : "GetM", model.deferred_probes);
    endtask

    // L2_HOLDS_EARLY_PROBE: the L2 holds X in S and asks for M. A foreign
    // GetM X at 0 sends it an INV, its own GetM X at 2 is filled M from data
    // at 24, and the INV must reach the L2 before that fill. In the other
    // order, GetM Y at 0 is taken by a foreign GetM Y at 2, and the fill M
    // must reach the L2 before the INV_SUPPLY that the store waits for.
    task holds_early_probe(bit [39:0] x, bit [39:0] y);
      issue_held(OP_GETS, x);
      begin_sequence(4);
      own_at(x, 0);
      foreign_at(OP_GETS, x, 50);
      at(2);
      data_at(x, 20);
      end_sequence("line held in S");
      expect_held(x, ST_S, "line held in S");

      issue_held(OP_GETM, x);
      begin_sequence(4);
      foreign_at(OP_GETM, x, 0);
      own_at(x, 2);
      at(4);
      data_at(x, 24);
      expect_order(1'b0, OP_GETM, x, 0);
      expect_order(1'b1, OP_GETM, x, 2);
      end_sequence("INV ahead of the fill");
      expect_fill(x, ST_M, "INV ahead of the fill");
      expect_held(x, ST_M, "INV ahead of the fill");

      issue_held(OP_GETM, y);
      begin_sequence(4);
      own_at(y, 0);
      foreign_at(OP_GETM, y, 2);
      at(2);
      data_at(y, 24);
      at(4);
      expect_order(1'b0, OP_GETM, y, 2);
      end_sequence("INV_SUPPLY behind the fill");
      expect_fill(y, ST_M, "INV_SUPPLY behind the fill");
      expect_held(y, ST_I, "INV_SUPPLY behind the fill");
    endtask

    task message_sequences();
      bit [39:0] line;
      int        index;
      bit [1:0]  op;
      index = 0;

      // L2_UPGRADES_OWNED, one line per case, spread over the banks
      line = 40'h00_0042_0000;
      upgrade_owned(line, OP_GETS, 0);
      for (int k = 0; k < 8; k++) begin
        index++;
        line = 40'h00_0042_0000 + 40'(16 * index + index % 4);
        upgrade_owned(line, k < 4 ? OP_GETS : OP_GETM, (k % 4 < 2) ? -4 + 2 * (k % 2) : 2 + 2 * (k % 2));
      end

      // FAULT_EARLY_RELEASE, message model
      index += 2;
      early_release_message(40'h00_0042_0000 + 40'(16 * (index - 1) + 1), 40'h00_0042_0000 + 40'(16 * index + index % 4));

      // FAULT_EARLY_RELEASE, pipeline model
      for (int k = 0; k < 2; k++) begin
        index++;
        early_release_pipeline(40'h00_0042_0000 + 40'(16 * index + index % 4), k == 0 ? OP_GETS : OP_GETM);
      end

      // FAULT_NO_RELEASE_FALLBACK
      for (int step = 0; step < 10; step++) begin
        for (int k = 0; k < 2; k++) begin
          index++;
          op = (k == 0) ? OP_GETS : OP_GETM;
          release_fallback(40'h00_0042_0000 + 40'(16 * index + index % 4), op, step);
        end
      end

      // L2_HOLDS_EARLY_PROBE
      index += 2;
      holds_early_probe(40'h00_0042_0000 + 40'(16 * (index - 1) + 1), 40'h00_0042_0000 + 40'(16 * index + 2));
    endtask

    // ========================================================================
    // Forward cap
    // ========================================================================
    // Data bits at code positions 252 and 259 give syndrome 511 and odd
    // overall parity, so all ten check bits are 1.
    function bit [255:0] check_ones_data();
      bit [255:0] data;
      data = '0;
      data[data_bit_at(252)] = 1'b1;
      data[data_bit_at(259)] = 1'b1;
      return data;
    endfunction

    // Every miss is taken by a foreign GetS before its data lands, and no
    // net_dout credit is granted, so forwarded lines pile up in the buffer
    // until the cap turns the rest into fills served by probes.
    task fwdcap_run();
      int count;
      int fills_before;
      cycle_limit = 12000;
      hold_dout_credits = 1'b1;
      power_on();
      network.policy        = ALTERNATE;
      network.follow_mode   = FOLLOW_GETS;
      network.latency_min   = 320;
      network.latency_max   = 320;
      network.own_delay_min = 1;
      network.own_delay_max = 1;

      // Every line carries check bits of all ones, so a buffer check flop
      // that cannot hold a one shows as a corrected beat.
      fills_before = l2.fills;
      for (int k = 0; k < 44; k++) begin
        network.memory[40'h00_0050_0000 + 40'(k)] = {2{check_ones_data()}};
        l2.push_request(OP_GETS, 40'h00_0050_0000 + 40'(k), 3'(k % 8));
      end

      count = 0;
      while (l2.fills < fills_before + 44 && count < 4000) begin
        @(core_tick);
        count++;
      end
      wait_cycles(50);
      $display("fwdcap: %0d fills, %0d lines wait for net_dout at most, %0d forwards from the buffer, %0d by probe",
               l2.fills - fills_before, model.waiting_peak, model.buffer_forwards, model.deferred_probes);
      if (l2.fills < fills_before + 44) begin
        fail($sformatf("only %0d of 44 fills reached the L2 while net_dout had no credit", l2.fills - fills_before));
      end
      if (model.waiting_peak < 28) fail($sformatf("the forward cap acted at %0d waiting lines, well below 30", model.waiting_peak));
      if (model.deferred_probes < 44 - 32) fail($sformatf("only %0d forwards were served by probes", model.deferred_probes));

      // FAULT_NO_FORWARD_CAP
      forward_cap_deadlock(40'h00_0051_0000, 40'h00_0051_0105);
      network.dout_credit_enable = 1'b1;
      finish_test(1'b1);
    endtask

    // FAULT_NO_FORWARD_CAP: GetS X at 0, a foreign GetS X at 2, a foreign
    // GetS Y at 4 and GetS Y at 6, while net_dout has no credit and the
    // buffer holds the capped number of lines for it. X lands at the cap, so
    // it fills O and its SHARE follows the fill, which l2_dout stalls for 8
    // cycles. Y, which the other agent would send only after getting X, must
    // still land and fill.
    task forward_cap_deadlock(bit [39:0] x, bit [39:0] y);
      int count;
      network.follow_mode = FOLLOW_NONE;
      issue_held(OP_GETS, x);
      issue_held(OP_GETS, y);
      begin_sequence(4);
      own_at(x, 0);
      foreign_at(OP_GETS, x, 2);
      foreign_at(OP_GETS, y, 4);
      own_at(y, 6);
      at(8);
      expect_order(1'b1, OP_GETS, x, 0);
      expect_order(1'b0, OP_GETS, x, 2);
      expect_order(1'b0, OP_GETS, y, 4);
      expect_order(1'b1, OP_GETS, y, 6);
      data_at(x, 40);
      data_at(y, 44);
      stall_at(38 + fill_lag, 8);
      network.hold_own = 1'b0;
      count = 0;
      while (!(l2.fill_state_of.exists(x) && l2.fill_state_of.exists(y)) && count < 600) begin
        @(core_tick);
        count++;
      end
      if (l2.taken_at.exists(x) && l2.taken_at[x] - l2.presented_at[x] < 4) fail("bench: the fill of X was not held");
      expect_fill(x, ST_O, "forward cap");
      expect_fill(y, ST_O, "forward cap");
      if (network.dout_grants != 0 || network.dout_credit_enable) fail("bench: net_dout had a credit during the forward cap case");
      $display("fwdcap: with %0d lines waiting for net_dout, X filled %s and Y filled %s", model.waiting_lines(),
               l2.fill_state_of.exists(x) ? state_name({1'b0, l2.fill_state_of[x]}) : "never",
               l2.fill_state_of.exists(y) ? state_name({1'b0, l2.fill_state_of[y]}) : "never");
    endtask

    // ========================================================================
    // Mixed random traffic
    // ========================================================================
    task random_run();
      bit [39:0] line;
      cycle_limit = 24000;
      power_on();

      // Every entry of every bank is in use, up to the largest legal size,
      // most of them taken by foreign requests, and the lines land in random
      // order over a long window.
      network.policy      = ALTERNATE;
      network.follow_mode = FOLLOW_MIXED;
      network.follow_gets = 75;
      network.latency_min = 600;
      network.latency_max = 1000;
      l2.ready_mode        = READY_RANDOM;
      l2.ready_low_percent = 15;
      for (int k = 0; k < 256; k++) begin
        l2.push_request((k / 4) % 4 == 3 ? OP_GETM : OP_GETS, 40'h00_0090_0000 + 40'(k), 3'(k % 8));
      end
      drain(4000, "all entries in use");
      $display("random: %0d misses outstanding at peak", l2.outstanding_peak);
      network.follow_mode = FOLLOW_NONE;

      // Upgrades of shared lines wait in ALLOC for scarce request credits,
      // while foreign GetM requests for the same lines are ordered. These
      // are decided by the tags, which hold the lines in S. Their data comes
      // late, so the upgrades take ever higher entries.
      // An upgrade gets its INV while it waits, long before its fill
      // (L2_HOLDS_EARLY_PROBE).
      network.request_credit_percent = 10;
      network.latency_min = 500;
      network.latency_max = 700;
      chase_upgrades      = 1'b1;
      for (int k = 0; k < 256; k++) begin
        line = 40'h00_0090_0000 + 40'(k);
        if (l2.state_of(line) == ST_S) l2.push_request(OP_GETM, line, 3'(k % 8));
      end
      drain(6000, "upgrades");
      chase_upgrades = 1'b0;
      $display("random: %0d foreign requests met an own request still in ALLOC on a line the tags hold", model.alloc_meetings);
      network.request_credit_percent = 50;

      make_pool(2);
      network.noisy_fields     = 1'b1;
      l2.noisy_fields          = 1'b1;
      network.policy           = ALTERNATE;
      network.own_delay_min    = 1;
      network.own_delay_max    = 12;
      network.latency_min      = 16;
      network.latency_max      = 90;
      network.request_credit_percent = 50;
      l2.ready_mode            = READY_RANDOM;
      l2.ready_low_percent     = 15;
      l2.answer_delay_min      = 1;
      l2.answer_delay_max      = 12;
      l2.din_gap_percent       = 30;
      error_percent            = 2;

      for (int round = 0; round < 20 && total_failures() == 0; round++) begin
        network.dout_credit_enable = random.chance(70);
        mixed_traffic(250, 45, 30);
      end
      $display("random: %0d upgrades from O, %0d granted", upgrades_from_owned, l2.grants);
      network.dout_credit_enable = 1'b1;
      finish_test(1'b1);
    endtask

  endclass

endpackage
