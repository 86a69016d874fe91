// ============================================================================
// fakeram7_64x256.sv : simulation model of the 64x256 SRAM
// ============================================================================

// Every enabled cycle reads. A write cycle returns the old contents of the
// addressed word on rd_out. rd_out holds its value while ce_in is low.
// Contents start unknown.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  initial begin
    for (int row = 0; row < 64; row++) begin
      memory[row] = 'x;
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^addr_in) !== 1'bx) begin
      rd_out <= memory[addr_in];
      if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        memory[addr_in] <= 'x;
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int row = 0; row < 64; row++) begin
          memory[row] <= 'x;
        end
      end
    end
  end

endmodule
