// ============================================================================
// tracking_loop.sv : NCO, derotator, phase detector and header agreement
// ============================================================================

module tracking_loop (
    input  logic               clk,
    input  logic               rst_n,
    input  logic        [1:0]  slot_phase,
    input  logic        [4:0]  kp_shift,
    input  logic        [4:0]  ki_shift,
    input  logic        [55:0] issue_samples,
    input  logic        [23:0] phase_in,
    input  logic        [23:0] frequency_in,
    input  logic               restart,
    input  logic               sample_valid,
    input  logic               tracking,
    input  logic               in_header,
    input  logic               settling,
    input  logic               pn_first,
    input  logic               in_pn,
    input  logic               pn_last,
    input  logic               pn_long,
    input  logic               chip,
    input  logic               chip_early,
    input  logic               chip_late,
    input  logic               judged,
    input  logic        [9:0]  count_early,
    input  logic        [9:0]  count_ontime,
    input  logic        [9:0]  count_late,
    input  logic               frequency_load,
    input  logic        [23:0] frequency_value,
    output logic signed [15:0] derotated_i,
    output logic signed [15:0] derotated_q,
    output logic        [23:0] phase_next,
    output logic        [23:0] frequency_next,
    output logic        [9:0]  count_early_next,
    output logic        [9:0]  count_ontime_next,
    output logic        [9:0]  count_late_next,
    output logic               judged_next,
    output logic               header_pass,
    output logic               header_fail,
    output logic               position_hold,
    output logic               position_advance
);

    localparam logic [9:0]  PASS_LONG   = 10'd318;
    localparam logic [9:0]  PASS_SHORT  = 10'd158;
    localparam logic [10:0] SLIP_MARGIN = 11'd16;

    logic               phase0;
    logic               phase1;
    logic               phase2;
    logic        [23:0] kp_step;
    logic        [23:0] kp_settle_step;
    logic        [23:0] ki_step;
    logic        [23:0] ki_applied;
    logic        [55:0] samples;
    logic signed [14:0] sample_a_i;
    logic signed [14:0] sample_a_q;
    logic signed [14:0] sample_b_i;
    logic signed [14:0] sample_b_q;
    logic signed [14:0] negated_a_i;
    logic signed [14:0] negated_a_q;
    logic signed [14:0] negated_b_i;
    logic signed [14:0] negated_b_q;
    logic        [9:0]  index_b;
    logic        [9:0]  table_index;
    logic        [10:0] table_cos;
    logic        [10:0] table_sin;
    logic               table_cos_negative;
    logic               table_sin_negative;
    logic        [10:0] cos_magnitude;
    logic        [10:0] sin_magnitude;
    logic               cos_negative;
    logic               sin_negative;
    logic signed [14:0] factor_i;
    logic signed [14:0] factor_q;
    logic signed [14:0] factor_negated_i;
    logic signed [14:0] factor_negated_q;
    logic        [23:0] phase_now;
    logic        [23:0] frequency_now;
    logic        [23:0] phase_advanced;
    logic        [23:0] phase_plus;
    logic        [23:0] phase_minus;
    logic        [23:0] phase_hold;
    logic        [23:0] frequency_plus;
    logic        [23:0] frequency_minus;
    logic        [23:0] frequency_hold;
    logic               error_active;
    logic               error_nonzero;
    logic               error_negative;
    logic               error_step_valid;
    logic               error_step_negative;
    logic        [16:0] total;
    logic        [16:0] total_zero_terms;
    logic               total_zero;
    logic               total_negative;
    logic               total_positive;
    logic               agree_early;
    logic               agree_ontime;
    logic               agree_late;
    logic               held_tracking;
    logic               held_in_header;
    logic               held_counting;
    logic               held_pn_first;
    logic               held_judging;
    logic               held_pn_long;
    logic               held_chip;
    logic               held_chip_early;
    logic               held_chip_late;
    logic               held_judged;
    logic        [9:0]  held_early;
    logic        [9:0]  held_ontime;
    logic        [9:0]  held_late;
    logic signed [10:0] held_early_lead;
    logic signed [10:0] held_late_lead;
    logic signed [10:0] early_lead;
    logic signed [10:0] late_lead;
    logic               counting;
    logic               judging;
    logic        [9:0]  base_early;
    logic        [9:0]  base_ontime;
    logic        [9:0]  base_late;
    logic        [9:0]  base_early_plus;
    logic        [9:0]  base_ontime_plus;
    logic        [9:0]  base_late_plus;
    logic        [9:0]  pass_count;
    logic        [1:0]  early_reach;
    logic        [1:0]  ontime_reach;
    logic        [1:0]  late_reach;
    logic               early_passes;
    logic               ontime_passes;
    logic               late_passes;
    logic        [2:0]  early_over;
    logic        [2:0]  late_over;
    logic               early_slip;
    logic               late_slip;
    logic               passes;

    assign phase0 = slot_phase == 2'd0;
    assign phase1 = slot_phase == 2'd1;
    assign phase2 = slot_phase == 2'd2;

    // ------------------------------------------------------------------------
    // Loop gains
    // ------------------------------------------------------------------------

    // Both steps are taken once per pair, so that a LOOP write between the
    // phase and frequency updates cannot split one pair
    always_ff @(posedge clk) begin
        if (phase0) begin
            kp_step        <= kp_shift < 5'd24 ? 24'd1 << kp_shift : 24'd0;
            kp_settle_step <= kp_shift < 5'd21 ? 24'd1 << (kp_shift + 5'd3) : 24'd0;
            ki_step        <= ki_shift < 5'd22 ? 24'd1 << (ki_shift + 5'd2) : 24'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Samples, cycles 1 and 2
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (phase0) begin
            samples <= issue_samples;
        end
        if (phase1) begin
            sample_a_i  <= 15'($signed(samples[55:42]));
            sample_a_q  <= 15'($signed(samples[41:28]));
            sample_b_i  <= 15'($signed(samples[27:14]));
            sample_b_q  <= 15'($signed(samples[13:0]));
            negated_a_i <= -15'($signed(samples[55:42]));
            negated_a_q <= -15'($signed(samples[41:28]));
            negated_b_i <= -15'($signed(samples[27:14]));
            negated_b_q <= -15'($signed(samples[13:0]));
        end
    end

    // ------------------------------------------------------------------------
    // Sine and cosine, a in cycle 2 and b in cycle 3
    // ------------------------------------------------------------------------

    // A pair that returns to search is derotated with phase 0
    always_ff @(posedge clk) begin
        if (phase2) begin
            index_b <= restart ? 10'd0 : 10'((phase_in + frequency_in) >> 14);
        end
    end

    assign table_index = phase2 ? phase_in[23:14] : index_b;

    nco_sincos_table sincos (
        .index         (table_index),
        .cos_magnitude (table_cos),
        .cos_negative  (table_cos_negative),
        .sin_magnitude (table_sin),
        .sin_negative  (table_sin_negative)
    );

    always_ff @(posedge clk) begin
        if (restart) begin
            cos_magnitude <= 11'd2047;
            sin_magnitude <= 11'd0;
            cos_negative  <= 1'b0;
            sin_negative  <= 1'b0;
        end else begin
            cos_magnitude <= table_cos;
            sin_magnitude <= table_sin;
            cos_negative  <= table_cos_negative;
            sin_negative  <= table_sin_negative;
        end
        if (phase2) begin
            factor_i         <= sample_a_i;
            factor_q         <= sample_a_q;
            factor_negated_i <= negated_a_i;
            factor_negated_q <= negated_a_q;
        end else begin
            factor_i         <= sample_b_i;
            factor_q         <= sample_b_q;
            factor_negated_i <= negated_b_i;
            factor_negated_q <= negated_b_q;
        end
    end

    // ------------------------------------------------------------------------
    // Complex multiply, a in cycles 3 to 5 and b in cycles 4 to 6
    // ------------------------------------------------------------------------

    derotator multiply (
        .clk           (clk),
        .rst_n         (rst_n),
        .result_load   (sample_valid && !phase1),
        .cos_magnitude (cos_magnitude),
        .cos_negative  (cos_negative),
        .sin_magnitude (sin_magnitude),
        .sin_negative  (sin_negative),
        .sample_i      (factor_i),
        .sample_q      (factor_q),
        .negated_i     (factor_negated_i),
        .negated_q     (factor_negated_q),
        .rotated_i     (derotated_i),
        .rotated_q     (derotated_q)
    );

    // ------------------------------------------------------------------------
    // Loop filter candidates, cycles 3 to 6
    // ------------------------------------------------------------------------

    // The three outcomes of the phase detector are prepared in advance, so
    // that cycle 7 only selects and the loop closes within the slot spacing
    always_ff @(posedge clk) begin
        if (phase2) begin
            phase_now     <= restart ? 24'd0 : phase_in;
            frequency_now <= restart ? 24'd0 : frequency_in;
        end
        if (phase0) begin
            phase_advanced <= phase_now + {frequency_now[22:0], 1'b0};
        end
        if (phase1) begin
            phase_plus  <= phase_advanced + (settling ? kp_settle_step : kp_step);
            phase_minus <= phase_advanced - (settling ? kp_settle_step : kp_step);
            ki_applied  <= settling ? 24'd0 : ki_step;
        end
        if (phase2) begin
            frequency_plus  <= frequency_now + ki_applied;
            frequency_minus <= frequency_now - ki_applied;
            frequency_hold  <= frequency_now;
        end
        if (phase0) begin
            phase_hold <= phase_advanced;
        end
    end

    // ------------------------------------------------------------------------
    // Phase detector and agreement, cycle 6
    // ------------------------------------------------------------------------

    // A sum is zero when every bit of a ^ b equals the OR of the bits below
    assign total            = 17'(derotated_i) + 17'(derotated_q);
    assign total_zero_terms = (17'(derotated_i) ^ 17'(derotated_q)) ^ {(16'(derotated_i) | 16'(derotated_q)), 1'b0};
    assign total_zero       = total_zero_terms == 17'd0;
    assign total_negative   = total[16];
    assign total_positive   = !total_negative && !total_zero;

    always_ff @(posedge clk) begin
        if (phase0) begin
            agree_ontime <= held_chip ? total_negative : total_positive;
            agree_early  <= held_chip_early ? total_negative : total_positive;
            agree_late   <= held_chip_late ? total_negative : total_positive;
        end
    end

    assign error_active   = held_tracking && held_in_header;
    assign error_nonzero  = derotated_q != derotated_i;
    assign error_negative = (derotated_q < derotated_i) ^ held_chip;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_step_valid    <= 1'b0;
            error_step_negative <= 1'b0;
        end else if (phase0) begin
            error_step_valid    <= error_active && error_nonzero;
            error_step_negative <= error_negative;
        end
    end

    // ------------------------------------------------------------------------
    // Header agreement counts
    // ------------------------------------------------------------------------

    assign counting = tracking && in_pn;
    assign judging  = tracking && pn_last && !judged;

    // Leads of the early and late counts over the on-time count, cycle 4
    assign early_lead = pn_first ? 11'sd0 : $signed(11'(count_early)) - $signed(11'(count_ontime));
    assign late_lead  = pn_first ? 11'sd0 : $signed(11'(count_late)) - $signed(11'(count_ontime));

    always_ff @(posedge clk) begin
        if (phase1) begin
            held_tracking   <= tracking;
            held_in_header  <= in_header;
            held_counting   <= counting;
            held_pn_first   <= pn_first;
            held_judging    <= judging;
            held_pn_long    <= pn_long;
            held_chip       <= chip;
            held_chip_early <= chip_early;
            held_chip_late  <= chip_late;
            held_judged     <= judged;
            held_early      <= count_early;
            held_ontime     <= count_ontime;
            held_late       <= count_late;
            held_early_lead <= early_lead;
            held_late_lead  <= late_lead;
        end
    end

    // Counts restart at the first PN symbol, cycle 5
    assign pass_count = held_pn_long ? PASS_LONG : PASS_SHORT;

    always_ff @(posedge clk) begin
        if (phase2) begin
            base_early       <= held_pn_first ? 10'd0 : held_early;
            base_ontime      <= held_pn_first ? 10'd0 : held_ontime;
            base_late        <= held_pn_first ? 10'd0 : held_late;
            base_early_plus  <= held_pn_first ? 10'd1 : held_early + 10'd1;
            base_ontime_plus <= held_pn_first ? 10'd1 : held_ontime + 10'd1;
            base_late_plus   <= held_pn_first ? 10'd1 : held_late + 10'd1;
            early_reach[0]   <= !held_pn_first && held_early >= pass_count;
            early_reach[1]   <= !held_pn_first && held_early >= pass_count - 10'd1;
            ontime_reach[0]  <= !held_pn_first && held_ontime >= pass_count;
            ontime_reach[1]  <= !held_pn_first && held_ontime >= pass_count - 10'd1;
            late_reach[0]    <= !held_pn_first && held_late >= pass_count;
            late_reach[1]    <= !held_pn_first && held_late >= pass_count - 10'd1;
            early_over[0]    <= held_early_lead > $signed(SLIP_MARGIN);
            early_over[1]    <= held_early_lead > $signed(SLIP_MARGIN - 11'd1);
            early_over[2]    <= held_early_lead > $signed(SLIP_MARGIN + 11'd1);
            late_over[0]     <= held_late_lead > $signed(SLIP_MARGIN);
            late_over[1]     <= held_late_lead > $signed(SLIP_MARGIN - 11'd1);
            late_over[2]     <= held_late_lead > $signed(SLIP_MARGIN + 11'd1);
        end
    end

    // The lead grows by one when only the early or late chip agrees and
    // shrinks by one when only the on-time chip does
    always_comb begin
        if (agree_early == agree_ontime) begin
            early_slip = early_over[0];
        end else if (agree_early) begin
            early_slip = early_over[1];
        end else begin
            early_slip = early_over[2];
        end
        if (agree_late == agree_ontime) begin
            late_slip = late_over[0];
        end else if (agree_late) begin
            late_slip = late_over[1];
        end else begin
            late_slip = late_over[2];
        end
        early_passes  = agree_early ? early_reach[1] : early_reach[0];
        ontime_passes = agree_ontime ? ontime_reach[1] : ontime_reach[0];
        late_passes   = agree_late ? late_reach[1] : late_reach[0];
        passes        = early_passes || ontime_passes || late_passes;
    end

    // Counts and judgement, cycle 7
    assign header_pass      = held_judging && passes;
    assign header_fail      = held_judging && !passes;
    assign position_hold    = held_judging && early_passes && early_slip;
    assign position_advance = held_judging && !(early_passes && early_slip) && late_passes && late_slip;

    always_comb begin
        if (held_counting) begin
            count_early_next  = agree_early ? base_early_plus : base_early;
            count_ontime_next = agree_ontime ? base_ontime_plus : base_ontime;
            count_late_next   = agree_late ? base_late_plus : base_late;
        end else begin
            count_early_next  = held_early;
            count_ontime_next = held_ontime;
            count_late_next   = held_late;
        end
        if (held_judging) begin
            judged_next = 1'b1;
        end else if (held_tracking && held_pn_first) begin
            judged_next = 1'b0;
        end else begin
            judged_next = held_judged;
        end
    end

    // ------------------------------------------------------------------------
    // Loop filter, cycle 7
    // ------------------------------------------------------------------------

    always_comb begin
        if (frequency_load) begin
            phase_next     = phase_hold;
            frequency_next = frequency_value;
        end else if (!error_step_valid) begin
            phase_next     = phase_hold;
            frequency_next = frequency_hold;
        end else if (error_step_negative) begin
            phase_next     = phase_minus;
            frequency_next = frequency_minus;
        end else begin
            phase_next     = phase_plus;
            frequency_next = frequency_plus;
        end
    end

endmodule
