// ============================================================================
// corwen_tb_checks.sv : response slot, reset and progress checks
// ============================================================================

`timescale 1ns/1ps

package corwen_tb_checks_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import corwen_ref_pkg::*;
  import corwen_tb_pkg::*;
  import corwen_tb_network_pkg::*;

  class corwen_tb_checks;
    corwen_tb_network network;

    longint fall_cycle        = 0;
    longint rise_cycle        = -1;
    longint last_activity     = 0;
    int     hang_limit        = 3000;
    int     slots_checked     = 0;
    int     slots_nonzero     = 0;

    // rst_n reaches an output register through two synchronizer stages and
    // the reset distribution register, so outputs are idle from the fifth
    // cycle after it falls.
    localparam int RESET_SETTLE = 5;

    function new(corwen_tb_network network);
      this.network = network;
    endfunction

    // ========================================================================
    // Snoop responses: the expected value in cycle n+8, zero elsewhere
    // ========================================================================
    function void check_response(bit [7:0] response, bit settled);
      response_expect_t slot;
      while (network.responses.size() > 0 && network.responses[0].due < cycle) begin
        slot = network.responses.pop_front();
        fail($sformatf("response slot of request %h at cycle %0d was never checked", slot.request, slot.due));
      end
      if (network.responses.size() > 0 && network.responses[0].due == cycle) begin
        slot = network.responses.pop_front();
        if (slot.mask == 8'h00) return;
        slots_checked++;
        if (response != 8'h00) slots_nonzero++;
        if (((response ^ slot.value) & slot.mask) != 8'h00 || response[7:5] != 3'b000) begin
          fail($sformatf("snoop_rsp %02h, expected %02h (mask %02h) for op %0d agent %0d txn %02h line %h ordered at %0d",
                         response, slot.value, slot.mask, slot.request[1:0], slot.request[8:2], slot.request[16:9],
                         slot.request[59:20], cycle - 8));
        end
        return;
      end
      if (settled && response != 8'h00) fail($sformatf("snoop_rsp %02h in a cycle without a response slot", response));
    endfunction

    // ========================================================================
    // Ports while the agent is in reset or initializing
    // ========================================================================
    function void check_reset(core_outputs_t o, bit rst_n_now);
      if (!rst_n_now) begin
        if (o.l2_req_ready)   fail("l2_req_ready high while rst_n is low");
        if (o.l2_din_ready)   fail("l2_din_ready high while rst_n is low");
        if (o.net_din_credit) fail("net_din_credit pulse while rst_n is low");
        if (cycle - fall_cycle >= RESET_SETTLE) begin
          if (o.net_req_valid)  fail("net_req_valid high while the agent is in reset");
          if (o.net_dout_valid) fail("net_dout_valid high while the agent is in reset");
          if (o.l2_dout_valid)  fail("l2_dout_valid high while the agent is in reset");
        end
        return;
      end
      if (rise_cycle >= 0 && cycle - rise_cycle < 512 && o.l2_req_ready) begin
        fail($sformatf("l2_req_ready high %0d cycles after reset release, before the 512-cycle init sweep can end",
                       cycle - rise_cycle));
      end
    endfunction

    // ========================================================================
    // Progress
    // ========================================================================
    function void check_progress(core_outputs_t o, core_inputs_t i, bit waiting);
      if (o.net_req_valid || o.net_dout_valid || o.net_din_credit || (o.l2_dout_valid && i.l2_dout_ready)
          || i.snoop_req_valid || i.net_din_valid || (i.l2_din_valid && o.l2_din_ready)
          || (i.l2_req_valid && o.l2_req_ready) || !waiting) begin
        last_activity = cycle;
      end
      if (cycle - last_activity > hang_limit) begin
        fail($sformatf("no transfer on any port for %0d cycles while transactions are outstanding", hang_limit));
        last_activity = cycle;
      end
    endfunction

    function void step(core_outputs_t o, core_inputs_t i, bit rst_n_now, bit waiting);
      bit settled;
      settled = rst_n_now || cycle - fall_cycle >= RESET_SETTLE;
      check_response(o.snoop_rsp, settled);
      check_reset(o, rst_n_now);
      check_progress(o, i, waiting);
    endfunction

  endclass

endpackage
