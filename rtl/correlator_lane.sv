// ============================================================================
// correlator_lane.sv : one frequency step of the header correlation
// ============================================================================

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

    // The rotation sums stay in carry-save form modulo 2^36, wide enough that
    // the accumulator (28 bits of ru >> 8) can take both halves directly.
    localparam int WIDTH = 36;

    // Sign handling of the twenty Booth rows, ten per sum: each row enters
    // with its sign bit inverted, and this constant removes the 2^17 offsets.
    localparam logic [WIDTH-1:0] ROW_OFFSETS = WIDTH'(-(64'd341 << 18));

    typedef struct packed {
        logic [WIDTH-1:0] sum;
        logic [WIDTH-1:0] carry;
    } carry_save_t;

    typedef struct packed {
        logic [4:0] negative;
        logic [4:0] one;
        logic [4:0] two;
    } booth_t;

    function automatic carry_save_t compress(
        input logic [WIDTH-1:0] a,
        input logic [WIDTH-1:0] b,
        input logic [WIDTH-1:0] c
    );
        logic [WIDTH-1:0] majority;
        majority       = (a & b) | (a & c) | (b & c);
        compress.sum   = a ^ b ^ c;
        compress.carry = {majority[WIDTH-2:0], 1'b0};
    endfunction

    // Booth digits of a signed coefficient given as magnitude and sign
    function automatic booth_t recode(input logic [7:0] magnitude, input logic negative);
        logic [10:0] bits;
        logic [2:0]  triplet;
        logic [4:0]  digit_negative;
        logic [4:0]  one;
        logic [4:0]  two;
        bits = {2'b00, magnitude, 1'b0};
        for (int digit = 0; digit < 5; digit++) begin
            triplet               = bits[2*digit +: 3];
            one[digit]            = triplet[1] ^ triplet[0];
            two[digit]            = (triplet == 3'b100) || (triplet == 3'b011);
            digit_negative[digit] = (triplet[2] && !(triplet[1] && triplet[0])) ^ negative;
        end
        recode = {digit_negative & (one | two), one, two};
    endfunction

    // Row of multiplicand times digit, sign bit inverted, placed at 4^digit
    function automatic logic [WIDTH-1:0] booth_row(
        input logic signed [16:0] multiplicand,
        input logic               negative,
        input logic               one,
        input logic               two,
        input int                 digit
    );
        logic [17:0] single;
        logic [17:0] double;
        logic [17:0] magnitude;
        logic [17:0] row;
        single    = {multiplicand[16], multiplicand};
        double    = {multiplicand, 1'b0};
        magnitude = ({18{one}} & single) | ({18{two}} & double);
        row       = magnitude ^ {18{negative}};
        booth_row = WIDTH'({~row[17], row[16:0]}) << (2 * digit);
    endfunction

    // Booth corrections of two row sets, bits 0 to 9
    function automatic logic [9:0] corrections(input logic [4:0] first, input logic [4:0] second);
        for (int digit = 0; digit < 5; digit++) begin
            corrections[2*digit]     = first[digit] ^ second[digit];
            corrections[2*digit + 1] = first[digit] & second[digit];
        end
    endfunction

    logic        [15:0]      step;
    logic        [15:0]      phase;
    logic        [15:0]      phase_base;
    logic        [7:0]       angle;
    logic        [7:0]       cos_magnitude;
    logic                    cos_negative;
    logic        [7:0]       sin_magnitude;
    logic                    sin_negative;
    booth_t                  cos_digits;
    booth_t                  sin_digits;
    logic        [4:0]       minus_sin_negative;
    logic signed [16:0]      u_r;
    logic signed [16:0]      v_r;
    logic [9:0][WIDTH-1:0]   rows_i;
    logic [9:0][WIDTH-1:0]   rows_q;
    logic [WIDTH-1:0]        extra_i;
    logic [WIDTH-1:0]        extra_q;
    carry_save_t             level1_i_a;
    carry_save_t             level1_i_b;
    carry_save_t             level1_i_c;
    carry_save_t             level2_i_a;
    carry_save_t             level2_i_b;
    carry_save_t             level3_i_a;
    carry_save_t             level3_i_b;
    carry_save_t             level4_i;
    carry_save_t             level5_i;
    carry_save_t             level1_q_a;
    carry_save_t             level1_q_b;
    carry_save_t             level1_q_c;
    carry_save_t             level2_q_a;
    carry_save_t             level2_q_b;
    carry_save_t             level3_q_a;
    carry_save_t             level3_q_b;
    carry_save_t             level4_q;
    carry_save_t             level5_q;
    carry_save_t             rotated_i;
    carry_save_t             rotated_q;
    logic        [8:0]       low_i;
    logic        [8:0]       low_q;
    logic        [27:0]      acc_i_sum_base;
    logic        [27:0]      acc_i_carry_base;
    logic        [27:0]      acc_q_sum_base;
    logic        [27:0]      acc_q_carry_base;
    carry_save_t             merge_i;
    carry_save_t             merge_q;
    carry_save_t             update_i;
    carry_save_t             update_q;
    logic        [3:1]       valid_d;
    logic        [3:1]       first_d;

    // Step register, shifted in from the neighbouring lane
    always_ff @(posedge clk) begin
        if (step_shift) begin
            step <= step_in;
        end
    end

    assign step_out = step;

    // Phase accumulator
    assign phase_base = sample_first ? 16'd0 : phase;

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            phase <= phase_base + step;
        end
    end

    always_ff @(posedge clk) begin
        angle <= phase_base[15:8];
    end

    // Cosine and sine lookup, Booth digits
    lane_sincos_table u_table (
        .angle         (angle),
        .cos_magnitude (cos_magnitude),
        .cos_negative  (cos_negative),
        .sin_magnitude (sin_magnitude),
        .sin_negative  (sin_negative)
    );

    // sample_u and sample_v come one cycle after sample_valid, level with the table
    always_ff @(posedge clk) begin
        cos_digits <= recode(cos_magnitude, cos_negative);
        sin_digits <= recode(sin_magnitude, sin_negative);
        u_r        <= sample_u;
        v_r        <= sample_v;
    end

    // Rotation rows, ru = u.C + v.S and rv = v.C + u.(-S)
    assign minus_sin_negative = (sin_digits.one | sin_digits.two) & ~sin_digits.negative;

    for (genvar digit = 0; digit < 5; digit++) begin : g_rows
        assign rows_i[digit]     = booth_row(u_r, cos_digits.negative[digit], cos_digits.one[digit], cos_digits.two[digit], digit);
        assign rows_i[digit + 5] = booth_row(v_r, sin_digits.negative[digit], sin_digits.one[digit], sin_digits.two[digit], digit);
        assign rows_q[digit]     = booth_row(v_r, cos_digits.negative[digit], cos_digits.one[digit], cos_digits.two[digit], digit);
        assign rows_q[digit + 5] = booth_row(u_r, minus_sin_negative[digit], sin_digits.one[digit], sin_digits.two[digit], digit);
    end

    assign extra_i = ROW_OFFSETS | WIDTH'(corrections(cos_digits.negative, sin_digits.negative));
    assign extra_q = ROW_OFFSETS | WIDTH'(corrections(cos_digits.negative, minus_sin_negative));

    // Rotation, carry-save tree, eleven rows to two
    assign level1_i_a = compress(rows_i[0], rows_i[1], rows_i[2]);
    assign level1_i_b = compress(rows_i[3], rows_i[4], rows_i[5]);
    assign level1_i_c = compress(rows_i[6], rows_i[7], rows_i[8]);
    assign level2_i_a = compress(level1_i_a.sum, level1_i_a.carry, level1_i_b.sum);
    assign level2_i_b = compress(level1_i_b.carry, level1_i_c.sum, level1_i_c.carry);
    assign level3_i_a = compress(level2_i_a.sum, level2_i_a.carry, level2_i_b.sum);
    assign level3_i_b = compress(level2_i_b.carry, rows_i[9], extra_i);
    assign level4_i   = compress(level3_i_a.sum, level3_i_a.carry, level3_i_b.sum);
    assign level5_i   = compress(level4_i.sum, level4_i.carry, level3_i_b.carry);

    assign level1_q_a = compress(rows_q[0], rows_q[1], rows_q[2]);
    assign level1_q_b = compress(rows_q[3], rows_q[4], rows_q[5]);
    assign level1_q_c = compress(rows_q[6], rows_q[7], rows_q[8]);
    assign level2_q_a = compress(level1_q_a.sum, level1_q_a.carry, level1_q_b.sum);
    assign level2_q_b = compress(level1_q_b.carry, level1_q_c.sum, level1_q_c.carry);
    assign level3_q_a = compress(level2_q_a.sum, level2_q_a.carry, level2_q_b.sum);
    assign level3_q_b = compress(level2_q_b.carry, rows_q[9], extra_q);
    assign level4_q   = compress(level3_q_a.sum, level3_q_a.carry, level3_q_b.sum);
    assign level5_q   = compress(level4_q.sum, level4_q.carry, level3_q_b.carry);

    always_ff @(posedge clk) begin
        rotated_i <= level5_i;
        rotated_q <= level5_q;
    end

    // Accumulators, acc += ru >> 8 taken from the carry-save pair. They stay
    // carry-save pairs too, and the bank adds the halves when it reads them.
    assign low_i            = {1'b0, rotated_i.sum[7:0]} + {1'b0, rotated_i.carry[7:0]};
    assign low_q            = {1'b0, rotated_q.sum[7:0]} + {1'b0, rotated_q.carry[7:0]};
    assign acc_i_sum_base   = first_d[3] ? 28'd0 : acc_i_sum;
    assign acc_i_carry_base = first_d[3] ? 28'd0 : acc_i_carry;
    assign acc_q_sum_base   = first_d[3] ? 28'd0 : acc_q_sum;
    assign acc_q_carry_base = first_d[3] ? 28'd0 : acc_q_carry;
    assign merge_i          = compress(WIDTH'(acc_i_sum_base), WIDTH'(acc_i_carry_base), WIDTH'(rotated_i.sum[35:8]));
    assign merge_q          = compress(WIDTH'(acc_q_sum_base), WIDTH'(acc_q_carry_base), WIDTH'(rotated_q.sum[35:8]));
    assign update_i         = compress(merge_i.sum, {merge_i.carry[WIDTH-1:1], low_i[8]}, WIDTH'(rotated_i.carry[35:8]));
    assign update_q         = compress(merge_q.sum, {merge_q.carry[WIDTH-1:1], low_q[8]}, WIDTH'(rotated_q.carry[35:8]));

    always_ff @(posedge clk) begin
        if (valid_d[3]) begin
            acc_i_sum   <= update_i.sum[27:0];
            acc_i_carry <= update_i.carry[27:0];
            acc_q_sum   <= update_q.sum[27:0];
            acc_q_carry <= update_q.carry[27:0];
        end
    end

    // Control delay
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_d <= '0;
        end else begin
            valid_d <= {valid_d[2:1], sample_valid};
        end
    end

    always_ff @(posedge clk) begin
        first_d <= {first_d[2:1], sample_first};
    end

endmodule
