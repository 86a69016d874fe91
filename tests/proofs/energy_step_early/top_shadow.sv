// ============================================================================
// top_shadow.sv : autocorrelator under the slot grid
// ============================================================================

module top_shadow (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [7:0][63:0]   macro_read,
    input  logic               clear_active,
    input  logic        [8:0]  clear_count,
    input  logic        [12:0] quant_threshold,
    input  logic        [4:0]  detect_threshold,
    input  logic               issue_valid,
    input  logic        [4:0]  issue_channel,
    input  logic        [9:0]  issue_count,
    input  logic signed [13:0] issue_i,
    input  logic signed [13:0] issue_q,
    input  logic signed [9:0]  c420_i,
    input  logic signed [9:0]  c420_q,
    input  logic        [8:0]  e420,
    input  logic signed [10:0] c945_i,
    input  logic signed [10:0] c945_q,
    input  logic        [9:0]  e945,
    input  logic               searching,
    input  logic               peak_valid,
    input  logic               peak_mode,
    input  logic        [21:0] peak_metric,
    input  logic signed [10:0] peak_i,
    input  logic signed [10:0] peak_q,
    input  logic        [5:0]  peak_count,
    output logic signed [9:0]  c420_i_next,
    output logic signed [9:0]  c420_q_next,
    output logic        [8:0]  e420_next,
    output logic signed [10:0] c945_i_next,
    output logic signed [10:0] c945_q_next,
    output logic        [9:0]  e945_next,
    output logic               peak_valid_next,
    output logic               peak_mode_next,
    output logic        [21:0] peak_metric_next,
    output logic signed [10:0] peak_i_next,
    output logic signed [10:0] peak_q_next,
    output logic        [5:0]  peak_count_next,
    output logic               detected
);
    logic [1:0] slot_phase;
    logic [2:0] age = 3'd0;
    logic       settled;

    // Power-up: reset in the first cycle, registers otherwise arbitrary.
    // The check starts two slots later (the clear pass takes 260 cycles).
    always_comb begin
        if (age == 3'd0) assume (!rst_n);
    end

    always_ff @(posedge clk) begin
        if (age != 3'd7) age <= age + 3'd1;
    end

    assign settled = age == 3'd7;

    always_ff @(posedge clk) begin
        if (!rst_n) slot_phase <= 2'd0;
        else if (slot_phase == 2'd2) slot_phase <= 2'd0;
        else slot_phase <= slot_phase + 2'd1;
    end

    header_autocorrelator_shadow autocorrelator (.*);
endmodule
