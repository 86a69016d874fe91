// ============================================================================
// gismondine_cr.sv : carrier recovery and frame sync, 32 DTMB channels
// ============================================================================

module gismondine_cr #(
  parameter int LANES = 6
) (
  input  logic        clk_smp,
  input  logic        clk_ch,
  input  logic        ch_valid,
  input  logic [4:0]  ch_chan,
  input  logic [13:0] ch_i,
  input  logic [13:0] ch_q,
  output logic        tr_valid,
  output logic [4:0]  tr_chan,
  output logic [15:0] tr_i,
  output logic [15:0] tr_q,
  output logic        tr_frame_start,
  output logic [1:0]  tr_header_mode,
  output logic        tr_lock,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        rst_smp_n,
  input  logic        rst_ch_n
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_smp_tree;
  logic clk_ch_tree;
  logic smp_rst_n;
  logic ch_rst_n;

  clock_controller smp_clock_controller (
    .functional_clk (clk_smp),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .clk_out        (clk_smp_tree)
  );

  clock_controller ch_clock_controller (
    .functional_clk (clk_ch),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .clk_out        (clk_ch_tree)
  );

  reset_synchronizer smp_reset_synchronizer (
    .clk         (clk_smp_tree),
    .reset_in_n  (rst_smp_n),
    .reset_out_n (smp_rst_n)
  );

  reset_synchronizer ch_reset_synchronizer (
    .clk         (clk_ch_tree),
    .reset_in_n  (rst_ch_n),
    .reset_out_n (ch_rst_n)
  );

  // ==========================================================================
  // Input capture and pairing (clk_ch)
  // ==========================================================================

  logic        sample_valid;
  logic [4:0]  sample_channel;
  logic [13:0] sample_i;
  logic [13:0] sample_q;

  input_capture channel_input (
    .clk            (clk_ch_tree),
    .ch_valid       (ch_valid),
    .ch_chan        (ch_chan),
    .ch_i           (ch_i),
    .ch_q           (ch_q),
    .sample_valid   (sample_valid),
    .sample_channel (sample_channel),
    .sample_i       (sample_i),
    .sample_q       (sample_q)
  );

  logic        pair_write_valid;
  logic [63:0] pair_write_data;
  logic        pair_write_ready;
  logic        buffer_full;
  logic        buffer_open;
  logic        overflow_ch;

  sample_pairing pairing (
    .clk            (clk_ch_tree),
    .rst_n          (ch_rst_n),
    .port_open      (buffer_open),
    .sample_valid   (sample_valid),
    .sample_channel (sample_channel),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .pair_valid     (pair_write_valid),
    .pair_data      (pair_write_data),
    .pair_ready     (pair_write_ready),
    .buffer_full    (buffer_full),
    .overflow       (overflow_ch)
  );

  // ==========================================================================
  // Crossing buffer
  // ==========================================================================

  logic        pair_valid;
  logic [63:0] pair_data;
  logic        pair_ready;
  logic        clear_active;
  logic        flush_from_ch;

  crossing_buffer buffer (
    .wr_clk        (clk_ch_tree),
    .wr_rst_n      (ch_rst_n),
    .wr_valid      (pair_write_valid),
    .wr_data       (pair_write_data),
    .wr_ready      (pair_write_ready),
    .wr_full       (buffer_full),
    .wr_open       (buffer_open),
    .rd_clk        (clk_smp_tree),
    .rd_rst_n      (smp_rst_n),
    .rd_hold       (clear_active),
    .rd_valid      (pair_valid),
    .rd_data       (pair_data),
    .rd_ready      (pair_ready),
    .flush_from_ch (flush_from_ch)
  );

  // ==========================================================================
  // Slot pipeline and correlator bank (clk_smp)
  // ==========================================================================

  logic [4:0]  cfg_detect_threshold;
  logic [12:0] cfg_quant_threshold;
  logic [4:0]  cfg_kp_shift;
  logic [4:0]  cfg_ki_shift;

  logic        out_valid;
  logic [4:0]  out_chan;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        out_frame_start;
  logic [1:0]  out_header_mode;
  logic        out_lock;

  logic        cap_valid;
  logic [1:0]  cap_slot;
  logic [8:0]  cap_index;
  logic [1:0]  cap_mode;
  logic [15:0] cap_i;
  logic [15:0] cap_q;
  logic        cancel_valid;
  logic [1:0]  cancel_slot;
  logic        result_valid;
  logic [1:0]  result_slot;
  logic [5:0]  result_step;
  logic [2:0]  result_phase;

  logic [3:0]  slot_busy;
  logic        sweep_active;
  logic        pair_event;
  logic        lost_event;

  logic        chan_read_request;
  logic [4:0]  chan_read_channel;
  logic        chan_read_valid;
  logic [31:0] chan_read_status;
  logic [31:0] chan_read_frequency;

  channel_pipeline pipeline (
    .clk                  (clk_smp_tree),
    .rst_n                (smp_rst_n),
    .cfg_detect_threshold (cfg_detect_threshold),
    .cfg_quant_threshold  (cfg_quant_threshold),
    .cfg_kp_shift         (cfg_kp_shift),
    .cfg_ki_shift         (cfg_ki_shift),
    .pair_valid           (pair_valid),
    .pair_data            (pair_data),
    .pair_ready           (pair_ready),
    .force_search_all     (flush_from_ch),
    .clear_active         (clear_active),
    .out_valid            (out_valid),
    .out_chan             (out_chan),
    .out_i                (out_i),
    .out_q                (out_q),
    .out_frame_start      (out_frame_start),
    .out_header_mode      (out_header_mode),
    .out_lock             (out_lock),
    .cap_valid            (cap_valid),
    .cap_slot             (cap_slot),
    .cap_index            (cap_index),
    .cap_mode             (cap_mode),
    .cap_i                (cap_i),
    .cap_q                (cap_q),
    .cancel_valid         (cancel_valid),
    .cancel_slot          (cancel_slot),
    .result_valid         (result_valid),
    .result_slot          (result_slot),
    .result_step          (result_step),
    .result_phase         (result_phase),
    .slot_busy            (slot_busy),
    .pair_event           (pair_event),
    .lost_event           (lost_event),
    .chan_read_request    (chan_read_request),
    .chan_read_channel    (chan_read_channel),
    .chan_read_valid      (chan_read_valid),
    .chan_read_status     (chan_read_status),
    .chan_read_frequency  (chan_read_frequency)
  );

  correlator_bank #(
    .LANES (LANES)
  ) bank (
    .clk          (clk_smp_tree),
    .rst_n        (smp_rst_n),
    .scan_en      (scan_en),
    .cap_valid    (cap_valid),
    .cap_slot     (cap_slot),
    .cap_index    (cap_index),
    .cap_mode     (cap_mode),
    .cap_i        (cap_i),
    .cap_q        (cap_q),
    .cancel_valid (cancel_valid),
    .cancel_slot  (cancel_slot),
    .result_valid (result_valid),
    .result_slot  (result_slot),
    .result_step  (result_step),
    .result_phase (result_phase),
    .sweep_active (sweep_active)
  );

  // ==========================================================================
  // Register port and outputs (clk_smp)
  // ==========================================================================

  logic overflow_smp;

  synchronizer #(.WIDTH(1)) overflow_synchronizer (
    .clk      (clk_smp_tree),
    .data_in  (overflow_ch),
    .data_out (overflow_smp)
  );

  logic reg_ack_raw;

  register_port registers (
    .clk                  (clk_smp_tree),
    .rst_n                (smp_rst_n),
    .hold                 (clear_active),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .reg_ack_raw          (reg_ack_raw),
    .overflow             (overflow_smp),
    .slot_busy            (slot_busy),
    .sweep_active         (sweep_active),
    .pair_event           (pair_event),
    .lost_event           (lost_event),
    .cfg_detect_threshold (cfg_detect_threshold),
    .cfg_quant_threshold  (cfg_quant_threshold),
    .cfg_kp_shift         (cfg_kp_shift),
    .cfg_ki_shift         (cfg_ki_shift),
    .chan_read_request    (chan_read_request),
    .chan_read_channel    (chan_read_channel),
    .chan_read_valid      (chan_read_valid),
    .chan_read_status     (chan_read_status),
    .chan_read_frequency  (chan_read_frequency)
  );

  logic tr_valid_raw;

  output_formatter formatter (
    .clk             (clk_smp_tree),
    .rst_n           (smp_rst_n),
    .out_valid       (out_valid),
    .out_chan        (out_chan),
    .out_i           (out_i),
    .out_q           (out_q),
    .out_frame_start (out_frame_start),
    .out_header_mode (out_header_mode),
    .out_lock        (out_lock),
    .tr_valid_raw    (tr_valid_raw),
    .tr_chan         (tr_chan),
    .tr_i            (tr_i),
    .tr_q            (tr_q),
    .tr_frame_start  (tr_frame_start),
    .tr_header_mode  (tr_header_mode),
    .tr_lock         (tr_lock)
  );

  // Both gates follow the reset synchronizer's asynchronous assertion, so the
  // two outputs fall with rst_smp_n even while clk_smp is stopped.
  assign reg_ack  = reg_ack_raw & smp_rst_n;
  assign tr_valid = tr_valid_raw & smp_rst_n;

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
