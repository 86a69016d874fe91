// ============================================================================
// fakeregfile_64x64.sv : simulation model of the 64x64 register file
// ============================================================================

// Writes and reads take effect at their own clock edges. A read of the word
// written at the same instant returns the old contents. rdata_out holds its
// value while ren_in is low. Contents start unknown.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  initial begin
    for (int row = 0; row < 64; row++) begin
      memory[row] = 'x;
    end
  end

  // Write, bit by bit under the mask
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && (^waddr_in) !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int row = 0; row < 64; row++) begin
        memory[row] <= 'x;
      end
    end
  end

  // Read, one-cycle latency
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= (^raddr_in) === 1'bx ? 'x : memory[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
