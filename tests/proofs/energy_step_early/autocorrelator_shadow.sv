// ============================================================================
// autocorrelator_shadow.sv : proof model of header_autocorrelator, mutant register beside
// ============================================================================

module header_autocorrelator_shadow (
    input  logic               settled,
    input  logic [7:0][63:0] macro_read,
    input  logic               clk,
    input  logic               rst_n,
    input  logic        [1:0]  slot_phase,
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

    localparam logic [5:0] PEAK_HOLD = 6'd32;

    logic               quantize_load;
    logic               change_load;
    logic               sum_load;
    logic               square_load;
    logic        [3:0]  symbol_code;
    logic        [3:0]  symbol_held;
    logic        [23:0] tap_codes;
    logic signed [1:0]  new_re;
    logic signed [1:0]  new_im;
    logic signed [1:0]  tap_re [6];
    logic signed [1:0]  tap_im [6];
    logic signed [2:0]  lead420_re;
    logic signed [2:0]  lead420_im;
    logic signed [2:0]  trail420_re;
    logic signed [2:0]  trail420_im;
    logic signed [2:0]  lead945_re;
    logic signed [2:0]  lead945_im;
    logic signed [2:0]  trail945_re;
    logic signed [2:0]  trail945_im;
    logic        [1:0]  new_energy;
    logic        [1:0]  trail420_energy;
    logic        [1:0]  trail945_energy;
    logic        [4:0]  threshold;
    logic        [12:0] quant_positive;
    logic signed [14:0] quant_negative;
    logic signed [3:0]  change420_i;
    logic signed [3:0]  change420_q;
    logic signed [3:0]  change945_i;
    logic signed [3:0]  change945_q;
    logic        [2:0]  energy420_step;
    logic        [2:0]  energy945_step;
    logic signed [9:0]  sum420_i;
    logic signed [9:0]  sum420_q;
    logic        [8:0]  sum420_e;
    logic signed [10:0] sum945_i;
    logic signed [10:0] sum945_q;
    logic        [9:0]  sum945_e;
    logic        [10:0] folded420_i;
    logic        [10:0] folded420_q;
    logic        [11:0] folded945_i;
    logic        [11:0] folded945_q;
    logic        [10:0] level420;
    logic        [10:0] level945;
    logic        [11:0] bound420_low;
    logic        [10:0] bound420_high;
    logic        [12:0] bound945_low;
    logic        [11:0] bound945_high;
    logic        [14:0] bound420;
    logic        [14:0] bound945;
    logic               pass420;
    logic               pass945;
    logic        [31:0] parts420_i;
    logic        [31:0] parts420_q;
    logic        [31:0] parts945_i;
    logic        [31:0] parts945_q;
    logic        [20:0] square420_i;
    logic        [20:0] square420_q;
    logic        [20:0] square945_i;
    logic        [20:0] square945_q;
    logic        [21:0] power420;
    logic        [21:0] power945;
    logic               held_searching;
    logic               held_peak_valid;
    logic               held_peak_mode;
    logic        [21:0] held_peak_metric;
    logic signed [10:0] held_peak_i;
    logic signed [10:0] held_peak_q;
    logic        [5:0]  held_peak_count;
    logic        [5:0]  count_less;
    logic               above420;
    logic               above945;
    logic               take420;
    logic               take945;

    // Cycle -5 quantizes, taps return by cycle 1, sums follow in cycle 2,
    // detector sums and squared magnitudes in cycles 3 to 6, decision in 7
    assign quantize_load = slot_phase == 2'd1;
    assign change_load   = slot_phase == 2'd1;
    assign sum_load      = slot_phase == 2'd2;
    assign square_load   = slot_phase == 2'd0;

    // Thresholds
    always_ff @(posedge clk) begin
        threshold      <= detect_threshold;
        quant_positive <= quant_threshold;
        quant_negative <= -$signed({2'b00, quant_threshold});
    end

    // Ternary quantizer
    function automatic logic [1:0] ternary(input logic signed [13:0] value, input logic [12:0] positive, input logic signed [14:0] negative);
        if (15'(value) >= $signed({2'b00, positive})) begin
            return 2'b01;
        end
        if (15'(value) <= negative) begin
            return 2'b11;
        end
        return 2'b00;
    endfunction

    always_ff @(posedge clk) begin
        if (quantize_load) begin
            symbol_code <= {ternary(issue_i, quant_positive, quant_negative), ternary(issue_q, quant_positive, quant_negative)};
        end
    end

    history_store_cut history (
        .macro_read      (macro_read),
        .clk             (clk),
        .rst_n           (rst_n),
        .slot_phase      (slot_phase),
        .clear_active    (clear_active),
        .clear_count     (clear_count),
        .request_valid   (issue_valid),
        .request_channel (issue_channel),
        .request_count   (issue_count),
        .symbol_code     (symbol_code),
        .tap_codes       (tap_codes)
    );

    // The new symbol is needed again with the taps in cycle 1
    always_ff @(posedge clk) begin
        if (change_load) begin
            symbol_held <= symbol_code;
        end
    end

    // Code to value
    function automatic logic signed [1:0] level(input logic [1:0] code);
        return code[0] ? (code[1] ? -2'sd1 : 2'sd1) : 2'sd0;
    endfunction

    always_comb begin
        new_re = level(symbol_held[3:2]);
        new_im = level(symbol_held[1:0]);
        for (int tap = 0; tap < 6; tap++) begin
            tap_re[tap] = level(tap_codes[4 * tap + 2 +: 2]);
            tap_im[tap] = level(tap_codes[4 * tap +: 2]);
        end
    end

    // Products x(t - a) * conj(x(t - b)), taps 165 255 420 434 511 945
    always_comb begin
        lead420_re      = 3'(new_re * tap_re[1]) + 3'(new_im * tap_im[1]);
        lead420_im      = 3'(new_im * tap_re[1]) - 3'(new_re * tap_im[1]);
        trail420_re     = 3'(tap_re[0] * tap_re[2]) + 3'(tap_im[0] * tap_im[2]);
        trail420_im     = 3'(tap_im[0] * tap_re[2]) - 3'(tap_re[0] * tap_im[2]);
        lead945_re      = 3'(new_re * tap_re[4]) + 3'(new_im * tap_im[4]);
        lead945_im      = 3'(new_im * tap_re[4]) - 3'(new_re * tap_im[4]);
        trail945_re     = 3'(tap_re[3] * tap_re[5]) + 3'(tap_im[3] * tap_im[5]);
        trail945_im     = 3'(tap_im[3] * tap_re[5]) - 3'(tap_re[3] * tap_im[5]);
        new_energy      = 2'(new_re[0]) + 2'(new_im[0]);
        trail420_energy = 2'(tap_re[0][0]) + 2'(tap_im[0][0]);
        trail945_energy = 2'(tap_re[3][0]) + 2'(tap_im[3][0]);
    end

    // ------------------------------------------------------------------------
    // Running sums, changes in cycle 1 and sums in cycle 2
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (change_load) begin
            change420_i    <= 4'(lead420_re) - 4'(trail420_re);
            change420_q    <= 4'(lead420_im) - 4'(trail420_im);
            change945_i    <= 4'(lead945_re) - 4'(trail945_re);
            change945_q    <= 4'(lead945_im) - 4'(trail945_im);
            energy420_step <= 3'(new_energy) - 3'(trail420_energy);
            energy945_step <= 3'(new_energy) - 3'(trail945_energy);
        end
    end

    // Mutant's register: the same load under the inverted condition. The
    // control run loads it at sum_load instead and must fail.
    logic [2:0] energy420_step_mutant;

    always_ff @(posedge clk) begin
`ifdef LOAD_AT_SUM
        if (sum_load) begin
`else
        if (!change_load) begin
`endif
            energy420_step_mutant <= 3'(new_energy) - 3'(trail420_energy);
        end
    end

    // The register's only reader is the sum_load branch below
    always_comb begin
        if (sum_load && settled) begin
            assert (energy420_step_mutant == energy420_step);
        end
    end

    always_ff @(posedge clk) begin
        if (sum_load) begin
            sum420_i <= c420_i + 10'(change420_i);
            sum420_q <= c420_q + 10'(change420_q);
            sum420_e <= e420 + 9'($signed(energy420_step));
            sum945_i <= c945_i + 11'(change945_i);
            sum945_q <= c945_q + 11'(change945_q);
            sum945_e <= e945 + 10'($signed(energy945_step));
        end
    end

    // ------------------------------------------------------------------------
    // Detector sums |C_i| + |C_q| and bounds THR E, cycles 3 to 5
    // ------------------------------------------------------------------------

    // |a| + |b| is (a ^ sa) + (b ^ sb) + sa + sb for sign masks sa and sb
    always_ff @(posedge clk) begin
        if (square_load) begin
            folded420_i   <= {sum420_i[9], 10'(sum420_i ^ {10{sum420_i[9]}})};
            folded420_q   <= {sum420_q[9], 10'(sum420_q ^ {10{sum420_q[9]}})};
            folded945_i   <= {sum945_i[10], 11'(sum945_i ^ {11{sum945_i[10]}})};
            folded945_q   <= {sum945_q[10], 11'(sum945_q ^ {11{sum945_q[10]}})};
            bound420_low  <= sum420_e * threshold[2:0];
            bound420_high <= sum420_e * threshold[4:3];
            bound945_low  <= sum945_e * threshold[2:0];
            bound945_high <= sum945_e * threshold[4:3];
        end
        if (change_load) begin
            level420 <= 11'(folded420_i[9:0]) + 11'(folded420_q[9:0]) + 11'(folded420_i[10]) + 11'(folded420_q[10]);
            level945 <= folded945_i[10:0] + folded945_q[10:0] + 11'(folded945_i[11]) + 11'(folded945_q[11]);
            bound420 <= 15'(bound420_low) + 15'({bound420_high, 3'd0});
            bound945 <= 15'(bound945_low) + {bound945_high, 3'd0};
        end
        if (sum_load) begin
            pass420 <= {level420, 4'd0} > bound420;
            pass945 <= {level945, 4'd0} > bound945;
        end
    end

    // ------------------------------------------------------------------------
    // Squared magnitudes, cycles 3 to 5
    // ------------------------------------------------------------------------

    // With c = 32 h + l, c^2 = 1024 h^2 + 64 h l + l^2
    function automatic logic [31:0] square_parts(input logic signed [10:0] value);
        logic signed [5:0]  high;
        logic        [4:0]  low;
        logic        [10:0] high_square;
        logic signed [10:0] middle;
        logic        [9:0]  low_square;
        high        = value[10:5];
        low         = value[4:0];
        high_square = 11'(high * high);
        middle       = 11'(high * $signed({1'b0, low}));
        low_square  = 10'(low * low);
        return {high_square, middle, low_square};
    endfunction

    function automatic logic [20:0] square_sum(input logic [31:0] parts);
        return {parts[31:21], 10'd0} + 21'({{4{parts[20]}}, parts[20:10], 6'd0}) + 21'(parts[9:0]);
    endfunction

    always_ff @(posedge clk) begin
        if (square_load) begin
            parts420_i <= square_parts(11'(sum420_i));
            parts420_q <= square_parts(11'(sum420_q));
            parts945_i <= square_parts(sum945_i);
            parts945_q <= square_parts(sum945_q);
        end
        if (change_load) begin
            square420_i <= square_sum(parts420_i);
            square420_q <= square_sum(parts420_q);
            square945_i <= square_sum(parts945_i);
            square945_q <= square_sum(parts945_q);
        end
        if (sum_load) begin
            power420 <= 22'(square420_i) + 22'(square420_q);
            power945 <= 22'(square945_i) + 22'(square945_q);
        end
    end

    // ------------------------------------------------------------------------
    // Peak record, compared in cycle 6
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (change_load) begin
            held_searching   <= searching;
            held_peak_valid  <= peak_valid;
            held_peak_mode   <= peak_mode;
            held_peak_metric <= peak_metric;
            held_peak_i      <= peak_i;
            held_peak_q      <= peak_q;
            held_peak_count  <= peak_count;
        end
        if (sum_load) begin
            c420_i_next <= sum420_i;
            c420_q_next <= sum420_q;
            e420_next   <= sum420_e;
            c945_i_next <= sum945_i;
            c945_q_next <= sum945_q;
            e945_next   <= sum945_e;
            count_less  <= held_peak_count - 6'd1;
        end
        if (square_load) begin
            above420 <= !held_peak_valid || power420 > held_peak_metric;
            above945 <= !held_peak_valid || power945 > held_peak_metric;
        end
    end

    // ------------------------------------------------------------------------
    // Peak decision, cycle 7
    // ------------------------------------------------------------------------

    assign take945  = held_searching && pass945 && above945;
    assign take420  = held_searching && !pass945 && pass420 && above420;
    assign detected = held_searching && !take945 && !take420 && held_peak_valid && count_less == 6'd0;

    always_comb begin
        if (take945) begin
            peak_valid_next  = 1'b1;
            peak_mode_next   = 1'b1;
            peak_metric_next = power945;
            peak_i_next      = c945_i_next;
            peak_q_next      = c945_q_next;
            peak_count_next  = PEAK_HOLD;
        end else if (take420) begin
            peak_valid_next  = 1'b1;
            peak_mode_next   = 1'b0;
            peak_metric_next = power420;
            peak_i_next      = 11'(c420_i_next);
            peak_q_next      = 11'(c420_q_next);
            peak_count_next  = PEAK_HOLD;
        end else begin
            peak_valid_next  = held_peak_valid;
            peak_mode_next   = held_peak_mode;
            peak_metric_next = held_peak_metric;
            peak_i_next      = held_peak_i;
            peak_q_next      = held_peak_q;
            peak_count_next  = held_peak_valid ? count_less : held_peak_count;
        end
    end

endmodule
