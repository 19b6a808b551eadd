// ============================================================================
// corwen_tb_regmap.sv : register map table and its run
// ============================================================================

`timescale 1ns/1ps

package corwen_tb_regmap_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import corwen_ref_pkg::*;
  import corwen_tb_pkg::*;
  import corwen_tb_network_pkg::*;
  import corwen_tb_env_pkg::*;
  import corwen_tb_control_pkg::*;
  import corwen_sram_fault_pkg::*;

  typedef enum {RO, RW, WO, WC, W1C, RW_SC} access_t;

  // What a reset of one domain alone does to a field
  typedef enum {CLEARED, KEPT, LIVE, FIXED} effect_t;

  typedef enum {AT_POWER_ON, AFTER_CORE_RESET, AFTER_RING_RESET} moment_t;

  typedef struct {
    bit        per_bank;
    bit [7:0]  offset;
    string     name;
    string     field;
    int        msb;
    int        lsb;
    access_t   access;
    bit [31:0] reset;
    effect_t   core;
    effect_t   ring;
  } field_t;

  class corwen_tb_regmap extends corwen_tb_control;

    field_t            fields [$];
    bit [31:0]         snapshot [bit [7:0]];
    string             first_run;
    bit                first_done = 1'b0;

    function new(string test_name, longint seed);
      super.new(test_name, seed);
      first_run = "";
      for (int i = 0; i < test_name.len(); i++) begin
        if (test_name[i] == ",") first_run = test_name.substr(0, i - 1);
      end
      build_map();
    endfunction

    // ========================================================================
    // Register map, as given in the Corwen-CA Interface, section Registers
    // ========================================================================
    function void add(bit per_bank, bit [7:0] offset, string register_name, string field, int msb, int lsb,
                      access_t access, bit [31:0] reset, effect_t core, effect_t ring);
      field_t row;
      row.per_bank = per_bank;
      row.offset   = offset;
      row.name     = register_name;
      row.field    = field;
      row.msb      = msb;
      row.lsb      = lsb;
      row.access   = access;
      row.reset    = reset;
      row.core     = core;
      row.ring     = ring;
      fields.push_back(row);
    endfunction

    function void build_map();
      // Top registers
      add(0, 8'h00, "ID",                "id",             31,  0, RO,    32'h4341_0100, FIXED,   FIXED);
      add(0, 8'h04, "AGENT_ID",          "agent",           6,  0, RW,    0,             CLEARED, KEPT);
      add(0, 8'h04, "AGENT_ID",          "reserved",       31,  7, RO,    0,             FIXED,   FIXED);
      add(0, 8'h08, "CONTROL",           "mbist_start",     0,  0, WO,    0,             FIXED,   FIXED);
      add(0, 8'h08, "CONTROL",           "reserved",       31,  1, RO,    0,             FIXED,   FIXED);
      add(0, 8'h0C, "STATUS",            "init_done",       0,  0, RO,    1,             LIVE,    LIVE);
      add(0, 8'h0C, "STATUS",            "mbist_busy",      1,  1, RO,    0,             LIVE,    LIVE);
      add(0, 8'h0C, "STATUS",            "mbist_done",      2,  2, RO,    0,             CLEARED, KEPT);
      add(0, 8'h0C, "STATUS",            "mbist_fail",      3,  3, RO,    0,             CLEARED, KEPT);
      add(0, 8'h0C, "STATUS",            "reserved",       31,  4, RO,    0,             FIXED,   FIXED);
      add(0, 8'h10, "MBIST_FAIL0",       "fail",           31,  0, RO,    0,             CLEARED, KEPT);
      add(0, 8'h14, "MBIST_FAIL1",       "fail",            5,  0, RO,    0,             CLEARED, KEPT);
      add(0, 8'h14, "MBIST_FAIL1",       "reserved",       31,  6, RO,    0,             FIXED,   FIXED);
      add(0, 8'h18, "ECC_CORRECTED",     "count",          31,  0, WC,    0,             CLEARED, KEPT);
      add(0, 8'h1C, "ECC_UNCORRECTABLE", "count",          31,  0, WC,    0,             CLEARED, KEPT);
      add(0, 8'h20, "FILL_COUNT",        "count",          31,  0, WC,    0,             CLEARED, KEPT);
      add(0, 8'h24, "PROTOCOL_STATUS",   "spacing",         0,  0, W1C,   0,             CLEARED, KEPT);
      add(0, 8'h24, "PROTOCOL_STATUS",   "din_credit",      1,  1, W1C,   0,             CLEARED, KEPT);
      add(0, 8'h24, "PROTOCOL_STATUS",   "forward_cap",     2,  2, W1C,   0,             CLEARED, KEPT);
      add(0, 8'h24, "PROTOCOL_STATUS",   "din_agent",       3,  3, W1C,   0,             CLEARED, KEPT);
      add(0, 8'h24, "PROTOCOL_STATUS",   "probe_fifo",      4,  4, W1C,   0,             CLEARED, KEPT);
      add(0, 8'h24, "PROTOCOL_STATUS",   "reserved",       31,  5, RO,    0,             FIXED,   FIXED);

      // Registers of each bank, offsets from 0x80 + 0x20*b
      add(1, 8'h00, "BANK_STATUS",       "init_done",       0,  0, RO,    1,             LIVE,    LIVE);
      add(1, 8'h00, "BANK_STATUS",       "bist_busy",       1,  1, RO,    0,             LIVE,    LIVE);
      add(1, 8'h00, "BANK_STATUS",       "bist_done",       2,  2, RO,    0,             CLEARED, KEPT);
      add(1, 8'h00, "BANK_STATUS",       "reserved",        7,  3, RO,    0,             FIXED,   FIXED);
      add(1, 8'h00, "BANK_STATUS",       "entries",        14,  8, RO,    0,             LIVE,    LIVE);
      add(1, 8'h00, "BANK_STATUS",       "reserved",       31, 15, RO,    0,             FIXED,   FIXED);
      add(1, 8'h04, "TAG_PARITY_ERRORS", "count",          31,  0, WC,    0,             CLEARED, KEPT);
      add(1, 8'h08, "SNOOP_COUNT",       "count",          31,  0, WC,    0,             CLEARED, KEPT);
      add(1, 8'h0C, "PROBE_COUNT",       "count",          31,  0, WC,    0,             CLEARED, KEPT);
      add(1, 8'h10, "FORWARD_COUNT",     "count",          31,  0, WC,    0,             CLEARED, KEPT);
      add(1, 8'h14, "ERR_INJECT",        "inject",          0,  0, RW_SC, 0,             CLEARED, KEPT);
      add(1, 8'h14, "ERR_INJECT",        "reserved",       31,  1, RO,    0,             FIXED,   FIXED);
      add(1, 8'h18, "PROTOCOL_ERRORS",   "probe_overflow",  0,  0, W1C,   0,             CLEARED, KEPT);
      add(1, 8'h18, "PROTOCOL_ERRORS",   "landing",         1,  1, W1C,   0,             CLEARED, KEPT);
      add(1, 8'h18, "PROTOCOL_ERRORS",   "protocol",        2,  2, W1C,   0,             CLEARED, KEPT);
      add(1, 8'h18, "PROTOCOL_ERRORS",   "reserved",       31,  3, RO,    0,             FIXED,   FIXED);
      add(1, 8'h1C, "BANK_RESERVED",     "reserved",       31,  0, RO,    0,             FIXED,   FIXED);
    endfunction

    // ========================================================================
    // Table lookups
    // ========================================================================
    function bit [31:0] mask_of(field_t row);
      return (32'hFFFF_FFFF >> (31 - row.msb + row.lsb)) << row.lsb;
    endfunction

    function bit [7:0] address_of(field_t row, int bank);
      return row.per_bank ? bank_register(bank, 0) + row.offset : row.offset;
    endfunction

    function int bank_of(bit [7:0] addr);
      return addr[7] ? int'(addr[6:5]) : -1;
    endfunction

    function bit [7:0] offset_of(bit [7:0] addr);
      return addr[7] ? {3'd0, addr[4:0]} : addr;
    endfunction

    function bit row_at(field_t row, bit [7:0] addr);
      return row.per_bank == addr[7] && row.offset == offset_of(addr);
    endfunction

    function string name_of(bit [7:0] addr);
      foreach (fields[i]) begin
        if (!row_at(fields[i], addr)) continue;
        if (addr[7]) return $sformatf("bank %0d %s", bank_of(addr), fields[i].name);
        return fields[i].name;
      end
      return "unlisted";
    endfunction

    function bit listed(bit [7:0] addr);
      foreach (fields[i]) if (row_at(fields[i], addr)) return 1'b1;
      return 1'b0;
    endfunction

    // Every address of the map, the top's first and then bank by bank
    function void addresses(output bit [7:0] list [$]);
      list.delete();
      for (int a = 0; a < 256; a++) if (listed(8'(a))) list.push_back(8'(a));
    endfunction

    // The fields of a register cover its 32 bits exactly once
    function void check_table();
      bit [7:0]  list [$];
      bit [31:0] covered;
      addresses(list);
      foreach (list[j]) begin
        covered = '0;
        foreach (fields[i]) begin
          if (!row_at(fields[i], list[j])) continue;
          if ((covered & mask_of(fields[i])) != 0) fail($sformatf("bench: fields of %s overlap", name_of(list[j])));
          if ((fields[i].reset & ~(mask_of(fields[i]) >> fields[i].lsb)) != 0) begin
            fail($sformatf("bench: reset value of %s.%s is wider than the field", fields[i].name, fields[i].field));
          end
          covered |= mask_of(fields[i]);
        end
        if (covered != 32'hFFFF_FFFF) fail($sformatf("bench: fields of %s leave bits %08h out", name_of(list[j]), ~covered));
      end
      if (list.size() != 10 + 4 * 8) fail($sformatf("bench: the map holds %0d registers", list.size()));
    endfunction

    // Value that a field must read at a moment, from the table and the values
    // read before the reset
    function bit [31:0] expected_field(field_t row, bit [7:0] addr, moment_t moment);
      effect_t effect;
      case (moment)
        AFTER_CORE_RESET: effect = row.core;
        AFTER_RING_RESET: effect = row.ring;
        default:          effect = CLEARED;
      endcase
      if (effect == KEPT) return snapshot[addr] & mask_of(row);
      return row.reset << row.lsb;
    endfunction

    // ========================================================================
    // Register checks through the ring
    // ========================================================================
    task compare_register(bit [7:0] addr, bit [31:0] value, bit [31:0] expected, string when);
      foreach (fields[i]) begin
        if (!row_at(fields[i], addr)) continue;
        if (((value ^ expected) & mask_of(fields[i])) != 0) begin
          fail($sformatf("%s: %s.%s [%0d:%0d] (%02h) reads %0h, expected %0h", when, name_of(addr), fields[i].field,
                         fields[i].msb, fields[i].lsb, addr, (value & mask_of(fields[i])) >> fields[i].lsb,
                         (expected & mask_of(fields[i])) >> fields[i].lsb));
        end
      end
    endtask

    task check_map(moment_t moment, string when);
      bit [7:0]  list [$];
      bit [31:0] value;
      bit [31:0] expected;
      addresses(list);
      foreach (list[j]) begin
        expected = '0;
        foreach (fields[i]) if (row_at(fields[i], list[j])) expected |= expected_field(fields[i], list[j], moment);
        read_register(list[j], value);
        compare_register(list[j], value, expected, when);
      end
    endtask

    task take_snapshot();
      bit [7:0] list [$];
      addresses(list);
      snapshot.delete();
      foreach (list[j]) read_register(list[j], snapshot[list[j]]);
    endtask

    // Registers sit at aligned addresses, so every aligned address outside
    // the map is tried, with one unaligned address beside each register.
    // All must answer RSP_BADADDR, to a read and to a write alike.
    task check_unlisted();
      bit [7:0]     list [$];
      bit [7:0]     tried [$];
      ring_packet_t response;
      addresses(list);
      for (int a = 0; a < 256; a += 4) if (!listed(8'(a))) tried.push_back(8'(a));
      foreach (list[j]) tried.push_back(list[j] + 8'(1 + j % 3));
      foreach (tried[i]) begin
        ring_access(i % 2 ? RING_WRITE : RING_READ, tried[i], 32'hFFFF_FFFF, response);
        if (response.cmd != RING_RSP_BADADDR) begin
          fail($sformatf("access to unlisted address %02h answered cmd %0d, expected RSP_BADADDR", tried[i], response.cmd));
        end
      end
      note($sformatf("%0d unlisted addresses answer RSP_BADADDR", tried.size()));
    endtask

    // Each register is written with ones in every field but the write-only
    // ones, and read back. Registers with writable fields are then written
    // with zeros and read back again.
    task check_writes();
      bit [7:0]  list [$];
      bit [31:0] data;
      bit [31:0] value;
      bit [31:0] expected;
      bit        writable;
      addresses(list);
      foreach (list[j]) begin
        for (int pass = 0; pass < 2; pass++) begin
          data     = '0;
          expected = '0;
          writable = 1'b0;
          foreach (fields[i]) begin
            if (!row_at(fields[i], list[j])) continue;
            if (fields[i].access != WO && pass == 0) data |= mask_of(fields[i]);
            if (fields[i].access inside {RW, RW_SC}) writable = 1'b1;
          end
          if (pass == 1 && !writable) break;
          write_register(list[j], data);
          foreach (fields[i]) begin
            if (!row_at(fields[i], list[j])) continue;
            case (fields[i].access)
              RW, RW_SC: expected |= data & mask_of(fields[i]);
              RO:        expected |= fields[i].reset << fields[i].lsb;
              default:   ;
            endcase
          end
          read_register(list[j], value);
          compare_register(list[j], value, expected, pass == 0 ? "after a write of ones" : "after a write of zeros");
        end
      end
    endtask

    // Write-clear registers clear on any write. Write-one-to-clear fields
    // keep their value for a 0 and clear for a 1.
    task check_clears();
      bit [7:0]  list [$];
      bit [31:0] clearing;
      bit [31:0] previous;
      bit [31:0] value;
      bit [31:0] expected;
      bit        one_to_clear;
      addresses(list);
      foreach (list[j]) begin
        clearing     = '0;
        one_to_clear = 1'b0;
        foreach (fields[i]) begin
          if (!row_at(fields[i], list[j])) continue;
          if (fields[i].access inside {WC, W1C}) clearing |= mask_of(fields[i]);
          if (fields[i].access == W1C) one_to_clear = 1'b1;
        end
        if (clearing == 0) continue;
        read_register(list[j], previous);
        if ((previous & clearing) == 0) fail($sformatf("bench: %s (%02h) reads 0 before its clearing write", name_of(list[j]), list[j]));
        for (int pass = 0; pass < 2; pass++) begin
          if (pass == 1 && !one_to_clear) break;
          write_register(list[j], pass == 0 ? 32'd0 : 32'hFFFF_FFFF);
          expected = previous;
          foreach (fields[i]) begin
            if (!row_at(fields[i], list[j])) continue;
            if (fields[i].access == WC || (fields[i].access == W1C && pass == 1)) expected &= ~mask_of(fields[i]);
          end
          read_register(list[j], value);
          compare_register(list[j], value, expected, pass == 0 ? "after a clearing write of zeros" : "after a clearing write of ones");
          previous = value;
        end
      end
    endtask

    // ========================================================================
    // Moving the registers away from their reset values
    // ========================================================================
    // Each bank gets an own GetS and an own GetM in one set, each followed by
    // a foreign GetS while its entry is ORDERED, so the bank records a
    // forward, the GetM's forward becomes a deferred SHARE probe, and the
    // buffer reads out a corrected and a poisoned line. Then ERR_INJECT makes
    // the tag write of one more own GetS store bad parity, which a foreign
    // GetS to that line finds once the entry is free. A reserved op per bank
    // and one odd request spacing set the protocol flags, and ERR_INJECT is
    // armed again at the end.
    task move_registers(int round);
      bit [39:0]   line;
      line_error_t error;
      longint      start;
      bit [31:0]   value;

      network.follow_mode = FOLLOW_GETS;
      for (int b = 0; b < 4; b++) begin
        line  = {30'(400 + 8 * round + b), 8'(60 + round), 2'(b)};
        error = no_error();
        error.flip[0][b + 7] = 1'b1;
        network.line_errors[line] = error;
        l2.push_request(OP_GETS, line, 3'd1);
        line  = {30'(500 + 8 * round + b), 8'(60 + round), 2'(b)};
        error = no_error();
        error.poison[1] = 1'b1;
        network.line_errors[line] = error;
        l2.push_request(OP_GETM, line, 3'd2);
      end
      drain(3000, "misses followed by foreign requests");
      network.follow_mode = FOLLOW_NONE;

      for (int b = 0; b < 4; b++) begin
        write_register(bank_register(b, BANK_ERR_INJECT), 32'h1);
        model.inject_armed[b] = 1'b1;
        l2.push_request(OP_GETS, {30'(600 + 8 * round + b), 8'(64 + round), 2'(b)}, 3'd3);
      end
      drain(1000, "misses that store bad parity");
      for (int b = 0; b < 4; b++) begin
        read_register(bank_register(b, BANK_ERR_INJECT), value);
        if (value != 32'd0) fail($sformatf("bank %0d ERR_INJECT reads %08h once a tag write has used it", b, value));
        void'(network.push_foreign(OP_GETS, {30'(600 + 8 * round + b), 8'(64 + round), 2'(b)}, cycle));
        void'(network.push_foreign(OP_RSVD, {30'd9, 8'(70 + round), 2'(b)}, cycle));
      end
      drain(500, "requests to a set with bad parity, and reserved ops");

      start = cycle + 20;
      if ((start - network.last_order) % 2 != 0) start++;
      network.odd_gap_once = 1'b1;
      void'(network.push_foreign(OP_GETS, {30'd10, 8'(72 + round), 2'd2}, start));
      void'(network.push_foreign(OP_GETS, {30'd11, 8'(72 + round), 2'd3}, start + 3));
      wait_until(start + 12);
      drain(500, "an odd request spacing");

      for (int b = 0; b < 4; b++) begin
        write_register(bank_register(b, BANK_ERR_INJECT), 32'h1);
        model.inject_armed[b] = 1'b1;
      end
    endtask

    // The registers that move_registers and MBIST must have moved
    task check_moved();
      bit [31:0] moved [bit [7:0]];
      moved[REG_AGENT_ID]          = 32'h0000_007F;
      moved[REG_STATUS]            = 32'h0000_000C;
      moved[REG_MBIST_FAIL0]       = 32'hFFFF_FFFF;
      moved[REG_ECC_CORRECTED]     = 32'hFFFF_FFFF;
      moved[REG_ECC_UNCORRECTABLE] = 32'hFFFF_FFFF;
      moved[REG_FILL_COUNT]        = 32'hFFFF_FFFF;
      moved[REG_PROTOCOL_STATUS]   = 32'h0000_0001;
      for (int b = 0; b < 4; b++) begin
        moved[bank_register(b, BANK_TAG_PARITY_ERRORS)] = 32'hFFFF_FFFF;
        moved[bank_register(b, BANK_SNOOP_COUNT)]       = 32'hFFFF_FFFF;
        moved[bank_register(b, BANK_PROBE_COUNT)]       = 32'hFFFF_FFFF;
        moved[bank_register(b, BANK_FORWARD_COUNT)]     = 32'hFFFF_FFFF;
        moved[bank_register(b, BANK_ERR_INJECT)]        = 32'h0000_0001;
        moved[bank_register(b, BANK_PROTOCOL_ERRORS)]   = 32'h0000_0004;
      end
      foreach (moved[addr]) begin
        if ((snapshot[addr] & moved[addr]) == 0) begin
          fail($sformatf("bench: %s (%02h) still reads %08h, so a reset cannot be told from no reset",
                         name_of(addr), addr, snapshot[addr]));
        end
      end
    endtask

    // ========================================================================
    // Resets of one domain alone
    // ========================================================================
    // The agent is idle. The first access after the ring reset is made as
    // soon as the ring master may send. The one after the core reset is made
    // as rst_n rises and reads STATUS during the init sweep.
    task ring_reset_alone();
      wait_ring_cycles(2);
      set_ring_rst_n(1'b0);
      wait_ring_cycles(6);
      set_ring_rst_n(1'b1);
      check_map(AFTER_RING_RESET, "after a ring reset alone");
    endtask

    task core_reset_alone();
      bit [31:0] value;
      fence();
      wait_cycles(4);
      set_core_reset(1'b1);
      wait_cycles(20);
      set_core_reset(1'b0);
      read_register(REG_STATUS, value);
      if (ready_seen) fail("bench: the STATUS read in the init sweep was answered after the sweep");
      compare_register(REG_STATUS, value, 32'd0, "first access after a core reset alone, in the init sweep");
      wait_ready(1500, "after a core reset alone");
      check_map(AFTER_CORE_RESET, "after a core reset alone");
    endtask

    // ========================================================================
    // Run
    // ========================================================================
    // Control runs may come first in the same simulation (test=A,B,regmap),
    // which keeps the bench within its number of runs. The end of the last
    // one then hands over to the register map instead of finishing.
    virtual task run_test();
      if (first_run != "") begin
        test_name = first_run;
        super.run_test();
        first_done   = 1'b1;
        test_name    = "regmap";
        cycle_origin = cycle;
      end
      regmap_run();
      if (!ring.idle()) fail("the ring master still waits for packets at the end of the run");
      end_run();
    endtask

    virtual function void end_run();
      if (first_run != "" && !first_done && total_failures() == 0) begin
        if (chain_index < chain.size() - 1) super.end_run();
        else note($sformatf("run %s passed, the register map follows", test_name));
        return;
      end
      super.end_run();
    endfunction

    task regmap_run();
      cycle_limit = 40000;
      check_table();

      // The map does not depend on the ring's clock, so ring_clk runs at
      // 400 MHz here to keep the run short. The other runs keep 100 MHz.
      ring_period_ns = 2.5;

      // Reset values, with no register written since power-on
      set_rst_n(1'b0);
      set_ring_rst_n(1'b0);
      wait_cycles(40);
      set_ring_rst_n(1'b1);
      wait_cycles(10);
      set_core_reset(1'b0);
      wait_ready(1500, "after power-on reset");
      check_map(AT_POWER_ON, "at power-on");
      check_unlisted();
      check_writes();
      note("reset values, unlisted addresses and writes checked");

      // MBIST with one failing macro, then traffic
      set_agent_id();
      wait_until(ready_rise + 6);
      open_traffic();
      make_pool(1);
      // The fast ring answers the write that starts MBIST within a few
      // cycles, so the L2 request armed after it waits through the whole
      // March test, longer than the usual limit without a transfer.
      checks.hang_limit = 4000;
      inject_fault("u_bank1.u_tag_array.g_way[6].u_ram.u_macro", 11, 1'b0);
      run_bist(32'h1 << 15, 32'd0, 40'h00_0071_0001);
      checks.hang_limit = 3000;
      move_registers(0);
      take_snapshot();
      check_moved();

      // Each reset alone
      ring_reset_alone();
      core_reset_alone();
      note("each reset alone checked");

      // Clearing writes, on values moved again
      set_agent_id();
      wait_until(ready_rise + 6);
      open_traffic();
      move_registers(1);
      check_clears();
    endtask

  endclass

endpackage
