// ============================================================================
// bank_top.sv : correlator bank with six lanes, inputs free
// ============================================================================

module bank_top (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cap_valid,
    input  logic [1:0]  cap_slot,
    input  logic [8:0]  cap_index,
    input  logic [1:0]  cap_mode,
    input  logic [15:0] cap_i,
    input  logic [15:0] cap_q,
    input  logic        cancel_valid,
    input  logic [1:0]  cancel_slot,
    output logic        result_valid,
    output logic [1:0]  result_slot,
    output logic [5:0]  result_step,
    output logic [2:0]  result_phase,
    output logic        sweep_active
);
    correlator_bank #(.LANES(6)) bank (.*);
endmodule
