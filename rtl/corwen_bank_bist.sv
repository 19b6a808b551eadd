// ============================================================================
// corwen_bank_bist.sv : March C- engine for the nine bank macros
// ============================================================================

module corwen_bank_bist
  import corwen_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           start,
  input  logic                           sweep_active,

  output logic                           active,
  output logic                           held,
  output logic                           finished,
  output logic                           busy,
  output logic                           done,
  output logic [WAYS:0]                  fail,

  output logic                           tag_read,
  output logic                           tag_write,
  output logic [SET_W-1:0]               tag_address,
  output logic [TAGWORD_W-1:0]           tag_write_word,
  input  logic [WAYS-1:0][TAGWORD_W-1:0] tag_read_word,

  output logic                           payload_read,
  output logic                           payload_write,
  output logic [ENTRY_W-1:0]             payload_address,
  output logic [PAYLOAD_W-1:0]           payload_write_data,
  input  logic [PAYLOAD_W-1:0]           payload_read_data
);

  // --------------------------------------------------------------------------
  // March elements
  // --------------------------------------------------------------------------
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0]       element;
  logic [SET_W-1:0] address;
  logic             write_phase;
  logic             descending;
  logic             has_read;
  logic             has_write;
  logic             read_value;
  logic             write_value;
  logic             last_address;
  logic             read_now;
  logic             write_now;
  logic             step_address;
  logic             payload_row;

  assign descending   = (element >= 3'd3);
  assign has_read     = (element != 3'd0);
  assign has_write    = (element != LAST_ELEMENT);
  assign read_value   = (element == 3'd2) | (element == 3'd4);
  assign write_value  = (element == 3'd1) | (element == 3'd3);
  assign last_address = descending ? (address == '0) : (&address);
  assign read_now     = active & has_read & ~write_phase;
  assign write_now    = active & has_write & (write_phase | ~has_read);
  assign step_address = active & (write_now | ~has_write);
  assign payload_row  = (address[SET_W-1:ENTRY_W] == '0);

  // A start is taken whenever no BIST is in progress. One that meets an
  // init sweep is held, and the March begins once the sweep has ended.
  logic accept;
  logic begin_march;
  logic held_q;

  assign accept      = start & ~busy;
  assign begin_march = ~sweep_active & (accept | held_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_q <= 1'b0;
    end else begin
      held_q <= (accept | held_q) & sweep_active;
    end
  end

  assign held = held_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      element     <= '0;
      address     <= '0;
      write_phase <= 1'b0;
    end else if (begin_march) begin
      active      <= 1'b1;
      element     <= '0;
      address     <= '0;
      write_phase <= 1'b0;
    end else if (active) begin
      write_phase <= read_now & has_write;
      if (step_address) begin
        if (!last_address) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end else if (element == LAST_ELEMENT) begin
          active <= 1'b0;
        end else begin
          element <= element + 1'b1;
          address <= (element >= 3'd2) ? '1 : '0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory commands
  // --------------------------------------------------------------------------
  assign tag_read           = read_now;
  assign tag_write          = write_now;
  assign tag_address        = address;
  assign tag_write_word     = {TAGWORD_W{write_value}};
  assign payload_read       = read_now & payload_row;
  assign payload_write      = write_now & payload_row;
  assign payload_address    = address[ENTRY_W-1:0];
  assign payload_write_data = {PAYLOAD_W{write_value}};

  // --------------------------------------------------------------------------
  // Compare, one cycle after each read
  // --------------------------------------------------------------------------
  logic check_tag;
  logic check_payload;
  logic check_value;
  logic last_check;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_tag     <= 1'b0;
      check_payload <= 1'b0;
      last_check    <= 1'b0;
    end else begin
      check_tag     <= read_now;
      check_payload <= read_now & payload_row;
      last_check    <= read_now & (element == LAST_ELEMENT) & last_address;
    end
  end

  always_ff @(posedge clk) begin
    check_value <= read_value;
  end

  logic [WAYS:0] mismatch;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    assign mismatch[w] = check_tag & (tag_read_word[w] != {TAGWORD_W{check_value}});
  end

  assign mismatch[WAYS] = check_payload & (payload_read_data != {PAYLOAD_W{check_value}});

  // The sweep takes the ports as the last read is issued
  assign finished = read_now & (element == LAST_ELEMENT) & last_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      fail <= '0;
      done <= 1'b0;
      busy <= 1'b0;
    end else if (accept) begin
      fail <= '0;
      done <= 1'b0;
      busy <= 1'b1;
    end else begin
      fail <= fail | mismatch;
      if (last_check) begin
        done <= 1'b1;
      end
      if (busy && !active && !held_q && !sweep_active) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
