// ============================================================================
// input_capture.sv : clk_ch port registers for the channelizer input
// ============================================================================

module input_capture (
  input  logic        clk,
  input  logic        ch_valid,
  input  logic [4:0]  ch_chan,
  input  logic [13:0] ch_i,
  input  logic [13:0] ch_q,
  output logic        sample_valid,
  output logic [4:0]  sample_channel,
  output logic [13:0] sample_i,
  output logic [13:0] sample_q
);

  // No reset and no logic ahead of these flip-flops. Pairing ignores them
  // while the port is closed.
  always_ff @(posedge clk) begin
    sample_valid   <= ch_valid;
    sample_channel <= ch_chan;
    sample_i       <= ch_i;
    sample_q       <= ch_q;
  end

endmodule
