// ============================================================================
// scan_shift_tb.sv : shift random bits through the eight chains
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  // --------------------------------------------------------------------------
  // Ports in shift mode
  // --------------------------------------------------------------------------
  reg         clk_smp = 1'b0;
  reg         clk_ch = 1'b0;
  reg         scan_clk = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;

  wire        tr_valid;
  wire [4:0]  tr_chan;
  wire [15:0] tr_i;
  wire [15:0] tr_q;
  wire        tr_frame_start;
  wire [1:0]  tr_header_mode;
  wire        tr_lock;
  wire [31:0] reg_rdata;
  wire        reg_ack;

  gismondine_cr dut (
    .clk_smp        (clk_smp),
    .clk_ch         (clk_ch),
    .rst_smp_n      (1'b1),
    .rst_ch_n       (1'b1),
    .ch_valid       (1'b0),
    .ch_chan        (5'd0),
    .ch_i           (14'd0),
    .ch_q           (14'd0),
    .tr_valid       (tr_valid),
    .tr_chan        (tr_chan),
    .tr_i           (tr_i),
    .tr_q           (tr_q),
    .tr_frame_start (tr_frame_start),
    .tr_header_mode (tr_header_mode),
    .tr_lock        (tr_lock),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (8'd0),
    .reg_wdata      (32'd0),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .scan_clk       (scan_clk),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift: new scan_in bits after each falling edge, scan_out read before
  // each rising edge, one line per cycle for the length search
  // --------------------------------------------------------------------------
  integer cycles;
  integer cycle;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1500;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = $random;
      #4.0;
      $display("SHIFT %b %b", scan_in, scan_out);
      #1.0 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
