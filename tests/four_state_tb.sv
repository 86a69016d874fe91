// ============================================================================
// four_state_tb.sv : no unknown control output after reset
// ============================================================================
`timescale 1ns/1ps

module four_state_tb;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------
  reg         clk_smp = 1'b0;
  reg         clk_ch  = 1'b0;
  reg         scan_clk = 1'b0;
  reg         rst_smp_n = 1'b1;
  reg         rst_ch_n  = 1'b1;
  reg         ch_valid = 1'b0;
  reg  [4:0]  ch_chan = 5'd0;
  reg  [13:0] ch_i = 14'd0;
  reg  [13:0] ch_q = 14'd0;
  reg         reg_req = 1'b0;
  reg         reg_write = 1'b0;
  reg  [7:0]  reg_addr = 8'd0;
  reg  [31:0] reg_wdata = 32'd0;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg  [7:0]  scan_in = 8'd0;

  wire        tr_valid;
  wire [4:0]  tr_chan;
  wire [15:0] tr_i;
  wire [15:0] tr_q;
  wire        tr_frame_start;
  wire [1:0]  tr_header_mode;
  wire        tr_lock;
  wire [31:0] reg_rdata;
  wire        reg_ack;
  wire [7:0]  scan_out;

  always #0.5167 clk_smp = ~clk_smp;
  always #0.5 clk_ch = ~clk_ch;

  gismondine_cr dut (
    .clk_smp        (clk_smp),
    .clk_ch         (clk_ch),
    .rst_smp_n      (rst_smp_n),
    .rst_ch_n       (rst_ch_n),
    .ch_valid       (ch_valid),
    .ch_chan        (ch_chan),
    .ch_i           (ch_i),
    .ch_q           (ch_q),
    .tr_valid       (tr_valid),
    .tr_chan        (tr_chan),
    .tr_i           (tr_i),
    .tr_q           (tr_q),
    .tr_frame_start (tr_frame_start),
    .tr_header_mode (tr_header_mode),
    .tr_lock        (tr_lock),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs watched after reset
  // --------------------------------------------------------------------------
  wire [11:0] control = {tr_valid, tr_frame_start, tr_header_mode, tr_lock, tr_chan, reg_ack, 1'b0};
  integer     unknown = 0;
  integer     delivered = 0;
  reg         watching = 1'b0;

  always @(posedge clk_smp) begin
    if (watching) begin
      if (^control === 1'bx) begin
        if (unknown < 5)
          $display("unknown control output at %0t: valid %b start %b mode %b lock %b chan %b ack %b",
                   $time, tr_valid, tr_frame_start, tr_header_mode, tr_lock, tr_chan, reg_ack);
        unknown = unknown + 1;
      end
      if (reg_ack === 1'b1 && ^reg_rdata === 1'bx) begin
        $display("unknown reg_rdata at %0t", $time);
        unknown = unknown + 1;
      end
      if (tr_valid === 1'b1)
        delivered = delivered + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  integer n;

  initial begin
    if (!$test$plusargs("skip_reset")) begin
      rst_smp_n = 1'b0;
      rst_ch_n = 1'b0;
    end
    #20;
    rst_smp_n = 1'b1;
    rst_ch_n = 1'b1;

    repeat (400) @(posedge clk_smp);
    watching = 1'b1;

    for (n = 0; n < 400; n = n + 1) begin
      @(posedge clk_ch);
      ch_valid <= 1'b1;
      ch_chan <= n[5:1];
      ch_i <= 14'd2000 + n;
      ch_q <= 14'd1000 - n;
      @(posedge clk_ch);
      ch_valid <= 1'b0;
    end

    reg_addr = 8'h00;
    reg_write = 1'b0;
    #2;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    #1;
    if (reg_rdata !== 32'h4743_5201) begin
      $display("ID read %h", reg_rdata);
      unknown = unknown + 1;
    end
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);

    repeat (300) @(posedge clk_smp);
    if (delivered == 0)
      $display("no sample delivered");
    if (unknown == 0 && delivered > 0)
      $display("FOUR-STATE PASS: %0d samples delivered, no unknown control output", delivered);
    else
      $display("FOUR-STATE FAIL: %0d unknown control outputs, %0d samples delivered", unknown, delivered);
    $finish;
  end

  initial begin
    #20000;
    $display("FOUR-STATE FAIL: time-out");
    $finish;
  end

endmodule
