// ============================================================================
// stubs.sv : cut units, lanes and clock gates around the bank
// ============================================================================

// Cut units around the lane bank. Their outputs are left undriven, so the
// proof takes them as free inputs in every cycle.

module header_capture (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cap_valid,
    input  logic [1:0]   cap_slot,
    input  logic [8:0]   cap_index,
    input  logic [1:0]   cap_mode,
    input  logic [15:0]  cap_i,
    input  logic [15:0]  cap_q,
    input  logic         cancel_valid,
    input  logic [1:0]   cancel_slot,
    output logic         write_valid,
    output logic         write_macro,
    output logic [7:0]   write_row,
    output logic [127:0] write_data,
    output logic         done_valid,
    output logic [1:0]   done_slot,
    output logic         done_long
);
endmodule

module header_store (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         write_valid,
    input  logic         write_macro,
    input  logic [7:0]   write_row,
    input  logic [127:0] write_data,
    input  logic         stream_start,
    input  logic         stream_stop,
    input  logic [1:0]   stream_slot,
    input  logic         stream_long,
    output logic         word_valid,
    output logic [127:0] word_data,
    input  logic         word_pop
);
endmodule

module pn_generator (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start,
    input  logic       start_long,
    input  logic [2:0] start_phase,
    input  logic       advance,
    output logic       chip
);
endmodule

// The lanes' datapath is replaced by the difference model in the bank.
module correlator_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               step_shift,
    input  logic        [15:0] step_in,
    output logic        [15:0] step_out,
    input  logic               sample_valid,
    input  logic               sample_first,
    input  logic signed [16:0] sample_u,
    input  logic signed [16:0] sample_v,
    output logic        [27:0] acc_i_sum,
    output logic        [27:0] acc_i_carry,
    output logic        [27:0] acc_q_sum,
    output logic        [27:0] acc_q_carry
);
endmodule

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);
    assign gated_clk = clk;
endmodule
