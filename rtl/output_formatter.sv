// ============================================================================
// output_formatter.sv : tr_ port registers
// ============================================================================

module output_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_valid,
  input  logic [4:0]  out_chan,
  input  logic [15:0] out_i,
  input  logic [15:0] out_q,
  input  logic        out_frame_start,
  input  logic [1:0]  out_header_mode,
  input  logic        out_lock,
  output logic        tr_valid_raw,
  output logic [4:0]  tr_chan,
  output logic [15:0] tr_i,
  output logic [15:0] tr_q,
  output logic        tr_frame_start,
  output logic [1:0]  tr_header_mode,
  output logic        tr_lock
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tr_valid_raw   <= 1'b0;
      tr_chan        <= '0;
      tr_frame_start <= 1'b0;
      tr_header_mode <= '0;
      tr_lock        <= 1'b0;
    end else begin
      tr_valid_raw   <= out_valid;
      tr_chan        <= out_chan;
      tr_frame_start <= out_frame_start;
      tr_header_mode <= out_header_mode;
      tr_lock        <= out_lock;
    end
  end

  always_ff @(posedge clk) begin
    tr_i <= out_i;
    tr_q <= out_q;
  end

endmodule
