// ============================================================================
// crossing_skew_tb.sv : flush handshake against synchronizer skew
// ============================================================================
`timescale 1ns/1ps

module crossing_skew_tb;

  // --------------------------------------------------------------------------
  // Clocks, resets and the buffer
  // --------------------------------------------------------------------------
  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        wr_rst_n = 1'b0;
  logic        rd_rst_n = 1'b0;
  logic        rd_hold = 1'b1;
  logic        wr_valid = 1'b0;
  logic [63:0] wr_data = '0;
  logic        rd_ready = 1'b0;
  logic        wr_ready;
  logic        wr_full;
  logic        wr_open;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        flush_from_ch;

  always #0.5 wr_clk = ~wr_clk;
  always #0.5167 rd_clk = ~rd_clk;

  crossing_buffer dut (
    .wr_clk        (wr_clk),
    .wr_rst_n      (wr_rst_n),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .wr_full       (wr_full),
    .wr_open       (wr_open),
    .rd_clk        (rd_clk),
    .rd_rst_n      (rd_rst_n),
    .rd_hold       (rd_hold),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_ready      (rd_ready),
    .flush_from_ch (flush_from_ch)
  );

  // --------------------------------------------------------------------------
  // Write side: numbered entries
  // --------------------------------------------------------------------------
  longint written = 0;

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready)
      written <= written + 1;
    wr_valid <= ($urandom % 4) != 0;
    wr_data  <= (wr_valid && wr_ready) ? written + 1 : written;
  end

  // --------------------------------------------------------------------------
  // Read side: entries must rise strictly, so a replay shows at once
  // --------------------------------------------------------------------------
  longint last = -1;
  int     delivered = 0;
  int     errors = 0;

  always @(posedge rd_clk) begin
    rd_ready <= ($urandom % 8) != 0;
    if (rd_valid && rd_ready && rd_rst_n && !rd_hold) begin
      if ($signed(rd_data) <= last || rd_data >= written + 1) begin
        if (errors < 10)
          $display("entry %0d delivered after %0d (written %0d) at %0t", rd_data, last, written, $time);
        errors++;
      end
      last = rd_data;
      delivered++;
    end
  end

  // --------------------------------------------------------------------------
  // Resets of either side, random width and phase
  // --------------------------------------------------------------------------
  int resets = 0;

  task automatic pulse_write_reset();
    #(0.05 + ($urandom % 3000) / 1000.0);
    wr_rst_n = 1'b0;
    #(0.05 + ($urandom % 3000) / 1000.0);
    wr_rst_n = 1'b1;
  endtask

  task automatic pulse_read_reset();
    #(0.05 + ($urandom % 3000) / 1000.0);
    rd_rst_n = 1'b0;
    #(0.05 + ($urandom % 3000) / 1000.0);
    rd_rst_n = 1'b1;
    rd_hold = 1'b1;
    repeat (20) @(posedge rd_clk);
    rd_hold = 1'b0;
  endtask

  initial begin
    repeat (8) @(posedge rd_clk);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    repeat (4) @(posedge rd_clk);
    rd_hold = 1'b0;
    for (int round = 0; round < 600; round++) begin
      repeat (20 + $urandom % 200) @(posedge wr_clk);
      if (round % 3 == 2)
        pulse_read_reset();
      else
        pulse_write_reset();
      resets++;
    end
    repeat (500) @(posedge rd_clk);
    if (errors == 0 && delivered > 10000)
      $display("CROSSING-SKEW PASS: %0d entries delivered across %0d resets, none out of order", delivered, resets);
    else
      $display("CROSSING-SKEW FAIL: %0d entries out of order or stale, %0d delivered", errors, delivered);
    $finish;
  end

endmodule
