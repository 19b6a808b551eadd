// ============================================================================
// corwen_clock_gen.sv : domain clock enables, shift stagger and capture
// ============================================================================

module corwen_clock_gen (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [4:0] domain_enable
);

  // Domain k is the top for k = 0 and bank k-1 otherwise. These flops run on
  // the ungated clock and are left out of the scan chains.
  typedef enum logic [2:0] {
    ST_FUNC,
    ST_SHIFT,
    ST_WAIT,
    ST_PULSE,
    ST_HOLD
  } state_t;

  state_t     state_q;
  logic [1:0] count_q;
  logic [4:0] enable_q;
  logic       scan_en_sync;

  corwen_sync u_scan_en_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  // --------------------------------------------------------------------------
  // Enable sequencer
  // --------------------------------------------------------------------------
  // Capture: gates close when scan_en falls, stay closed 4 cycles, open for
  // exactly 2 cycles (launch and capture), then stay closed until shift.
  always_ff @(posedge clk) begin
    if (!test_mode) begin
      state_q  <= ST_FUNC;
      count_q  <= 2'd0;
      enable_q <= 5'b11111;
    end else if (scan_en_sync) begin
      count_q <= 2'd0;
      if (state_q == ST_SHIFT) begin
        enable_q <= {enable_q[3:0], enable_q[4]};
      end else begin
        state_q  <= ST_SHIFT;
        enable_q <= 5'b00001;
      end
    end else begin
      case (state_q)
        ST_WAIT: begin
          count_q <= count_q + 2'd1;
          if (count_q == 2'd3) begin
            state_q  <= ST_PULSE;
            count_q  <= 2'd0;
            enable_q <= 5'b11111;
          end
        end
        ST_PULSE: begin
          count_q <= count_q + 2'd1;
          if (count_q == 2'd1) begin
            state_q  <= ST_HOLD;
            enable_q <= 5'b00000;
          end
        end
        ST_HOLD: begin
          enable_q <= 5'b00000;
        end
        default: begin
          state_q  <= ST_WAIT;
          count_q  <= 2'd0;
          enable_q <= 5'b00000;
        end
      endcase
    end
  end

  // The shift order advances on the synchronized scan_en, which falls two
  // cycles after the port, and the enables are registered: with the register
  // alone, three domains took one more pulse with scan_en low before the
  // capture controller closed the gates (make capture-netlist, three pulses
  // to top, u_bank0 and u_bank1). During shift the port itself therefore
  // closes every gate as soon as it falls, so that each domain's clock stops
  // while its registers still see scan_en high, and a capture gives every
  // domain exactly the controller's two pulses.
  assign domain_enable = (state_q == ST_SHIFT && !scan_en) ? 5'b00000 : enable_q;

endmodule
