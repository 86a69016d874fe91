// ============================================================================
// synchronizer.sv : synchronizer model with random per-bit resolution
// ============================================================================
`timescale 1ns/1ps

// Stands in for rtl/synchronizer.sv in the crossing-skew test only. Each bit
// that changes is seen after two or three clock edges, chosen at random, as a
// metastable first stage would resolve. +handshake_extra=N adds N more edges to
// the two-bit handshake synchronizers, which puts the flush request behind the
// pointer and so recreates the hazard the design must close against.
module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  int extra;
  logic [WIDTH-1:0] pending;
  int               remaining [WIDTH];

  initial begin
    if (!$value$plusargs("handshake_extra=%d", extra))
      extra = 0;
    if (WIDTH != 2)
      extra = 0;
    data_out = '0;
    pending = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++)
      remaining[bit_index] = 0;
  end

  always @(posedge clk) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (data_in[bit_index] !== pending[bit_index]) begin
        pending[bit_index] = data_in[bit_index];
        remaining[bit_index] = 2 + ($urandom % 2) + extra;
      end
      if (remaining[bit_index] > 0) begin
        remaining[bit_index] = remaining[bit_index] - 1;
        if (remaining[bit_index] == 0)
          data_out[bit_index] <= pending[bit_index];
      end
    end
  end

endmodule
