// ============================================================================
// corwen_mbist_ctrl.sv : memory BIST of all banks and the buffer SRAMs
// ============================================================================

module corwen_mbist_ctrl
  import corwen_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,

  output logic                  bank_bist_start,
  input  logic [3:0]            bank_bist_busy,
  input  logic [3:0]            bank_bist_done,
  input  logic [3:0][WAYS:0]    bank_bist_fail,
  input  logic                  banks_ready,

  output logic                  ram_test,
  output logic                  ram_ce,
  output logic                  ram_we,
  output logic [LINE_W-1:0]     ram_addr,
  output logic                  ram_pattern,
  output logic                  ram_compare,
  input  logic [1:0]            ram_fail,

  output logic                  busy,
  output logic                  testing,
  output logic                  done,
  output logic [37:0]           fail_map
);

  // Bank results are ignored until the banks have seen the start pulse, and
  // the buffer result until its last compare has come back. BIST ends once
  // every bank has also finished the sweep after its March and takes
  // allocations again: testing falls one cycle before busy, so the init flag,
  // which waits for testing to fall, rises in the same cycle as done.
  localparam int SETTLE_CYCLES = 8;
  localparam int DRAIN_CYCLES  = 4;
  localparam int LAST_ELEMENT  = 5;

  // ==========================================================================
  // March C- on the buffer SRAMs
  // ==========================================================================
  // Elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0.
  // Both SRAMs run the same sequence with solid 0 and 1 backgrounds.
  logic              march_q;
  logic [2:0]        element_q;
  logic [LINE_W-1:0] address_q;
  logic              step_q;
  logic              two_steps;
  logic              descending;
  logic              read_value;
  logic              last_address;

  assign two_steps    = (element_q != 3'd0) && (element_q != 3'(LAST_ELEMENT));
  assign descending   = element_q >= 3'd3;
  assign read_value   = (element_q == 3'd2) || (element_q == 3'd4);
  assign last_address = descending ? (address_q == '0) : (address_q == '1);

  logic              ram_ce_q;
  logic              ram_we_q;
  logic [LINE_W-1:0] ram_addr_q;
  logic              ram_pattern_q;
  logic              ram_compare_q;

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic              busy_q;
  logic              finish_q;
  logic              done_q;
  logic [3:0]        settle_q;
  logic [2:0]        drain_q;
  logic [1:0]        own_fail_q;
  logic [37:0]       fail_map_q;
  logic              bank_start_q;
  logic              banks_finished;
  logic [4*(WAYS+1)-1:0] bank_fail_flat;

  assign banks_finished = &(bank_bist_done & ~bank_bist_busy);
  assign bank_fail_flat = bank_bist_fail;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q        <= 1'b0;
      finish_q      <= 1'b0;
      done_q        <= 1'b0;
      march_q       <= 1'b0;
      settle_q      <= 4'd0;
      drain_q       <= 3'd0;
      own_fail_q    <= 2'b00;
      fail_map_q    <= '0;
      bank_start_q  <= 1'b0;
      ram_ce_q      <= 1'b0;
      ram_we_q      <= 1'b0;
      ram_compare_q <= 1'b0;
    end else begin
      bank_start_q  <= start & ~busy_q;
      ram_ce_q      <= 1'b0;
      ram_we_q      <= 1'b0;
      ram_compare_q <= 1'b0;

      if (start && !busy_q) begin
        busy_q     <= 1'b1;
        finish_q   <= 1'b0;
        done_q     <= 1'b0;
        march_q    <= 1'b1;
        element_q  <= 3'd0;
        address_q  <= '0;
        step_q     <= 1'b0;
        settle_q   <= 4'(SETTLE_CYCLES);
        drain_q    <= 3'(DRAIN_CYCLES);
        own_fail_q <= 2'b00;
        fail_map_q <= '0;
      end else if (busy_q) begin
        own_fail_q <= own_fail_q | ram_fail;
        if (settle_q != 4'd0) begin
          settle_q <= settle_q - 4'd1;
        end

        if (march_q) begin
          ram_ce_q      <= 1'b1;
          ram_addr_q    <= address_q;
          ram_we_q      <= (element_q == 3'd0) || step_q;
          ram_compare_q <= (element_q != 3'd0) && !step_q;
          ram_pattern_q <= step_q ? ~read_value : read_value;
          if (two_steps && !step_q) begin
            step_q <= 1'b1;
          end else begin
            step_q <= 1'b0;
            if (last_address) begin
              if (element_q == 3'(LAST_ELEMENT)) begin
                march_q <= 1'b0;
              end else begin
                element_q <= element_q + 3'd1;
                address_q <= (element_q + 3'd1 >= 3'd3) ? '1 : '0;
              end
            end else begin
              address_q <= descending ? address_q - 1'b1 : address_q + 1'b1;
            end
          end
        end else if (drain_q != 3'd0) begin
          drain_q <= drain_q - 3'd1;
        end else if (finish_q) begin
          busy_q     <= 1'b0;
          finish_q   <= 1'b0;
          done_q     <= 1'b1;
          fail_map_q <= {own_fail_q, bank_fail_flat};
        end else if (settle_q == 4'd0 && banks_finished && banks_ready) begin
          finish_q   <= 1'b1;
        end
      end
    end
  end

  assign bank_bist_start = bank_start_q;
  assign ram_test        = busy_q;
  assign ram_ce          = ram_ce_q;
  assign ram_we          = ram_we_q;
  assign ram_addr        = ram_addr_q;
  assign ram_pattern     = ram_pattern_q;
  assign ram_compare     = ram_compare_q;
  assign busy            = busy_q | (|bank_bist_busy);
  assign testing         = (busy_q & ~finish_q) | (|bank_bist_busy);
  assign done            = done_q;
  assign fail_map        = fail_map_q;

endmodule
