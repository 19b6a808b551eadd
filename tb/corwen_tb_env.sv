// ============================================================================
// corwen_tb_env.sv : bench environment and common sequences
// ============================================================================

`timescale 1ns/1ps

package corwen_tb_env_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import corwen_ref_pkg::*;
  import corwen_tb_pkg::*;
  import corwen_tb_network_pkg::*;
  import corwen_tb_l2_pkg::*;
  import corwen_tb_ring_pkg::*;
  import corwen_tb_checks_pkg::*;
  import corwen_sram_fault_pkg::*;

  class corwen_tb_env;
    string            test_name;
    longint           seed;
    corwen_random     random;
    corwen_ref_model  model;
    corwen_tb_network network;
    corwen_tb_l2      l2;
    corwen_tb_ring    ring;
    corwen_tb_checks  checks;

    longint           cycle_limit          = 30000;
    longint           cycle_origin         = 0;
    longint           stop_cycle           = -1;
    bit               finished             = 1'b0;
    bit               rst_n_seen           = 1'b0;
    bit               ready_seen           = 1'b0;
    longint           ready_rise           = -1;
    bit               hold_dout_credits    = 1'b0;
    bit               test_active          = 1'b0;
    core_outputs_t    last_outputs;
    bit               first_access_armed   = 1'b0;
    bit               first_request_armed  = 1'b0;
    longint           first_snoop_due      = -1;
    bit               clear_fault_on_ready = 1'b0;
    int               learned              = 0;
    bit               chase_upgrades       = 1'b0;
    int               upgrades_from_owned  = 0;
    bit               snoop_count_known [4] = '{default: 1'b1};

    function new(string test_name, longint seed);
      this.test_name = test_name;
      this.seed      = seed;
      random   = new(seed);
      model    = new();
      network  = new(model, random);
      l2       = new(model, random);
      ring     = new();
      checks   = new(network);
      network.in_reset = 1'b1;
      l2.in_reset      = 1'b1;
    endfunction

    virtual task run_test();
      fail($sformatf("no test named %s", test_name));
    endtask

    function int total_failures();
      return failures + model.failures;
    endfunction

    // ========================================================================
    // One core clock cycle, called at the falling edge
    // ========================================================================
    function core_inputs_t core_step(core_outputs_t o, bit rst_n_now);
      core_inputs_t inputs;
      inputs = '{default: 0};
      inputs.l2_dout_ready = 1'b1;
      if (cycle - cycle_origin >= cycle_limit) begin
        fail($sformatf("watchdog: the run passed its limit of %0d cycles", cycle_limit));
        end_run();
      end
      if (test_active) return inputs;
      if (!rst_n_now && rst_n_seen) begin_core_reset();
      if (rst_n_now && !rst_n_seen) end_core_reset();
      rst_n_seen = rst_n_now;

      while (l2.accepted_log.size() > 0) chase(l2.accepted_log.pop_front());
      inputs = l2.observe(o, inputs);
      for (; learned < l2.completed.size(); learned++) network.learn(l2.completed[learned].line, l2.completed[learned].done);
      network.observe(o);
      inputs = network.drive(inputs);
      l2.ready_sampled = o.l2_req_ready;
      inputs = l2.drive(inputs, o.l2_req_ready);
      if (cycle % 8 == 0) model.expire(cycle);
      checks.step(o, inputs, rst_n_now, !quiet());

      last_outputs = o;
      if (rst_n_now && o.l2_req_ready && !ready_seen) begin
        ready_seen = 1'b1;
        ready_rise = cycle;
        if (first_access_armed) first_access();
        if (clear_fault_on_ready) begin
          clear_fault_on_ready = 1'b0;
          fault_active         = 1'b0;
        end
      end
      if (first_snoop_due >= 0 && cycle == first_snoop_due + 1) check_first_access();
      if (total_failures() > 0 && stop_cycle < 0) stop_cycle = cycle + 30;
      if (stop_cycle >= 0 && cycle >= stop_cycle) end_run();
      return inputs;
    endfunction

    function void core_accept(bit l2_req_ready, bit l2_din_ready);
      l2.accept(l2_req_ready, l2_din_ready);
    endfunction

    function bit [16:0] ring_step(bit ring_rst_n_now, bit out_valid, bit [15:0] out_flit);
      if (test_active) return '0;
      return ring.step(!ring_rst_n_now, out_valid, out_flit);
    endfunction

    // ========================================================================
    // First access after a reset or BIST
    // ========================================================================
    // An L2 request waits for l2_req_ready, and a foreign snoop follows 4
    // cycles after ready rises. Both read tags that only the sweep has set.
    function void arm_first_access(bit [39:0] line);
      first_access_armed  = 1'b1;
      first_request_armed = 1'b1;
      l2.push_request(OP_GETS, line, 3'd1);
      l2.request_enable = 1'b1;
      l2.wait_for_ready = 1'b1;
    endfunction

    // After BIST the stream keeps its spacing, so the snoop may have to wait
    // one more cycle to stay an even distance from the last one.
    function void first_access();
      first_access_armed = 1'b0;
      first_snoop_due    = cycle + 4;
      if (network.last_order >= 0 && (first_snoop_due - network.last_order) % 2 != 0) first_snoop_due++;
      void'(network.push_foreign(OP_GETS, 40'(random.next()), first_snoop_due));
      network.order_enable = 1'b1;
    endfunction

    function void check_first_access();
      if (network.last_order != first_snoop_due) begin
        fail($sformatf("bench: the first snoop after l2_req_ready rose left at %0d, not %0d", network.last_order, first_snoop_due));
      end
      if (first_request_armed && l2.last_accept != ready_rise) begin
        fail($sformatf("the first L2 request was taken at %0d, though l2_req_ready rose at %0d", l2.last_accept, ready_rise));
      end
      first_snoop_due     = -1;
      first_request_armed = 1'b0;
    endfunction

    // A foreign GetM follows each accepted upgrade while it waits in ALLOC
    function void chase(l2_request_t request);
      if (chase_upgrades && request.op == OP_GETM) void'(network.push_foreign(OP_GETM, request.line, cycle));
    endfunction

    function bit quiet();
      return model.outstanding() == 0 && network.idle() && l2.idle();
    endfunction

    // ========================================================================
    // Resets seen at the ports
    // ========================================================================
    function void begin_core_reset();
      note("core reset asserted");
      model.reset();
      network.reset();
      network.in_reset = 1'b1;
      l2.reset();
      l2.in_reset       = 1'b1;
      checks.fall_cycle = cycle;
      ready_seen        = 1'b0;
    endfunction

    function void end_core_reset();
      network.in_reset  = 1'b0;
      l2.in_reset       = 1'b0;
      checks.rise_cycle = cycle;
      ready_seen        = 1'b0;
    endfunction

    // ========================================================================
    // End of the run
    // ========================================================================
    virtual function void end_run();
      if (finished) return;
      finished = 1'b1;
      $display("run %s: %0d cycles, %0d requests ordered (%0d own), %0d response slots checked (%0d not zero)",
               test_name, cycle, network.orders, network.own_orders, checks.slots_checked, checks.slots_nonzero);
      $display("run %s: %0d fills (I %0d, S %0d, O %0d, M %0d), %0d probes, %0d grants, %0d lines on net_dout, %0d forwards from the buffer, %0d deferred probes",
               test_name, l2.fills, l2.fill_states[0], l2.fill_states[1], l2.fill_states[2], l2.fill_states[3],
               l2.probes, l2.grants, network.dout_data_lines + network.dout_wb_lines, model.buffer_forwards, model.deferred_probes);
      if (total_failures() == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d checks failed in run %s", total_failures(), test_name);
      end
      $finish(0);
    endfunction

    // ========================================================================
    // Waiting
    // ========================================================================
    task wait_cycles(int count);
      repeat (count) @(core_tick);
    endtask

    task wait_ring_cycles(int count);
      repeat (count) @(ring_tick);
    endtask

    task wait_until(longint target);
      while (cycle < target) @(core_tick);
    endtask

    // Asynchronous levels change a quarter period after a rising edge, away
    // from the bench's sampling point at the falling edge.
    task after_rising_edge();
      @(core_tick);
      #(period_ns * 0.65);
    endtask

    task set_core_reset(bit asserted);
      after_rising_edge();
      set_rst_n(!asserted);
    endtask

    task wait_ready(int limit, string what);
      for (int i = 0; i < limit && !ready_seen; i++) @(core_tick);
      if (!ready_seen) fail($sformatf("l2_req_ready never rose %s", what));
    endtask

    task drain(int limit, string what);
      int count;
      count = 0;
      while (!quiet() && count < limit) begin
        @(core_tick);
        count++;
      end
      if (!quiet()) begin
        fail($sformatf("%s: %0d transactions still open after %0d cycles (network idle %0d, L2 idle %0d)",
                       what, model.outstanding(), limit, network.idle(), l2.idle()));
      end
      wait_cycles(12);
    endtask

    // ========================================================================
    // Register ring
    // ========================================================================
    task ring_access(bit [2:0] cmd, bit [7:0] addr, bit [31:0] data, output ring_packet_t response);
      int count;
      while (ring.in_reset || ring_cycle < ring.open_cycle) @(ring_tick);
      ring.send(cmd, 5'd0, addr, data);
      ring.outstanding++;
      count = 0;
      while (ring.received.size() == 0 && count < 200) begin
        @(ring_tick);
        count++;
      end
      if (ring.received.size() == 0) begin
        fail($sformatf("ring access cmd %0d to %02h got no response in 200 ring cycles", cmd, addr));
        response = '{default: 0};
        ring.reset();
        return;
      end
      response = ring.received.pop_front();
      if (response.addr != addr) fail($sformatf("ring response for %02h came back with addr %02h", addr, response.addr));
    endtask

    task read_register(bit [7:0] addr, output bit [31:0] value);
      ring_packet_t response;
      ring_access(RING_READ, addr, 32'd0, response);
      if (response.cmd != RING_RSP_OK) fail($sformatf("read of register %02h answered with cmd %0d", addr, response.cmd));
      value = response.data;
    endtask

    task write_register(bit [7:0] addr, bit [31:0] value);
      ring_packet_t response;
      ring_access(RING_WRITE, addr, value, response);
      if (response.cmd != RING_RSP_OK) fail($sformatf("write of register %02h answered with cmd %0d", addr, response.cmd));
      else if (response.data != value) fail($sformatf("write of %08h to %02h answered with data %08h", value, addr, response.data));
    endtask

    task expect_register(bit [7:0] addr, bit [31:0] expected, bit [31:0] mask, string name);
      bit [31:0] value;
      read_register(addr, value);
      if (((value ^ expected) & mask) != 0) begin
        fail($sformatf("%s (%02h) reads %08h, expected %08h under mask %08h", name, addr, value, expected, mask));
      end
    endtask

    task set_agent_id();
      write_register(REG_AGENT_ID, 32'(OWN_AGENT));
      model.agent_id = OWN_AGENT;
    endtask

    // ========================================================================
    // Bring-up
    // ========================================================================
    // Both resets are held with the clocks running. The ring is released
    // first, and AGENT_ID is written while the banks run their init sweep.
    task power_on();
      set_rst_n(1'b0);
      set_ring_rst_n(1'b0);
      wait_cycles(40);
      set_ring_rst_n(1'b1);
      wait_cycles(10);
      set_core_reset(1'b0);
      arm_first_access(40'(random.next()));
      set_agent_id();
      wait_ready(1500, "after power-on reset");
      wait_until(ready_rise + 6);
      open_traffic();
      drain(2000, "first access");
    endtask

    function void open_traffic();
      network.order_enable          = 1'b1;
      network.request_credit_enable = 1'b1;
      network.din_enable            = 1'b1;
      network.dout_credit_enable    = !hold_dout_credits;
      l2.request_enable             = 1'b1;
    endfunction

    // The network and the L2 stop sending before a core reset or BIST
    function void fence();
      network.order_enable          = 1'b0;
      network.request_credit_enable = 1'b0;
      network.din_enable            = 1'b0;
      network.dout_credit_enable    = 1'b0;
      l2.request_enable             = 1'b0;
    endfunction

    // ========================================================================
    // Counters and credits at the end of a run
    // ========================================================================
    bit [31:0] expected_protocol_status = 32'd0;
    bit [31:0] expected_bank_errors [4]  = '{default: 32'd0};

    task check_top_counters();
      expect_register(REG_STATUS, 32'h1, 32'h3, "STATUS init_done and mbist_busy");
      expect_register(REG_FILL_COUNT, 32'(model.fill_count), 32'hFFFF_FFFF, "FILL_COUNT");
      expect_register(REG_ECC_CORRECTED, 32'(model.ecc_corrected), 32'hFFFF_FFFF, "ECC_CORRECTED");
      expect_register(REG_ECC_UNCORRECTABLE, 32'(model.ecc_uncorrectable), 32'hFFFF_FFFF, "ECC_UNCORRECTABLE");
      expect_register(REG_PROTOCOL_STATUS, expected_protocol_status, 32'h1F, "PROTOCOL_STATUS");
    endtask

    task check_bank_counters(int bank);
      bit [31:0] value;
      expect_register(bank_register(bank, BANK_STATUS), 32'h1, 32'h0000_FF03, $sformatf("bank %0d BANK_STATUS", bank));
      read_register(bank_register(bank, BANK_TAG_PARITY_ERRORS), value);
      if (value != 32'(model.parity_requests[bank]) && value != 32'(model.parity_ways[bank])) begin
        fail($sformatf("bank %0d TAG_PARITY_ERRORS reads %0d, expected %0d", bank, value, model.parity_requests[bank]));
      end
      if (snoop_count_known[bank]) begin
        expect_register(bank_register(bank, BANK_SNOOP_COUNT), 32'(model.snoop_count[bank]), 32'hFFFF_FFFF,
                        $sformatf("bank %0d SNOOP_COUNT", bank));
      end
      expect_register(bank_register(bank, BANK_PROBE_COUNT), 32'(model.probe_count[bank]), 32'hFFFF_FFFF,
                      $sformatf("bank %0d PROBE_COUNT", bank));
      read_register(bank_register(bank, BANK_FORWARD_COUNT), value);
      if (value < 32'(model.forward_min[bank]) || value > 32'(model.forward_max[bank])) begin
        fail($sformatf("bank %0d FORWARD_COUNT reads %0d, expected %0d to %0d", bank, value,
                       model.forward_min[bank], model.forward_max[bank]));
      end
      expect_register(bank_register(bank, BANK_PROTOCOL_ERRORS), expected_bank_errors[bank], 32'h7,
                      $sformatf("bank %0d PROTOCOL_ERRORS", bank));
    endtask

    task finish_test(bit all_banks);
      drain(6000, "end of run");
      model.final_check();
      if (network.din_credits != 64) begin
        fail($sformatf("the network holds %0d net_din line credits once the agent is idle, expected 64", network.din_credits));
      end
      check_top_counters();
      if (all_banks) begin
        for (int b = 0; b < 4; b++) check_bank_counters(b);
      end else begin
        for (int b = 0; b < 4; b++) begin
          expect_register(bank_register(b, BANK_PROTOCOL_ERRORS), expected_bank_errors[b], 32'h7,
                          $sformatf("bank %0d PROTOCOL_ERRORS", b));
        end
      end
      if (!ring.idle()) fail("the ring master still waits for packets at the end of the run");
      wait_cycles(4);
      end_run();
    endtask


    // ========================================================================
    // Mixed traffic over a small set of lines
    // ========================================================================
    // Three tags share each set, and two of them share a way, so misses
    // replace clean victims and write back owned ones.
    bit [39:0] pool [$];
    bit [2:0]  pool_way [bit [39:0]];
    int        error_percent = 0;

    function void make_pool(int sets_per_bank);
      bit [39:0] line;
      int        tags [3] = '{1, 2, 5};
      pool.delete();
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < sets_per_bank; s++) begin
          foreach (tags[t]) begin
            line = {30'(tags[t] + 960), 8'(3 + 74 * s), 2'(b)};
            pool.push_back(line);
            pool_way[line] = 3'(tags[t] % 4);
          end
        end
      end
    endfunction

    function void foreign_random_request(longint earliest);
      bit [39:0] line;
      int        pick;
      line = pool[random.below(pool.size())];
      pick = random.below(100);
      void'(network.push_foreign(pick < 45 ? OP_GETS : (pick < 90 ? OP_GETM : OP_PUTM), line, earliest));
    endfunction

    function void l2_random_request();
      bit [39:0] line;
      bit [39:0] other;
      bit [2:0]  way;
      bit [2:0]  have;
      int        pick;
      line = pool[random.below(pool.size())];
      if (l2.line_busy(line)) return;
      way  = pool_way[line];
      have = l2.state_of(line);

      // another line of the way has a request open
      foreach (pool[i]) begin
        other = pool[i];
        if (other != line && other[9:0] == line[9:0] && pool_way[other] == way && l2.line_busy(other)) return;
      end

      // writeback, or a store to a line held in O (L2_UPGRADES_OWNED)
      if (have inside {ST_O, ST_M}) begin
        pick = random.below(100);
        if (pick < 35) begin
          l2.push_request(OP_PUTM, line, way);
        end else if (pick < 80 && have == ST_O) begin
          l2.push_request(OP_GETM, line, way);
          upgrades_from_owned++;
        end
        return;
      end
      if (have == ST_S) begin
        if (random.chance(50)) l2.push_request(OP_GETM, line, way);
        return;
      end

      // victim in the way of the miss
      foreach (pool[i]) begin
        other = pool[i];
        if (other == line || other[9:0] != line[9:0] || pool_way[other] != way) continue;
        if (l2.state_of(other) inside {ST_O, ST_M}) l2.push_request(OP_PUTM, other, way);
        if (l2.state_of(other) != ST_I) l2.block_victim(line, other);
      end
      l2.push_request(random.chance(60) ? OP_GETS : OP_GETM, line, way);
    endfunction

    // One error pattern for the next data of a line from the network
    function line_error_t random_error();
      line_error_t error;
      int          beat;
      int          pick;
      int          first;
      error = no_error();
      beat  = random.below(2);
      pick  = random.below(100);
      first = random.below(266);
      if (pick < 55) begin
        error.flip[beat][first] = 1'b1;
      end else if (pick < 80) begin
        error.flip[beat][first] = 1'b1;
        error.flip[beat][(first + 1 + random.below(265)) % 266] = 1'b1;
      end else begin
        error.poison[beat] = 1'b1;
      end
      return error;
    endfunction

    task mixed_traffic(int duration, int foreign_percent, int l2_percent);
      longint stop_at;
      stop_at = cycle + longint'(duration);
      while (cycle < stop_at && total_failures() == 0) begin
        if (network.foreign_queue.size() < 3 && random.chance(foreign_percent)) foreign_random_request(cycle);
        if (l2.request_queue.size() < 2 && random.chance(l2_percent)) l2_random_request();
        if (error_percent > 0 && random.chance(error_percent)) begin
          network.line_errors[pool[random.below(pool.size())]] = random_error();
        end
        @(core_tick);
      end
    endtask

  endclass

endpackage
