// ============================================================================
// corwen_tb_control.sv : reset, ring, MBIST, error and scan runs
// ============================================================================

`timescale 1ns/1ps

package corwen_tb_control_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import corwen_ref_pkg::*;
  import corwen_tb_pkg::*;
  import corwen_tb_network_pkg::*;
  import corwen_tb_l2_pkg::*;
  import corwen_tb_env_pkg::*;
  import corwen_sram_fault_pkg::*;

  class corwen_tb_control extends corwen_tb_env;

    string chain [$];
    int    chain_index = 0;

    function new(string test_name, longint seed);
      super.new(test_name, seed);
    endfunction

    static function bit runs(string name);
      return name inside {"reset_core", "core_pulse", "reset_ring", "ring_pulse", "mbist", "bist_in_sweep", "bist_end",
                          "ecc", "parity", "shift"};
    endfunction

    static function void split_names(string names, output string parts [$]);
      int first;
      parts.delete();
      first = 0;
      for (int i = 0; i <= names.len(); i++) begin
        if (i == names.len() || names[i] == ",") begin
          parts.push_back(names.substr(first, i - 1));
          first = i + 1;
        end
      end
    endfunction

    // Runs named together (test=A,B) follow each other in one simulation,
    // each from its own power-on, and only the last one ends it.
    virtual task run_test();
      split_names(test_name, chain);
      foreach (chain[i]) begin
        if (!runs(chain[i])) begin
          fail($sformatf("no run named %s", chain[i]));
          end_run();
          return;
        end
      end
      for (chain_index = 0; chain_index < chain.size(); chain_index++) begin
        test_name    = chain[chain_index];
        cycle_origin = cycle;
        case (test_name)
          "reset_core":    reset_core_run();
          "core_pulse":    core_pulse_run();
          "reset_ring":    reset_ring_run();
          "ring_pulse":    ring_pulse_run();
          "mbist":         mbist_run();
          "bist_in_sweep": bist_in_sweep_run();
          "bist_end":      bist_end_run();
          "ecc":           ecc_run();
          "parity":        parity_run();
          "shift":         shift_run();
        endcase
        if (total_failures() > 0) break;
      end
      if (total_failures() > 0) end_run();
    endtask

    virtual function void end_run();
      if (chain_index < chain.size() - 1 && total_failures() == 0) begin
        note($sformatf("run %s passed, run %s follows", chain[chain_index], chain[chain_index + 1]));
        return;
      end
      super.end_run();
    endfunction

    // ========================================================================
    // Helpers
    // ========================================================================
    task collect_response(output ring_packet_t response, input string what);
      int count;
      count = 0;
      while (ring.received.size() == 0 && count < 200) begin
        @(ring_tick);
        count++;
      end
      if (ring.received.size() == 0) begin
        fail($sformatf("%s: no ring response in 200 ring cycles", what));
        response = '{default: 0};
        return;
      end
      response = ring.received.pop_front();
    endtask

    // An L2 request waits with valid high through the reset, which breaks
    // the fence, and must be taken in the first cycle that ready is high.
    function void hold_first_request(bit [39:0] line);
      l2.push_request(OP_GETS, line, 3'd1);
      l2.request_enable   = 1'b1;
      first_access_armed  = 1'b1;
      first_request_armed = 1'b1;
    endfunction

    // Reset pulses from a chosen phase of their clock: a core reset from a
    // quarter period after a rising edge of clk, a ring reset from a falling
    // edge of ring_clk
    task pulse_core_reset(real offset_periods, real width_periods);
      after_rising_edge();
      #(offset_periods * period_ns);
      set_rst_n(1'b0);
      #(width_periods * period_ns);
      set_rst_n(1'b1);
    endtask

    task pulse_ring_reset(real offset_ns, real width_ns);
      @(ring_tick);
      #(offset_ns);
      set_ring_rst_n(1'b0);
      #(width_ns);
      set_ring_rst_n(1'b1);
    endtask

    // mbist_done means that every sweep after the March tests has ended, so
    // it never reads without init_done.
    function void check_bist_status(bit [31:0] status, string when);
      if (status[2] && !status[0]) begin
        fail($sformatf("STATUS reads %04b %s: mbist_done without init_done", status[3:0], when));
      end
    endfunction

    // ========================================================================
    // Core reset alone, in mid-traffic
    // ========================================================================
    task reset_core_run();
      ring_packet_t response;
      cycle_limit = 12000;
      power_on();
      make_pool(2);
      network.policy        = ALTERNATE;
      network.own_delay_min = 1;
      network.own_delay_max = 6;
      network.latency_min   = 20;
      network.latency_max   = 80;
      mixed_traffic(700, 45, 30);
      note($sformatf("fence before the core reset: %0d transactions open", model.outstanding()));

      fence();
      l2.din_enable = 1'b0;
      wait_cycles(2);
      set_core_reset(1'b1);
      wait_cycles(2);

      // Fence violations while rst_n is low: snoops and a held L2 request
      network.stray_requests = 4;
      hold_first_request(40'h00_0060_0001);
      ring_access(RING_READ, REG_ID, 32'd0, response);
      if (response.cmd != RING_RSP_ERROR) begin
        fail($sformatf("a register read while rst_n is low answered cmd %0d, expected RSP_ERROR", response.cmd));
      end
      wait_cycles(20);
      set_core_reset(1'b0);
      l2.din_enable = 1'b1;

      // Snoops during the init sweep break the fence as well and get 0.
      // Whether the banks count them in SNOOP_COUNT is not specified.
      network.stray_requests = 4;
      for (int b = 0; b < 4; b++) snoop_count_known[b] = 1'b0;
      expect_register(REG_AGENT_ID, 32'd0, 32'h7F, "AGENT_ID after a core reset");
      set_agent_id();
      wait_ready(1500, "after the core reset");
      wait_until(ready_rise + 6);
      open_traffic();
      network.din_enable = 1'b0;

      // Credits are exchanged afresh, 64 net_din line credits in all
      wait_until(ready_rise + 120);
      if (network.din_credit_pulses != 64) begin
        fail($sformatf("the agent issued %0d net_din credits after the core reset, expected 64", network.din_credit_pulses));
      end
      network.din_enable = 1'b1;
      mixed_traffic(800, 45, 30);
      finish_test(1'b1);
    endtask

    // ========================================================================
    // Core reset pulses of two to three periods
    // ========================================================================
    // The agent is idle and fenced. Every pulse must be seen: the ready and
    // credit outputs stay 0 until the init sweep after it has ended, which
    // corwen_tb checks at every change of those outputs, and the sweep ends
    // with 64 net_din line credits.
    task core_pulse_run();
      real offsets [4] = '{0.0, 0.23, 0.47, 0.71};
      real widths [4]  = '{2.0, 2.3, 2.6, 3.0};
      cycle_limit = 20000;
      power_on();
      fence();
      foreach (widths[w]) begin
        foreach (offsets[o]) begin
          pulse_core_reset(offsets[o], widths[w]);
          wait_ready(1500, $sformatf("after a core reset pulse of %0.1f periods", widths[w]));
          wait_cycles(80);
          if (network.din_credit_pulses != 64) begin
            fail($sformatf("the agent issued %0d net_din credits after a core reset pulse of %0.1f periods, expected 64",
                           network.din_credit_pulses, widths[w]));
          end
        end
      end
      expect_register(REG_AGENT_ID, 32'd0, 32'h7F, "AGENT_ID after the core reset pulses");
      set_agent_id();
      open_traffic();
      make_pool(2);
      mixed_traffic(600, 45, 30);
      finish_test(1'b1);
    endtask

    // ========================================================================
    // Register ring node and ring reset alone
    // ========================================================================
    task ring_node_checks();
      ring_packet_t response;
      ring_packet_t first;
      ring_packet_t second;
      int           count;
      bit [7:0]     addr;

      // packets for other nodes pass through
      ring.expect_passing(RING_READ, 5'd2, REG_ID, 32'hA5A5_0001);
      ring.send(RING_READ, 5'd3, REG_ID, 32'hA5A5_0001);
      ring.expect_passing(RING_RSP_OK, 5'd7, 8'h44, 32'h1234_5678);
      ring.send(RING_RSP_OK, 5'd7, 8'h44, 32'h1234_5678);
      ring.expect_passing(3'd7, 5'd1, 8'h10, 32'hFFFF_0000);
      ring.send(3'd7, 5'd1, 8'h10, 32'hFFFF_0000);
      count = 0;
      while (ring.passing.size() > 0 && count < 100) begin
        @(ring_tick);
        count++;
      end
      if (ring.passing.size() > 0) fail($sformatf("%0d packets for other nodes did not pass through", ring.passing.size()));

      // addresses and reset values
      expect_register(REG_ID, DESIGN_ID, 32'hFFFF_FFFF, "ID");
      ring_access(RING_READ, 8'h28, 32'd0, response);
      if (response.cmd != RING_RSP_BADADDR) fail($sformatf("read of unmapped 28 answered cmd %0d", response.cmd));
      ring_access(RING_WRITE, 8'h7C, 32'h1, response);
      if (response.cmd != RING_RSP_BADADDR) fail($sformatf("write of unmapped 7C answered cmd %0d", response.cmd));
      expect_register(bank_register(2, BANK_RESERVED), 32'd0, 32'hFFFF_FFFF, "bank 2 reserved register");

      // a second request while the first is in progress, a read and then a
      // write to a register that ignores writes
      for (int k = 0; k < 2; k++) begin
        addr = (k == 0) ? REG_AGENT_ID : bank_register(2, BANK_RESERVED);
        ring.send(RING_READ, 5'd0, REG_ID, 32'd0);
        ring.send((k == 0) ? RING_READ : RING_WRITE, 5'd0, addr, 32'h5A5A_0001);
        ring.outstanding += 2;
        collect_response(first, "two requests");
        collect_response(second, "two requests");
        if (first.addr != REG_ID) begin
          response = first;
          first    = second;
          second   = response;
        end
        if (first.addr != REG_ID || first.cmd != RING_RSP_OK || first.data != DESIGN_ID) begin
          fail($sformatf("the first of two requests answered cmd %0d addr %02h data %08h", first.cmd, first.addr, first.data));
        end
        if (second.addr != addr || second.cmd != RING_RSP_ERROR) begin
          fail($sformatf("the second request while one was in progress answered cmd %0d addr %02h", second.cmd, second.addr));
        end
      end
    endtask

    task reset_ring_run();
      ring_packet_t response;
      cycle_limit = 14000;
      power_on();
      make_pool(2);
      ring_node_checks();

      // ring reset in the middle of an access while core traffic goes on
      fork
        mixed_traffic(1500, 45, 30);
      join_none
      wait_cycles(200);
      ring.send(RING_READ, 5'd0, REG_ID, 32'd0);
      ring.outstanding++;
      wait_ring_cycles(4);
      set_ring_rst_n(1'b0);
      wait_ring_cycles(6);
      set_ring_rst_n(1'b1);
      expect_register(REG_AGENT_ID, 32'(OWN_AGENT), 32'h7F, "AGENT_ID in the first access after a ring reset");
      if (ring.packets_in == 0) fail("bench: no ring packet seen");
      write_register(REG_AGENT_ID, 32'(OWN_AGENT));
      wait fork;
      drain(3000, "traffic across the ring reset");
      fence();

      // A read that gets no answer while clk is stopped ends by timeout, and
      // the next access is performed normally.
      clk_stopped = 1'b1;
      for (int k = 0; k < 2; k++) begin
        ring_access(RING_READ, REG_ID, 32'd0, response);
        note($sformatf("read %0d with clk stopped is answered with cmd %0d", k, response.cmd));
        if (response.cmd != RING_RSP_ERROR) fail($sformatf("a read with clk stopped answered cmd %0d, expected RSP_ERROR", response.cmd));
      end
      clk_stopped = 1'b0;
      wait_cycles(20);
      expect_register(REG_ID, DESIGN_ID, 32'hFFFF_FFFF, "ID after a timed-out access");
      expect_register(REG_AGENT_ID, 32'(OWN_AGENT), 32'h7F, "AGENT_ID after a timed-out access");

      // 3 ns core reset pulses during writes: one while the request is on
      // its way through the crossing, one just after the node has taken the
      // last flit of the request
      write_across_pulse(6, 40'h00_0061_0001);
      mixed_traffic(400, 45, 30);
      drain(3000, "traffic after the first pulse");
      fence();
      write_across_pulse(5, 40'h00_0061_0102);
      mixed_traffic(400, 45, 30);
      finish_test(1'b1);
    endtask

    task write_across_pulse(int ring_wait, bit [39:0] first_line);
      ring_packet_t response;
      ring.send(RING_WRITE, 5'd0, REG_AGENT_ID, 32'h33);
      ring.outstanding++;
      note($sformatf("write of AGENT_ID starts at ring cycle %0d, %0.2f ns", ring_cycle, $realtime));
      wait_ring_cycles(ring_wait);
      after_rising_edge();
      set_rst_n(1'b0);
      #3.0;
      set_rst_n(1'b1);
      note($sformatf("3 ns core reset pulse ends at ring cycle %0d, %0.2f ns", ring_cycle, $realtime));
      arm_first_access(first_line);
      collect_response(response, "write across a core reset pulse");
      note($sformatf("the write is answered with cmd %0d at ring cycle %0d, %0.2f ns", response.cmd, response.when, $realtime));
      if (response.cmd != RING_RSP_ERROR) begin
        fail($sformatf("a write that met a 3 ns core reset answered cmd %0d, expected RSP_ERROR", response.cmd));
      end
      wait_ready(1500, "after the 3 ns core reset pulse");
      expect_register(REG_AGENT_ID, 32'd0, 32'h7F, "AGENT_ID after the core reset pulse");
      set_agent_id();
      open_traffic();
    endtask

    // ========================================================================
    // Ring reset pulses of two to three ring_clk periods
    // ========================================================================
    // A ring reset alone keeps every register and leaves the core running.
    // FILL_COUNT is written as the only access after a ring reset, and read
    // again after a short one in mid-traffic. The read must lie between the
    // fills delivered from the write's answer to the read's start and those
    // from the write's start to the read's answer.
    task ring_pulse_run();
      real       widths [5]  = '{20.0, 21.5, 23.0, 25.0, 27.0};
      real       offsets [5] = '{0.7, 2.9, 4.6, 6.3, 8.8};
      int        write_start;
      int        write_end;
      int        read_start;
      bit [31:0] value;
      longint    start;
      cycle_limit = 20000;
      power_on();
      make_pool(2);
      fork
        mixed_traffic(5 * 1300, 45, 30);
      join_none
      foreach (widths[k]) begin
        pulse_ring_reset(3.0, 60.0);
        write_start = model.fill_count;
        write_register(REG_FILL_COUNT, 32'(random.next()));
        write_end = model.fill_count;
        wait_cycles(900);
        pulse_ring_reset(offsets[k], widths[k]);
        read_start = model.fill_count;
        read_register(REG_FILL_COUNT, value);
        note($sformatf("ring reset of %0.1f ns: FILL_COUNT reads %0d, %0d to %0d fills since the write", widths[k], value,
                       read_start - write_end, model.fill_count - write_start));
        if (value < 32'(read_start - write_end) || value > 32'(model.fill_count - write_start)) begin
          fail($sformatf("FILL_COUNT reads %0d after a ring reset of %0.1f ns, though %0d to %0d fills were delivered since it was written",
                         value, widths[k], read_start - write_end, model.fill_count - write_start));
        end
      end
      wait fork;
      drain(3000, "traffic across the ring reset pulses");
      write_register(REG_FILL_COUNT, 32'd0);
      model.fill_count = 0;

      // MBIST as the only access after a ring reset, then short ring resets
      fence();
      model.tags_invalid();
      l2.state.delete();
      pulse_ring_reset(3.0, 60.0);
      start = cycle;
      write_register(REG_CONTROL, 32'h1);
      if (last_outputs.l2_req_ready) fail("l2_req_ready still high once the write that starts MBIST is answered");
      ready_seen = 1'b0;
      wait_ready(6000, "after MBIST");
      for (int k = 0; k < 2; k++) begin
        pulse_ring_reset(k == 0 ? 1.9 : 7.4, k == 0 ? 20.0 : 23.0);
        for (int i = 0; i < 400; i++) begin
          @(core_tick);
          if (!last_outputs.l2_req_ready) begin
            fail($sformatf("l2_req_ready fell %0d cycles after a ring reset alone that followed MBIST", i));
            break;
          end
        end
      end
      expect_register(REG_STATUS, 32'h5, 32'hF, "STATUS after ring resets that followed MBIST");
      open_traffic();
      mixed_traffic(400, 45, 30);
      finish_test(1'b1);
    endtask

    // ========================================================================
    // Memory BIST through the ring
    // ========================================================================
    // The agent is idle and fenced. l2_req_ready stays low from the start of
    // BIST until the init sweep after it, and the first request after it
    // must find every tag word invalid with good parity.
    task run_bist(bit [31:0] fail0, bit [31:0] fail1, bit [39:0] first_line);
      bit [31:0] status;
      int        polls;
      longint    start;
      bit        finished [2];
      int        bank;
      drain(3000, "before MBIST");
      fence();
      model.tags_invalid();
      l2.state.delete();
      start = cycle;
      write_register(REG_CONTROL, 32'h1);
      if (last_outputs.l2_req_ready) fail("l2_req_ready still high once the write that starts MBIST is answered");
      ready_seen           = 1'b0;
      clear_fault_on_ready = 1'b1;
      arm_first_access(first_line);

      // Two banks are read in turn until each has finished BIST and its
      // sweep, which cannot take less than March C- of a tag SRAM and 512
      // cycles. A bank that skipped its sweep is seen before the others.
      finished = '{default: 1'b0};
      polls    = 0;
      while (!(finished[0] && finished[1]) && polls < 400) begin
        for (int i = 0; i < 2; i++) begin
          bank = (line_bank(first_line) + 2 * i) % 4;
          if (finished[i]) continue;
          read_register(bank_register(bank, BANK_STATUS), status);
          polls++;
          if (status[2:0] == 3'b101) begin
            finished[i] = 1'b1;
            if (cycle - start < 10 * 256 + 512) begin
              fail($sformatf("bank %0d finished MBIST and its sweep %0d cycles after the start", bank, cycle - start));
            end
          end
        end
      end
      status = '0;
      polls  = 0;
      while (!status[2] && polls < 400) begin
        read_register(REG_STATUS, status);
        check_bist_status(status, "while polling for the end of MBIST");
        polls++;
      end
      if (!status[2]) begin
        fail("MBIST never reported done");
        return;
      end

      wait_ready(3000, "after MBIST");
      note($sformatf("MBIST done after %0d status reads, l2_req_ready back %0d cycles after the start", polls, ready_rise - start));
      if (ready_rise - start < 10 * 256 + 512) begin
        fail($sformatf("l2_req_ready rose %0d cycles after MBIST was started, sooner than March C- of a tag SRAM and the init sweep",
                       ready_rise - start));
      end
      expect_register(REG_STATUS, {28'd0, (fail0 | fail1) != 0, 3'b101}, 32'hF, "STATUS after MBIST");
      for (int b = 0; b < 4; b++) begin
        expect_register(bank_register(b, BANK_STATUS), 32'h5, 32'h7, $sformatf("bank %0d BANK_STATUS after MBIST", b));
      end
      expect_register(REG_MBIST_FAIL0, fail0, 32'hFFFF_FFFF, "MBIST_FAIL0");
      expect_register(REG_MBIST_FAIL1, fail1, 32'h0000_003F, "MBIST_FAIL1");
      open_traffic();
      for (int b = 0; b < 4; b++) void'(network.push_foreign(OP_GETS, (40'(random.next()) & ~40'h3) | 40'(b), cycle));
      mixed_traffic(300, 40, 30);
      drain(3000, "after MBIST");
      for (int b = 0; b < 4; b++) begin
        expect_register(bank_register(b, BANK_PROTOCOL_ERRORS), 32'd0, 32'h7, $sformatf("bank %0d PROTOCOL_ERRORS after MBIST", b));
      end
    endtask

    task mbist_run();
      cycle_limit = 40000;
      power_on();
      make_pool(2);
      mixed_traffic(300, 40, 30);
      run_bist(32'd0, 32'd0, 40'h00_0070_0002);

      // one stuck bit in tag way 5 of bank 2 fails exactly macro 23
      inject_fault("u_bank2.u_tag_array.g_way[5].u_ram.u_macro", 7, 1'b1);
      run_bist(32'h1 << 23, 32'd0, 40'h00_0070_0103);

      // one stuck bit in buffer SRAM B fails exactly macro 37
      inject_fault("u_fwd_buffer.u_ram_b.u_macro", 100, 1'b0);
      run_bist(32'd0, 32'h1 << (37 - 32), 40'h00_0070_0201);
      open_traffic();
      finish_test(1'b0);
    endtask

    // ========================================================================
    // MBIST started during the init sweep
    // ========================================================================
    // No BIST is in progress after a core reset, so a start written during
    // the init sweep is taken. STATUS then reads 0010 until BIST has run to
    // its end and 0101 after, and l2_req_ready stays low until the sweep
    // after the March tests.
    task bist_in_sweep_run();
      int        reset_cycles [3] = '{300, 30, 120};
      int        ring_waits [3]   = '{0, 10, 30};
      longint    release_cycle;
      longint    start;
      longint    answered;
      bit [31:0] status;
      cycle_limit = 24000;

      // The L2 request armed after the write waits through all of BIST
      checks.hang_limit = 5000;
      power_on();
      foreach (reset_cycles[k]) begin
        fence();
        model.tags_invalid();
        l2.state.delete();
        set_core_reset(1'b1);
        wait_cycles(reset_cycles[k]);
        set_core_reset(1'b0);
        release_cycle = cycle;
        wait_ring_cycles(ring_waits[k]);
        start = cycle;
        write_register(REG_CONTROL, 32'h1);
        answered = cycle - release_cycle;
        note($sformatf("MBIST started by a write answered %0d cycles after the release of a %0d-cycle core reset", answered,
                       reset_cycles[k]));
        if (answered >= 512) fail("bench: the write that starts MBIST was answered after the init sweep");
        arm_first_access({30'(700 + k), 8'(90 + k), 2'(k)});
        set_agent_id();

        status = '0;
        while (!status[2] && cycle - start < 4500) begin
          read_register(REG_STATUS, status);
          check_bist_status(status, "after a start in the init sweep");
          if (!status[2] && status[3:0] != 4'b0010) begin
            fail($sformatf("STATUS reads %04b %0d cycles after a start in the init sweep, expected 0010 until BIST has ended",
                           status[3:0], cycle - start));
          end
        end
        if (!status[2]) begin
          fail($sformatf("MBIST started by a write answered %0d cycles into the init sweep never ended: STATUS reads %04b %0d cycles after the write",
                         answered, status[3:0], cycle - start));
          return;
        end
        if (status[3:0] != 4'b0101) fail($sformatf("STATUS reads %04b at the end of MBIST, expected 0101", status[3:0]));
        wait_ready(3000, "after MBIST started in the init sweep");
        if (ready_rise - start < 10 * 256 + 512) begin
          fail($sformatf("l2_req_ready rose %0d cycles after MBIST was started, sooner than March C- of a tag SRAM and the init sweep",
                         ready_rise - start));
        end
        for (int b = 0; b < 4; b++) begin
          expect_register(bank_register(b, BANK_STATUS), 32'h5, 32'h7, $sformatf("bank %0d BANK_STATUS after MBIST", b));
        end
        open_traffic();
        drain(2000, "first access after MBIST");
      end
      checks.hang_limit = 3000;
      open_traffic();
      make_pool(2);
      mixed_traffic(400, 45, 30);
      finish_test(1'b1);
    endtask

    // ========================================================================
    // STATUS at the end of MBIST
    // ========================================================================
    // STATUS is read back to back across the end of BIST. Each round starts
    // its reads two ring cycles later than the one before, so the rounds
    // together sample STATUS every few core cycles there. It must read 0010
    // until every sweep has ended and 0101 from then on. ring_clk runs at
    // 400 MHz, as in the register map run, so that a read takes few core
    // cycles. A second start during the last round must change nothing.
    task bist_end_run();
      int        rounds = 8;
      longint    start;
      longint    duration [$];
      int        done_reads;
      longint    sent;
      longint    longest;
      bit [31:0] status;
      cycle_limit = 40000;
      checks.hang_limit = 5000;
      ring_period_ns = 2.5;
      power_on();
      longest = 0;
      for (int k = 0; k < rounds; k++) begin
        fence();
        model.tags_invalid();
        l2.state.delete();
        start = cycle;
        write_register(REG_CONTROL, 32'h1);
        if (last_outputs.l2_req_ready) fail("l2_req_ready still high once the write that starts MBIST is answered");
        ready_seen = 1'b0;
        arm_first_access({30'(710 + k), 8'(100 + k), 2'(k)});
        if (k == rounds - 1) begin
          wait_until(start + 1500);
          write_register(REG_CONTROL, 32'h1);
        end

        wait_until(start + 10 * 256 + 300);
        wait_ring_cycles(2 * k);
        done_reads = 0;
        while (done_reads < 3 && cycle - start < 6000) begin
          sent = ring_cycle;
          read_register(REG_STATUS, status);
          if (ring_cycle - sent > longest) longest = ring_cycle - sent;
          if (status[3:0] == 4'b0010 && done_reads == 0) continue;
          if (status[3:0] != 4'b0101) begin
            fail($sformatf("STATUS reads %04b %0d cycles after MBIST was started, expected 0010 until its sweeps have ended, then 0101",
                           status[3:0], cycle - start));
          end
          done_reads++;
        end
        if (done_reads == 0) fail($sformatf("MBIST never ended in round %0d", k));
        wait_ready(3000, "after MBIST");
        duration.push_back(ready_rise - start);
        if (ready_rise - start < 10 * 256 + 512) begin
          fail($sformatf("l2_req_ready rose %0d cycles after MBIST was started, sooner than March C- of a tag SRAM and the init sweep",
                         ready_rise - start));
        end
        open_traffic();
        drain(2000, "first access after MBIST");
      end
      note($sformatf("MBIST took %0d cycles to l2_req_ready, %0d with a second start; a STATUS read takes up to %0d ring cycles",
                     duration[0], duration[rounds - 1], longest));
      if (longest > 2 * rounds) fail($sformatf("bench: %0d rounds leave gaps in the reads of STATUS", rounds));
      if (duration[rounds - 1] > duration[0] + 8 || duration[rounds - 1] < duration[0] - 8) begin
        fail($sformatf("a second start during MBIST moved l2_req_ready by %0d cycles", duration[rounds - 1] - duration[0]));
      end
      ring_period_ns = 10.0;
      checks.hang_limit = 3000;
      open_traffic();
      make_pool(2);
      mixed_traffic(400, 45, 30);
      finish_test(1'b1);
    endtask

    // ========================================================================
    // SEC-DED and poison
    // ========================================================================
    function line_error_t error_pattern(int kind);
      line_error_t error;
      error = no_error();
      case (kind)
        1:  error.flip[0][17]  = 1'b1;
        2:  error.flip[1][255] = 1'b1;
        3:  error.flip[0][256 + 4] = 1'b1;
        4:  error.flip[1][256 + 9] = 1'b1;
        5:  begin error.flip[0][3] = 1'b1; error.flip[0][200] = 1'b1; end
        6:  begin error.flip[1][90] = 1'b1; error.flip[1][256 + 2] = 1'b1; end
        7:  error.poison[0] = 1'b1;
        8:  begin error.poison[1] = 1'b1; error.flip[1][64] = 1'b1; end
        9:  begin error.flip[0][0] = 1'b1; error.flip[1][128] = 1'b1; end
        10: begin error.flip[0][1] = 1'b1; error.flip[0][2] = 1'b1; error.flip[0][3] = 1'b1; end
        default: ;
      endcase
      return error;
    endfunction

    task ecc_phase(string what, int follow, bit [39:0] base);
      bit [39:0] line;
      network.follow_mode = follow;
      for (int kind = 0; kind <= 10; kind++) begin
        line = base + 40'(kind);
        network.line_errors[line] = error_pattern(kind);
        l2.push_request(OP_GETS, line, 3'(kind % 8));
      end
      drain(3000, what);
      network.follow_mode = FOLLOW_NONE;
      note($sformatf("%s: %0d corrected and %0d uncorrectable beats so far", what, model.ecc_corrected, model.ecc_uncorrectable));
      expect_register(REG_ECC_CORRECTED, 32'(model.ecc_corrected), 32'hFFFF_FFFF, {what, " ECC_CORRECTED"});
      expect_register(REG_ECC_UNCORRECTABLE, 32'(model.ecc_uncorrectable), 32'hFFFF_FFFF, {what, " ECC_UNCORRECTABLE"});
    endtask

    task ecc_run();
      bit [39:0] line;
      cycle_limit = 14000;
      power_on();
      network.policy      = ALTERNATE;
      network.latency_min = 60;
      network.latency_max = 60;

      ecc_phase("lines to the L2", FOLLOW_NONE, 40'h00_0080_0000);
      ecc_phase("lines to the L2 and net_dout", FOLLOW_GETS, 40'h00_0081_0000);
      ecc_phase("lines to net_dout, used once by the L2", FOLLOW_PAIR, 40'h00_0082_0000);

      // lines that the L2 supplies pass through unchanged and are not counted
      for (int kind = 0; kind <= 10; kind++) l2.push_request(OP_GETS, 40'h00_0083_0000 + 40'(kind), 3'(kind % 8));
      drain(3000, "owned lines");
      for (int kind = 0; kind <= 10; kind++) begin
        line = 40'h00_0083_0000 + 40'(kind);
        l2.answer_errors[line] = error_pattern(kind);
        void'(network.push_foreign(OP_GETS, line, cycle));
      end
      drain(3000, "lines supplied by the L2");
      expect_register(REG_ECC_CORRECTED, 32'(model.ecc_corrected), 32'hFFFF_FFFF, "ECC_CORRECTED after L2 lines");
      expect_register(REG_ECC_UNCORRECTABLE, 32'(model.ecc_uncorrectable), 32'hFFFF_FFFF, "ECC_UNCORRECTABLE after L2 lines");

      // any write clears the counters
      expect_register(REG_FILL_COUNT, 32'(model.fill_count), 32'hFFFF_FFFF, "FILL_COUNT");
      write_register(REG_ECC_CORRECTED, 32'h5A5A_5A5A);
      write_register(REG_ECC_UNCORRECTABLE, 32'h0000_0001);
      write_register(REG_FILL_COUNT, 32'h8000_0000);
      model.ecc_corrected     = 0;
      model.ecc_uncorrectable = 0;
      model.fill_count        = 0;
      expect_register(REG_ECC_CORRECTED, 32'd0, 32'hFFFF_FFFF, "ECC_CORRECTED after a write");
      expect_register(REG_ECC_UNCORRECTABLE, 32'd0, 32'hFFFF_FFFF, "ECC_UNCORRECTABLE after a write");
      expect_register(REG_FILL_COUNT, 32'd0, 32'hFFFF_FFFF, "FILL_COUNT after a write");
      ecc_phase("lines after the counters were cleared", FOLLOW_GETS, 40'h00_0084_0000);
      finish_test(1'b1);
    endtask

    // ========================================================================
    // Tag parity and protocol errors
    // ========================================================================
    // ERR_INJECT makes the next tag write of a bank store bad parity. The own
    // miss for X is that write, so later requests to the set see the error
    // until an own miss rewrites the way.
    task parity_bank(int bank);
      bit [39:0] x;
      bit [39:0] y;
      bit [39:0] z;
      x = {30'd100, 8'd10, 2'(bank)};
      y = {30'd101, 8'd10, 2'(bank)};
      z = {30'd102, 8'd10, 2'(bank)};
      write_register(bank_register(bank, BANK_ERR_INJECT), 32'h1);
      expect_register(bank_register(bank, BANK_ERR_INJECT), 32'h1, 32'h1, $sformatf("bank %0d ERR_INJECT armed", bank));
      model.inject_armed[bank] = 1'b1;
      l2.push_request(OP_GETS, x, 3'd2);
      drain(1000, "miss that stores bad parity");
      expect_register(bank_register(bank, BANK_ERR_INJECT), 32'h0, 32'h1, $sformatf("bank %0d ERR_INJECT used", bank));
      wait_cycles(24);

      void'(network.push_foreign(OP_GETS, x, cycle));
      void'(network.push_foreign(OP_GETM, y, cycle));
      drain(500, "requests to a set with bad parity");
      l2.push_request(OP_PUTM, x, 3'd2);
      l2.push_request(OP_GETS, z, 3'd2);
      drain(1000, "miss that rewrites the way");
      wait_cycles(24);
      void'(network.push_foreign(OP_GETS, z, cycle));
      drain(500, "request after the way was rewritten");

      read_and_clear_parity(bank);
    endtask

    task read_and_clear_parity(int bank);
      bit [31:0] value;
      read_register(bank_register(bank, BANK_TAG_PARITY_ERRORS), value);
      if (value != 32'(model.parity_requests[bank]) && value != 32'(model.parity_ways[bank])) begin
        fail($sformatf("bank %0d TAG_PARITY_ERRORS reads %0d, expected %0d", bank, value, model.parity_requests[bank]));
      end
      write_register(bank_register(bank, BANK_TAG_PARITY_ERRORS), 32'h0);
      model.parity_requests[bank] = 0;
      model.parity_ways[bank]     = 0;
      expect_register(bank_register(bank, BANK_TAG_PARITY_ERRORS), 32'h0, 32'hFFFF_FFFF,
                      $sformatf("bank %0d TAG_PARITY_ERRORS after a write", bank));
    endtask

    // Reserved ops to a line held in O and to a line with an ORDERED entry,
    // from a foreign agent and with this agent's own ID and entry. Each must
    // get 0 and leave tag and entry as they were, so the foreign GetS and
    // GetM that follow still find the owner.
    task reserved_ops_on_live_lines();
      bit [39:0] owned;
      bit [39:0] pending;
      int        orders_before;
      int        count;
      int        entry;
      owned   = {30'd11, 8'd20, 2'd1};
      pending = {30'd12, 8'd21, 2'd1};
      l2.push_request(OP_GETS, owned, 3'd3);
      drain(500, "line held in O");

      network.latency_min = 200;
      network.latency_max = 200;
      orders_before = network.own_orders;
      l2.push_request(OP_GETS, pending, 3'd4);
      count = 0;
      while (network.own_orders == orders_before && count < 300) begin
        @(core_tick);
        count++;
      end
      network.latency_min = 30;
      network.latency_max = 30;
      entry = -1;
      for (int e = 0; e < ENTRY_SLOTS; e++) begin
        if (model.entries[1][e].phase == E_ORDERED && model.entries[1][e].line == pending) entry = e;
      end
      if (entry < 0) begin
        fail($sformatf("bench: the miss for line %h is not ORDERED", pending));
        return;
      end

      void'(network.push_foreign(OP_RSVD, owned, cycle));
      void'(network.push_foreign(OP_RSVD, pending, cycle));
      network.push_foreign_as(OP_RSVD, pending, OWN_AGENT, {2'd1, 6'(entry)}, cycle);
      network.push_foreign_as(OP_RSVD, owned, OWN_AGENT, {2'd1, 6'(entry)}, cycle);
      void'(network.push_foreign(OP_GETS, pending, cycle));
      void'(network.push_foreign(OP_GETS, owned, cycle));
      void'(network.push_foreign(OP_RSVD, owned, cycle));
      void'(network.push_foreign(OP_GETM, owned, cycle));
      drain(600, "reserved ops on live lines");
    endtask

    task parity_run();
      longint start;
      cycle_limit = 12000;
      power_on();
      network.latency_min = 30;
      network.latency_max = 30;
      parity_bank(0);
      parity_bank(3);

      // a reserved op is ignored and flagged by the bank of its address
      void'(network.push_foreign(OP_RSVD, {30'd7, 8'd20, 2'd1}, cycle));
      drain(200, "reserved op");
      reserved_ops_on_live_lines();
      expected_bank_errors[1] = 32'h4;
      expect_register(bank_register(1, BANK_PROTOCOL_ERRORS), 32'h4, 32'h7, "bank 1 PROTOCOL_ERRORS after a reserved op");
      write_register(bank_register(1, BANK_PROTOCOL_ERRORS), 32'h4);
      expected_bank_errors[1] = 32'h0;

      // whether SNOOP_COUNT includes a reserved op is not specified
      write_register(bank_register(1, BANK_SNOOP_COUNT), 32'h0);
      model.snoop_count[1] = 0;

      // two requests three cycles apart, to different banks, are both answered
      start = cycle + 20;
      if ((start - network.last_order) % 2 != 0) start++;
      network.odd_gap_once = 1'b1;
      void'(network.push_foreign(OP_GETS, {30'd8, 8'd21, 2'd2}, start));
      void'(network.push_foreign(OP_GETM, {30'd9, 8'd22, 2'd3}, start + 3));
      wait_until(start + 12);
      if (network.last_order != start + 3) fail($sformatf("bench: the odd-spaced request left at %0d", network.last_order));
      expect_register(REG_PROTOCOL_STATUS, 32'h1, 32'hF, "PROTOCOL_STATUS after odd spacing");
      write_register(REG_PROTOCOL_STATUS, 32'h1);

      make_pool(2);
      mixed_traffic(600, 45, 30);
      finish_test(1'b1);
    endtask

    // ========================================================================
    // Scan shift and capture
    // ========================================================================
    // The ports carry no function in test mode, so the bench checks nothing
    // there. The agent must then come up again from its resets.
    task shift_run();
      cycle_limit = 10000;
      power_on();
      make_pool(1);
      mixed_traffic(300, 40, 30);
      drain(2000, "before scan");
      fence();

      test_active = 1'b1;
      after_rising_edge();
      set_test_mode(1'b1);
      wait_cycles(4);
      set_scan_en(1'b1);
      wait_cycles(6);
      $display("FIGURE shift_start_ns %0d", longint'(real'($realtime)));
      repeat (1000) begin
        set_scan_in({16'(random.next()), random.next()});
        @(core_tick);
      end
      $display("FIGURE shift_end_ns %0d", longint'(real'($realtime)));

      // capture, then shift on
      set_scan_en(1'b0);
      wait_cycles(12);
      set_scan_en(1'b1);
      repeat (100) begin
        set_scan_in({16'(random.next()), random.next()});
        @(core_tick);
      end
      set_scan_en(1'b0);
      set_scan_in('0);
      wait_cycles(12);

      // back to function through both resets
      set_rst_n(1'b0);
      set_ring_rst_n(1'b0);
      wait_cycles(4);
      set_test_mode(1'b0);
      wait_cycles(8);
      test_active = 1'b0;
      power_on();
      make_pool(1);
      mixed_traffic(400, 40, 30);
      finish_test(1'b1);
    endtask

  endclass

endpackage
