// ============================================================================
// pn_generator.sv : shared PN511 and PN255 chip source of the sweep
// ============================================================================

module pn_generator (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start,
    input  logic       start_long,
    input  logic [2:0] start_phase,
    input  logic       advance,
    output logic       chip
);

    // Start states of m(d mod Np) for d = -2 to +2, worked out by hand from
    // the recurrences (state 1 stepped up to twice back and twice forward).
    localparam logic [8:0] LONG_MINUS_2  = 9'd4;
    localparam logic [8:0] LONG_MINUS_1  = 9'd2;
    localparam logic [8:0] LONG_PLUS_1   = 9'd256;
    localparam logic [8:0] LONG_PLUS_2   = 9'd128;
    localparam logic [8:0] SHORT_MINUS_2 = 9'd5;
    localparam logic [8:0] SHORT_MINUS_1 = 9'd2;
    localparam logic [8:0] SHORT_PLUS_1  = 9'd128;
    localparam logic [8:0] SHORT_PLUS_2  = 9'd64;
    localparam logic [8:0] ORIGIN        = 9'd1;

    logic       long_mode;
    logic [8:0] state;
    logic [8:0] start_state;
    logic [8:0] next_state;

    // Start state
    always_comb begin
        case (start_phase)
            3'b110  : start_state = start_long ? LONG_MINUS_2 : SHORT_MINUS_2;
            3'b111  : start_state = start_long ? LONG_MINUS_1 : SHORT_MINUS_1;
            3'b001  : start_state = start_long ? LONG_PLUS_1 : SHORT_PLUS_1;
            3'b010  : start_state = start_long ? LONG_PLUS_2 : SHORT_PLUS_2;
            default : start_state = ORIGIN;
        endcase
    end

    // Fibonacci recurrences
    always_comb begin
        if (long_mode) begin
            next_state = {state[0] ^ state[4], state[8:1]};
        end else begin
            next_state = {1'b0, state[0] ^ state[2] ^ state[3] ^ state[4], state[7:1]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            long_mode <= 1'b0;
            state     <= ORIGIN;
        end else if (start) begin
            long_mode <= start_long;
            state     <= start_state;
        end else if (advance) begin
            state     <= next_state;
        end
    end

    assign chip = state[0];

endmodule
