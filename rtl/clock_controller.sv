// ============================================================================
// clock_controller.sv : functional, shift and at-speed capture clocking
// ============================================================================

module clock_controller (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  // ==========================================================================
  // Capture pulse pair
  // ==========================================================================

  // These flip-flops run on the free functional clock ahead of the gate and
  // stay out of the scan chains.
  logic scan_enable_sync;
  logic scan_enable_last;
  logic launch_window;
  logic capture_window;

  synchronizer #(.WIDTH(1)) scan_enable_synchronizer (
    .clk      (functional_clk),
    .data_in  (scan_en),
    .data_out (scan_enable_sync)
  );

  always_ff @(posedge functional_clk) begin
    scan_enable_last <= scan_enable_sync;
    launch_window    <= scan_enable_last & ~scan_enable_sync;
    capture_window   <= launch_window;
  end

  // ==========================================================================
  // Capture gate
  // ==========================================================================

  logic pulse_enable;
  logic gated_clk;

  assign pulse_enable = launch_window | capture_window;

  // Mission mode bypasses the gate, because static timing passes no clock
  // edge through an ICG whose ENA or SE is held at 1 by case analysis.
  clock_gate capture_gate (
    .clk         (functional_clk),
    .enable      (pulse_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Clock select
  // ==========================================================================

  logic functional_select;
  logic capture_select;
  logic scan_select;

  // Decode and select are kit cells instantiated by hand, so that synthesis
  // cannot fold the clocks into other logic and the constraints can name the
  // pins. scan_en changes only while scan_clk is low and the gate is shut, so
  // the select does not glitch.
  INVx1_ASAP7_75t_R functional_decode (
    .A (test_mode),
    .Y (functional_select)
  );

  NOR2xp33_ASAP7_75t_R capture_decode (
    .A (functional_select),
    .B (scan_en),
    .Y (capture_select)
  );

  AND2x2_ASAP7_75t_R scan_decode (
    .A (test_mode),
    .B (scan_en),
    .Y (scan_select)
  );

  AO222x2_ASAP7_75t_R clock_select (
    .A1 (functional_clk),
    .A2 (functional_select),
    .B1 (gated_clk),
    .B2 (capture_select),
    .C1 (scan_clk),
    .C2 (scan_select),
    .Y  (clk_out)
  );

endmodule
