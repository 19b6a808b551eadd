// ============================================================================
// fakeregfile_64x64.sv : four-state payload regfile model for the reset check
// ============================================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int WORDS = 64;

  // Contents and output start unknown, as at power-up
  logic [63:0] memory [WORDS];

  // --------------------------------------------------------------------------
  // Masked write port
  // --------------------------------------------------------------------------
  // An unknown enable or address spoils every word that the write could have
  // touched. An unknown mask bit spoils that bit.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= merge(memory[waddr_in], wdata_in, wmask_in);
    end else if (wen_in !== 1'b0 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= merge(memory[waddr_in], 'x, wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int word = 0; word < WORDS; word++) begin
        memory[word] <= merge(memory[word], 'x, wmask_in);
      end
    end
  end

  function automatic logic [63:0] merge(logic [63:0] old_word, logic [63:0] new_word,
                                        logic [63:0] mask);
    for (int position = 0; position < 64; position++) begin
      if (mask[position] === 1'b1) begin
        old_word[position] = new_word[position];
      end else if (mask[position] !== 1'b0) begin
        old_word[position] = 1'bx;
      end
    end
    return old_word;
  endfunction

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      rdata_out <= memory[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
