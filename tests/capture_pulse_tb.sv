// ============================================================================
// capture_pulse_tb.sv : launch and capture pulses of both controllers
// ============================================================================
`timescale 1ns/1ps

module capture_pulse_tb;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  reg         clk_smp = 1'b0;
  reg         clk_ch = 1'b0;
  reg         scan_clk = 1'b0;
  reg         scan_en = 1'b1;
  reg         test_mode = 1'b1;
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

  always #0.5167 clk_smp = ~clk_smp;
  always #0.5 clk_ch = ~clk_ch;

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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Pulses at each controller's output, counted per capture window
  // --------------------------------------------------------------------------
  // The script writes the two output nets of this netlist into probe.svh.
  `include "probe.svh"

  integer smp_pulses = 0;
  integer ch_pulses = 0;
  realtime smp_last = 0.0;
  realtime ch_last = 0.0;
  realtime smp_gap = 0.0;
  realtime ch_gap = 0.0;
  integer errors = 0;

  always @(posedge `SMP_CLOCK_OUT ) begin
    if (!scan_en) begin
      if (smp_pulses == 1)
        smp_gap = $realtime - smp_last;
      smp_last = $realtime;
      smp_pulses = smp_pulses + 1;
    end
  end

  always @(posedge `CH_CLOCK_OUT ) begin
    if (!scan_en) begin
      if (ch_pulses == 1)
        ch_gap = $realtime - ch_last;
      ch_last = $realtime;
      ch_pulses = ch_pulses + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Shift, then capture windows
  // --------------------------------------------------------------------------
  integer window;

  initial begin
    for (window = 0; window < 4; window = window + 1) begin
      scan_en = 1'b1;
      repeat (3) begin
        #5 scan_clk = 1'b1;
        #5 scan_clk = 1'b0;
      end
      #3.3;
      smp_pulses = 0;
      ch_pulses = 0;
      scan_en = 1'b0;
      #60;
      $display("window %0d: clk_smp %0d pulses %0.4f ns apart, clk_ch %0d pulses %0.4f ns apart",
               window, smp_pulses, smp_gap, ch_pulses, ch_gap);
      if (smp_pulses != 2 || ch_pulses != 2)
        errors = errors + 1;
      if (smp_gap < 1.0324 || smp_gap > 1.0344 || ch_gap < 0.999 || ch_gap > 1.001)
        errors = errors + 1;
    end
    if (errors == 0)
      $display("CAPTURE-PULSE PASS: two pulses at the functional period in every window");
    else
      $display("CAPTURE-PULSE FAIL: %0d windows wrong", errors);
    $finish;
  end

endmodule
