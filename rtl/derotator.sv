// ============================================================================
// derotator.sv : three-stage complex multiply by the NCO cosine and sine
// ============================================================================

module derotator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               result_load,
    input  logic        [10:0] cos_magnitude,
    input  logic               cos_negative,
    input  logic        [10:0] sin_magnitude,
    input  logic               sin_negative,
    input  logic signed [14:0] sample_i,
    input  logic signed [14:0] sample_q,
    input  logic signed [14:0] negated_i,
    input  logic signed [14:0] negated_q,
    output logic signed [15:0] rotated_i,
    output logic signed [15:0] rotated_q
);

    // Sums are kept modulo 2^26, enough for bits 25 to 10 of the result
    localparam int WIDTH  = 26;
    localparam int DIGITS = 6;

    logic [2*DIGITS-1:0][WIDTH-1:0] rows_i;
    logic [2*DIGITS-1:0][WIDTH-1:0] rows_q;
    logic [WIDTH-1:0]               first_i [4];
    logic [WIDTH-1:0]               first_q [4];
    logic [WIDTH-1:0]               second_i [2];
    logic [WIDTH-1:0]               second_q [2];
    logic [1:0][WIDTH-1:0]          pair_i;
    logic [1:0][WIDTH-1:0]          pair_q;
    logic [15:0]                    high_i [2];
    logic [15:0]                    high_q [2];
    logic                           carry_i;
    logic                           carry_q;
    logic [10:0]                    low_i;
    logic [10:0]                    low_q;

    // Booth radix-4 row: factor times the digit of magnitude bits
    // {2k+1, 2k, 2k-1}, the factor's sign folded into the selection
    function automatic logic [WIDTH-1:0] booth_row(
        input logic [10:0]        magnitude,
        input int                 digit,
        input logic               factor_negative,
        input logic signed [14:0] positive,
        input logic signed [14:0] negative
    );
        logic [12:0]      extended;
        logic [2:0]       bits;
        logic             one;
        logic             two;
        logic             flip;
        logic [WIDTH-1:0] value;
        extended = {1'b0, magnitude, 1'b0};
        bits     = extended[2 * digit +: 3];
        one      = bits[1] ^ bits[0];
        two      = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
        flip     = (bits[2] && !(bits[1] && bits[0])) ^ factor_negative;
        if (one) begin
            value = flip ? WIDTH'(negative) : WIDTH'(positive);
        end else if (two) begin
            value = flip ? WIDTH'(negative) <<< 1 : WIDTH'(positive) <<< 1;
        end else begin
            value = '0;
        end
        return value << (2 * digit);
    endfunction

    // Carry-save adder, sum in the low half and carry in the high half
    function automatic logic [2*WIDTH-1:0] compress(
        input logic [WIDTH-1:0] a,
        input logic [WIDTH-1:0] b,
        input logic [WIDTH-1:0] c
    );
        logic [WIDTH-1:0] sum;
        logic [WIDTH-1:0] carry;
        sum   = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    // Rows: y_i = xi C + xq S and y_q = xq C - xi S, plus rounding
    always_comb begin
        for (int digit = 0; digit < DIGITS; digit++) begin
            rows_i[digit]          = booth_row(cos_magnitude, digit, cos_negative, sample_i, negated_i);
            rows_i[DIGITS + digit] = booth_row(sin_magnitude, digit, sin_negative, sample_q, negated_q);
            rows_q[digit]          = booth_row(cos_magnitude, digit, cos_negative, sample_q, negated_q);
            rows_q[DIGITS + digit] = booth_row(sin_magnitude, digit, !sin_negative, sample_i, negated_i);
        end
    end

    // Stage 1, thirteen rows to four
    function automatic logic [4*WIDTH-1:0] reduce_first(input logic [2*DIGITS-1:0][WIDTH-1:0] rows);
        logic [WIDTH-1:0] level1 [9];
        logic [WIDTH-1:0] level2 [6];
        logic [WIDTH-1:0] level3 [4];
        for (int group = 0; group < 4; group++) begin
            {level1[2 * group + 1], level1[2 * group]} = compress(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
        end
        level1[8] = WIDTH'(512);
        for (int group = 0; group < 3; group++) begin
            {level2[2 * group + 1], level2[2 * group]} = compress(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
        end
        for (int group = 0; group < 2; group++) begin
            {level3[2 * group + 1], level3[2 * group]} = compress(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
        end
        return {level3[3], level3[2], level3[1], level3[0]};
    endfunction

    always_ff @(posedge clk) begin
        {first_i[3], first_i[2], first_i[1], first_i[0]} <= reduce_first(rows_i);
        {first_q[3], first_q[2], first_q[1], first_q[0]} <= reduce_first(rows_q);
    end

    // Stage 2, four rows to two and the carry out of bit 9
    function automatic logic [2*WIDTH-1:0] reduce_second(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c, input logic [WIDTH-1:0] d);
        logic [WIDTH-1:0] level4 [2];
        {level4[1], level4[0]} = compress(a, b, c);
        return compress(level4[0], level4[1], d);
    endfunction

    always_comb begin
        {second_i[1], second_i[0]} = reduce_second(first_i[0], first_i[1], first_i[2], first_i[3]);
        {second_q[1], second_q[0]} = reduce_second(first_q[0], first_q[1], first_q[2], first_q[3]);
        low_i = 11'(second_i[0][9:0]) + 11'(second_i[1][9:0]);
        low_q = 11'(second_q[0][9:0]) + 11'(second_q[1][9:0]);
    end

    always_ff @(posedge clk) begin
        pair_i[0] <= second_i[0];
        pair_i[1] <= second_i[1];
        pair_q[0] <= second_q[0];
        pair_q[1] <= second_q[1];

        carry_i   <= low_i[10];
        carry_q   <= low_q[10];
    end

    // Stage 3, bits 25 to 10
    always_comb begin
        high_i[0] = pair_i[0][25:10];
        high_i[1] = pair_i[1][25:10];
        high_q[0] = pair_q[0][25:10];
        high_q[1] = pair_q[1][25:10];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rotated_i <= 16'sd0;
            rotated_q <= 16'sd0;
        end else if (result_load) begin
            rotated_i <= high_i[0] + high_i[1] + 16'(carry_i);
            rotated_q <= high_q[0] + high_q[1] + 16'(carry_q);
        end
    end

endmodule
