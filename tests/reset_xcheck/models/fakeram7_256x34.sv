// ============================================================================
// fakeram7_256x34.sv : four-state tag SRAM model for the reset check
// ============================================================================

module fakeram7_256x34 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [33:0]  wd_in,
  output logic [33:0]  rd_out
);

  localparam int WORDS = 256;

  // Contents and output start unknown, as at power-up
  logic [33:0] memory [WORDS];

  // An unknown enable, write enable or address spoils every word and output
  // that the access could have touched, so no X at the pins is hidden.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0 && !$isunknown(addr_in)) begin
        memory[addr_in] <= 'x;
      end else if (we_in !== 1'b0) begin
        for (int word = 0; word < WORDS; word++) begin
          memory[word] <= 'x;
        end
      end

      if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
        rd_out <= memory[addr_in];
      end else if (we_in !== 1'b1) begin
        rd_out <= 'x;
      end
    end
  end

endmodule
