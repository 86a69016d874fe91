// ============================================================================
// sample_pairing.sv : per-channel pairing of samples a and b
// ============================================================================

module sample_pairing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic        sample_valid,
  input  logic [4:0]  sample_channel,
  input  logic [13:0] sample_i,
  input  logic [13:0] sample_q,
  output logic        pair_valid,
  output logic [63:0] pair_data,
  input  logic        pair_ready,
  input  logic        buffer_full,
  output logic        overflow
);

  // ==========================================================================
  // Pairing
  // ==========================================================================

  logic [31:0]       second_next;
  logic [31:0]       first_open;
  logic [31:0][27:0] held_sample;
  logic [31:0]       lost;

  logic        second;
  logic [27:0] first_sample;

  assign second       = second_next[sample_channel];
  assign first_sample = held_sample[sample_channel];

  // Samples offered while the port is closed are discarded but keep their
  // place in the channel's a/b alternation, because the channelizer cannot
  // see the port close. A pair is written only when both samples found the
  // port open.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_next <= '0;
      pair_valid  <= 1'b0;
    end else begin
      if (sample_valid) begin
        second_next[sample_channel] <= ~second;
      end
      pair_valid <= sample_valid & second & port_open & first_open[sample_channel];
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid && !second) begin
      held_sample[sample_channel] <= {sample_i, sample_q};
      first_open[sample_channel]  <= port_open;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid && second) begin
      pair_data <= {2'b00, lost[sample_channel], sample_channel, first_sample, sample_i, sample_q};
    end
  end

  // ==========================================================================
  // Drops, lost flags and overflow
  // ==========================================================================

  logic [4:0] pair_channel;
  logic       pair_written;
  logic       pair_overflow;

  assign pair_channel  = pair_data[60:56];
  assign pair_written  = pair_valid & pair_ready;
  assign pair_overflow = pair_valid & ~pair_ready & buffer_full;

  // A pair lost to a closed buffer sets nothing, because the reset that
  // closed it returns every channel to search.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost     <= '0;
      overflow <= 1'b0;
    end else begin
      if (pair_written && pair_data[61]) begin
        lost[pair_channel] <= 1'b0;
      end
      if (pair_overflow) begin
        lost[pair_channel] <= 1'b1;
        overflow           <= 1'b1;
      end
    end
  end

endmodule
