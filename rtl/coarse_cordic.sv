// ============================================================================
// coarse_cordic.sv : vectoring CORDIC, one iteration per pair
// ============================================================================

module coarse_cordic (
    input  logic               clk,
    input  logic        [1:0]  slot_phase,
    input  logic signed [10:0] peak_i,
    input  logic signed [10:0] peak_q,
    input  logic        [17:0] x_in,
    input  logic signed [17:0] y_in,
    input  logic        [15:0] angle_in,
    input  logic        [3:0]  count_in,
    output logic        [17:0] x_start,
    output logic signed [17:0] y_start,
    output logic        [15:0] angle_start,
    output logic        [17:0] x_out,
    output logic signed [17:0] y_out,
    output logic        [15:0] angle_out,
    output logic        [3:0]  count_out
);

    localparam logic [3:0] ITERATIONS = 4'd14;

    logic               shift_load;
    logic               add_load;
    logic        [17:0] x_held;
    logic signed [17:0] y_held;
    logic        [15:0] angle_held;
    logic        [3:0]  count_held;
    logic        [17:0] x_step;
    logic        [17:0] y_step;
    logic        [15:0] angle_step;
    logic               x_carry;
    logic               y_carry;
    logic               angle_carry;
    logic               rotate_down;
    logic               active;
    logic               active_held;
    logic               peak_left;
    logic signed [11:0] start_i;
    logic signed [11:0] start_q;
    logic        [15:0] table_angle;

    // Cycle 3 shifts, cycle 4 adds
    assign shift_load  = slot_phase == 2'd0;
    assign add_load    = slot_phase == 2'd1;
    assign rotate_down = !y_in[17];
    assign active      = count_in < ITERATIONS;

    // Arctangent table in 2^-16 cycle, iteration 15 first
    localparam logic [255:0] ARCTANGENT = {
        16'd0,    16'd0,    16'd1,    16'd3,
        16'd5,    16'd10,   16'd20,   16'd41,
        16'd81,   16'd163,  16'd326,  16'd651,
        16'd1297, 16'd2555, 16'd4836, 16'd8192
    };

    assign table_angle = ARCTANGENT[16 * count_in +: 16];

    // Shift stage
    always_ff @(posedge clk) begin
        if (shift_load) begin
            x_held      <= x_in;
            y_held      <= y_in;
            angle_held  <= angle_in;
            count_held  <= count_in;
            active_held <= active;
            x_step      <= active ? (rotate_down ? ~(x_in >> count_in) : x_in >> count_in) : 18'd0;
            y_step      <= active ? (rotate_down ? 18'(y_in >>> count_in) : ~18'(y_in >>> count_in)) : 18'd0;
            angle_step  <= active ? (rotate_down ? table_angle : ~table_angle) : 16'd0;
            x_carry     <= active && !rotate_down;
            y_carry     <= active && rotate_down;
            angle_carry <= active && !rotate_down;
            peak_left   <= peak_i[10];
            start_i     <= peak_i[10] ? -12'(peak_i) : 12'(peak_i);
            start_q     <= peak_i[10] ? -12'(peak_q) : 12'(peak_q);
        end
    end

    // Add stage
    // Subtraction adds the complement and a carry. Sums wrap at 18 bits,
    // and the true values stay within x < 2^18 and |y| <= 2^16 for every
    // 11-bit peak, so the wrapped result is exact.
    always_ff @(posedge clk) begin
        if (add_load) begin
            x_start     <= 18'(start_i) << 6;
            y_start     <= 18'(start_q) <<< 6;
            angle_start <= peak_left ? 16'd32768 : 16'd0;
            x_out       <= x_held + y_step + 18'(x_carry);
            y_out       <= y_held + x_step + 18'(y_carry);
            angle_out   <= angle_held + angle_step + 16'(angle_carry);
            count_out   <= count_held + 4'(active_held);
        end
    end

endmodule
