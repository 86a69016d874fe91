// ============================================================================
// correlator_bank.sv : header slots, sweep sequencing and step lanes
// ============================================================================

module correlator_bank #(
    parameter int LANES = 8
) (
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

    // b2_last reaches walk_start one cycle before lane 0's accumulator holds
    // the finished pass, so the walk reads lane 0 in the following cycle. The
    // walk reads lane l one cycle after lane l - 1, and the LANES-cycle step
    // load keeps the next pass's first sample out of the accumulators until
    // the last lane has been read.
    localparam int WALK_DELAY = 3;

    typedef enum logic [1:0] {
        SWEEP_IDLE,
        SWEEP_LOAD,
        SWEEP_ISSUE
    } sweep_state_t;

    // ========================================================================
    // Step table
    // ========================================================================

    // Division truncates toward zero, so negative quotients are corrected to the floor
    function automatic logic [15:0] step_value(input int step, input int length);
        int numerator;
        int quotient;
        numerator = 2 * step * 65536 + length;
        quotient  = numerator / (2 * length);
        if (quotient * 2 * length > numerator) begin
            quotient = quotient - 1;
        end
        return quotient[15:0];
    endfunction

    // STEP(k) for k = -32 to 31 at bits 16 * (k + 32)
    function automatic logic [1023:0] step_table(input int length);
        logic [1023:0] table_value;
        for (int index = 0; index < 64; index++) begin
            table_value[16*index +: 16] = step_value(index - 32, length);
        end
        return table_value;
    endfunction

    localparam logic [1023:0] LONG_STEPS  = step_table(511);
    localparam logic [1023:0] SHORT_STEPS = step_table(255);

    // ========================================================================
    // Declarations
    // ========================================================================

    logic                   write_valid;
    logic                   write_macro;
    logic [7:0]             write_row;
    logic [127:0]           write_data;
    logic                   done_valid;
    logic [1:0]             done_slot;
    logic                   done_long;

    logic                   word_valid;
    logic [127:0]           word_data;
    logic [3:0][31:0]       word_samples;
    logic [31:0]            word_sample;
    logic                   word_pop;
    logic                   stream_start;
    logic                   stream_stop;

    logic [3:0]             pending;
    logic [3:0]             slot_long;
    logic [3:0]             done_mask;
    logic [3:0]             cancel_mask;
    logic [3:0]             start_candidates;
    logic [1:0]             start_slot;
    logic [3:0]             start_mask;
    logic                   start_sweep;

    sweep_state_t           sweep_state;
    logic [1:0]             sweep_slot;
    logic                   sweep_long;
    logic signed [2:0]      sweep_phase;
    logic signed [6:0]      k_base;
    logic signed [6:0]      k_limit;
    logic [6:0]             steps_left;
    logic                   more_steps;
    logic                   first_pass;
    logic                   final_pass;
    logic signed [6:0]      load_k;
    logic [5:0]             load_index;
    logic [15:0]            load_step;
    logic [3:0]             load_count;
    logic                   load_done;
    logic                   step_shift;
    logic                   pn_start;
    logic                   pn_chip;
    logic [8:0]             sample_index;
    logic [8:0]             sample_last_index;
    logic                   cancel_sweep;
    logic                   issue;
    logic                   issue_last;
    logic                   next_pass;
    logic signed [6:0]      next_k_base;
    logic [6:0]             next_steps_left;
    logic [LANES-1:0]       next_lanes;
    logic [LANES-1:0]       pass_lanes;
    logic [LANES-1:0]       drain_lanes;
    logic [2:0]             drain_count;

    logic                   b1_valid;
    logic                   b1_first;
    logic                   b1_last;
    logic                   b1_chip;
    logic signed [15:0]     b1_i;
    logic signed [15:0]     b1_q;
    logic                   b2_valid;
    logic                   b2_first;
    logic                   b2_last;
    logic                   b2_chip;
    logic signed [16:0]     b2_sum;
    logic signed [16:0]     b2_difference;
    logic signed [16:0]     b3_u;
    logic signed [16:0]     b3_v;
    logic [WALK_DELAY:1]    last_delay;

    logic [LANES-1:0]       lane_enable;
    logic [LANES-1:0]       lane_clock;
    logic [LANES:0][15:0]   step_chain;
    logic [LANES-1:0][27:0] lane_i_sum;
    logic [LANES-1:0][27:0] lane_i_carry;
    logic [LANES-1:0][27:0] lane_q_sum;
    logic [LANES-1:0][27:0] lane_q_carry;

    logic [1:0]             walk_slot;
    logic signed [6:0]      walk_k_base;
    logic signed [2:0]      walk_phase;
    logic [LANES-1:0]       walk_mask;
    logic                   walk_first;
    logic                   walk_final;
    logic                   walk_alive;
    logic                   walk_cancel;
    logic                   walk_start;
    logic                   walk_busy;
    logic [3:0]             walk_lane;
    logic signed [6:0]      walk_k;
    logic                   finishing;

    logic                   w0_valid;
    logic                   w0_first;
    logic                   w0_done;
    logic signed [6:0]      w0_k;
    logic [27:0]            w0_i_sum;
    logic [27:0]            w0_i_carry;
    logic [27:0]            w0_q_sum;
    logic [27:0]            w0_q_carry;
    logic                   w1_valid;
    logic                   w1_first;
    logic                   w1_done;
    logic signed [6:0]      w1_k;
    logic signed [27:0]     w1_i;
    logic signed [27:0]     w1_q;
    logic                   w2_valid;
    logic                   w2_first;
    logic                   w2_done;
    logic signed [6:0]      w2_k;
    logic [27:0]            w2_i;
    logic [27:0]            w2_q;
    logic                   w3_valid;
    logic                   w3_first;
    logic                   w3_done;
    logic signed [6:0]      w3_k;
    logic [28:0]            w3_metric;
    logic [28:0]            best_metric;
    logic signed [6:0]      best_k;
    logic signed [2:0]      best_phase;

    // ========================================================================
    // Capture and store
    // ========================================================================

    header_capture u_capture (
        .clk          (clk),
        .rst_n        (rst_n),
        .cap_valid    (cap_valid),
        .cap_slot     (cap_slot),
        .cap_index    (cap_index),
        .cap_mode     (cap_mode),
        .cap_i        (cap_i),
        .cap_q        (cap_q),
        .cancel_valid (cancel_valid),
        .cancel_slot  (cancel_slot),
        .write_valid  (write_valid),
        .write_macro  (write_macro),
        .write_row    (write_row),
        .write_data   (write_data),
        .done_valid   (done_valid),
        .done_slot    (done_slot),
        .done_long    (done_long)
    );

    header_store u_store (
        .clk          (clk),
        .rst_n        (rst_n),
        .write_valid  (write_valid),
        .write_macro  (write_macro),
        .write_row    (write_row),
        .write_data   (write_data),
        .stream_start (stream_start),
        .stream_stop  (stream_stop),
        .stream_slot  (sweep_slot),
        .stream_long  (sweep_long),
        .word_valid   (word_valid),
        .word_data    (word_data),
        .word_pop     (word_pop)
    );

    // ========================================================================
    // Sweep queue
    // ========================================================================

    assign done_mask        = done_valid ? 4'b0001 << done_slot : 4'b0000;
    assign cancel_mask      = cancel_valid ? 4'b0001 << cancel_slot : 4'b0000;
    assign start_candidates = pending & ~cancel_mask;
    assign start_sweep      = sweep_state == SWEEP_IDLE && start_candidates != 4'b0000;

    always_comb begin
        if (start_candidates[0]) begin
            start_slot = 2'd0;
        end else if (start_candidates[1]) begin
            start_slot = 2'd1;
        end else if (start_candidates[2]) begin
            start_slot = 2'd2;
        end else begin
            start_slot = 2'd3;
        end
    end

    assign start_mask = start_sweep ? 4'b0001 << start_slot : 4'b0000;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending <= 4'b0000;
        end else begin
            pending <= (pending | done_mask) & ~cancel_mask & ~start_mask;
        end
    end

    always_ff @(posedge clk) begin
        if (done_valid) begin
            slot_long[done_slot] <= done_long;
        end
    end

    // ========================================================================
    // Pass sequencing
    // ========================================================================

    assign k_limit           = sweep_long ? 7'sd21 : 7'sd11;
    assign sample_last_index = sweep_long ? 9'd510 : 9'd254;
    assign more_steps        = steps_left >= 7'(LANES);
    assign first_pass        = sweep_phase == -3'sd2 && k_base == -k_limit;
    assign final_pass        = sweep_phase == 3'sd2 && !more_steps;
    assign cancel_sweep      = cancel_valid && cancel_slot == sweep_slot && sweep_state != SWEEP_IDLE;
    assign issue             = sweep_state == SWEEP_ISSUE && word_valid && !cancel_sweep;
    assign issue_last        = issue && sample_index == sample_last_index;
    assign next_pass         = issue_last && !final_pass;
    assign load_done         = sweep_state == SWEEP_LOAD && load_count == 4'(LANES - 1);
    assign word_pop          = issue && (sample_index[1:0] == 2'd3 || sample_index == sample_last_index);

    // Steps and lanes of the next pass
    always_comb begin
        if (start_sweep) begin
            next_k_base     = slot_long[start_slot] ? -7'sd21 : -7'sd11;
            next_steps_left = slot_long[start_slot] ? 7'd42 : 7'd22;
        end else if (more_steps) begin
            next_k_base     = k_base + 7'(LANES);
            next_steps_left = steps_left - 7'(LANES);
        end else begin
            next_k_base     = -k_limit;
            next_steps_left = 7'(2 * k_limit);
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_next_lanes
        assign next_lanes[lane] = next_steps_left >= 7'(lane);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sweep_state <= SWEEP_IDLE;
        end else if (cancel_sweep) begin
            sweep_state <= SWEEP_IDLE;
        end else if (start_sweep || next_pass) begin
            sweep_state <= SWEEP_LOAD;
        end else if (load_done) begin
            sweep_state <= SWEEP_ISSUE;
        end else if (issue_last) begin
            sweep_state <= SWEEP_IDLE;
        end
    end

    always_ff @(posedge clk) begin
        if (start_sweep) begin
            sweep_slot <= start_slot;
            sweep_long <= slot_long[start_slot];
        end
    end

    always_ff @(posedge clk) begin
        if (start_sweep) begin
            sweep_phase <= -3'sd2;
        end else if (next_pass && !more_steps) begin
            sweep_phase <= sweep_phase + 3'sd1;
        end
    end

    always_ff @(posedge clk) begin
        if (start_sweep || next_pass) begin
            k_base     <= next_k_base;
            steps_left <= next_steps_left;
        end
    end

    // Step loading, one lane per cycle, highest step first
    always_ff @(posedge clk) begin
        if (start_sweep || next_pass) begin
            load_k     <= next_k_base + 7'(LANES - 1);
            load_count <= 4'd0;
        end else if (sweep_state == SWEEP_LOAD) begin
            load_k     <= load_k - 7'sd1;
            load_count <= load_count + 4'd1;
        end
    end

    assign load_index = 6'(load_k + 7'sd32);
    assign load_step  = sweep_long ? LONG_STEPS[16*load_index +: 16] : SHORT_STEPS[16*load_index +: 16];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step_shift <= 1'b0;
            pn_start   <= 1'b0;
        end else begin
            step_shift <= (start_sweep || next_pass || (step_shift && !load_done)) && !cancel_sweep;
            pn_start   <= (start_sweep || next_pass) && !cancel_sweep;
        end
    end

    always_ff @(posedge clk) begin
        if (load_done) begin
            sample_index <= 9'd0;
        end else if (issue) begin
            sample_index <= sample_index + 9'd1;
        end
    end

    // Header stream, one per sweep
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stream_start <= 1'b0;
            stream_stop  <= 1'b0;
        end else begin
            stream_start <= start_sweep;
            stream_stop  <= cancel_sweep || (issue_last && final_pass);
        end
    end

    // ========================================================================
    // Lane clock enables
    // ========================================================================

    // A lane leaving the pass keeps its clock until its last sample has been
    // accumulated, so drain_lanes holds the old set for the lane latency.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pass_lanes <= '0;
        end else if (cancel_sweep || (issue_last && final_pass)) begin
            pass_lanes <= '0;
        end else if (start_sweep || next_pass) begin
            pass_lanes <= next_lanes;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_lanes <= '0;
            drain_count <= 3'd0;
        end else if (cancel_sweep || issue_last) begin
            drain_lanes <= pass_lanes;
            drain_count <= 3'd7;
        end else if (drain_count != 3'd0) begin
            drain_count <= drain_count - 3'd1;
        end else begin
            drain_lanes <= '0;
        end
    end

    // ========================================================================
    // Sample broadcast
    // ========================================================================

    pn_generator u_pn (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (pn_start),
        .start_long  (sweep_long),
        .start_phase (sweep_phase),
        .advance     (issue),
        .chip        (pn_chip)
    );

    assign word_samples = word_data;
    assign word_sample  = word_samples[sample_index[1:0]];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            b1_valid <= 1'b0;
            b1_last  <= 1'b0;
            b2_valid <= 1'b0;
            b2_last  <= 1'b0;
        end else begin
            b1_valid <= issue;
            b1_last  <= issue_last;
            b2_valid <= b1_valid;
            b2_last  <= b1_last;
        end
    end

    // u and v fit 17 bits because captured samples stay within the
    // derotator's bound of 23,170, so the negation cannot overflow.
    always_ff @(posedge clk) begin
        b1_first      <= sample_index == 9'd0;
        b1_chip       <= pn_chip;
        b1_i          <= word_sample[31:16];
        b1_q          <= word_sample[15:0];
        b2_first      <= b1_first;
        b2_chip       <= b1_chip;
        b2_sum        <= b1_i + b1_q;
        b2_difference <= b1_q - b1_i;
        b3_u          <= b2_chip ? -b2_sum : b2_sum;
        b3_v          <= b2_chip ? -b2_difference : b2_difference;
    end

    // ========================================================================
    // Lanes
    // ========================================================================

    assign step_chain[0] = load_step;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign lane_enable[lane] = pass_lanes[lane] || drain_lanes[lane] || !rst_n;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (lane_enable[lane]),
            .test_enable (scan_en),
            .gated_clk   (lane_clock[lane])
        );

        correlator_lane u_lane (
            .clk          (lane_clock[lane]),
            .rst_n        (rst_n),
            .step_shift   (step_shift),
            .step_in      (step_chain[lane]),
            .step_out     (step_chain[lane + 1]),
            .sample_valid (b2_valid),
            .sample_first (b2_first),
            .sample_u     (b3_u),
            .sample_v     (b3_v),
            .acc_i_sum    (lane_i_sum[lane]),
            .acc_i_carry  (lane_i_carry[lane]),
            .acc_q_sum    (lane_q_sum[lane]),
            .acc_q_carry  (lane_q_carry[lane])
        );
    end

    // ========================================================================
    // Result walk, one lane per cycle after each pass
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_delay <= '0;
        end else begin
            last_delay <= {last_delay[WALK_DELAY-1:1], b2_last};
        end
    end

    assign walk_start  = last_delay[WALK_DELAY];
    assign walk_cancel = cancel_valid && cancel_slot == walk_slot;

    always_ff @(posedge clk) begin
        if (issue_last) begin
            walk_slot   <= sweep_slot;
            walk_k_base <= k_base;
            walk_phase  <= sweep_phase;
            walk_mask   <= pass_lanes;
            walk_first  <= first_pass;
            walk_final  <= final_pass;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_alive <= 1'b0;
        end else if (issue_last) begin
            walk_alive <= 1'b1;
        end else if (walk_cancel) begin
            walk_alive <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            finishing <= 1'b0;
        end else if (issue_last && final_pass) begin
            finishing <= 1'b1;
        end else if (walk_cancel || w3_done) begin
            finishing <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_busy <= 1'b0;
        end else if (walk_start) begin
            walk_busy <= 1'b1;
        end else if (walk_lane == 4'(LANES - 1)) begin
            walk_busy <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (walk_start) begin
            walk_lane <= 4'd0;
            walk_k    <= walk_k_base;
        end else if (walk_busy && walk_lane != 4'(LANES - 1)) begin
            walk_lane <= walk_lane + 4'd1;
            walk_k    <= walk_k + 7'sd1;
        end
    end

    // Walk stage 0, lane select
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w0_valid <= 1'b0;
            w0_first <= 1'b0;
            w0_done  <= 1'b0;
        end else begin
            w0_valid <= walk_busy && walk_mask[walk_lane];
            w0_first <= walk_busy && walk_first && walk_lane == 4'd0;
            w0_done  <= walk_busy && walk_final && walk_lane == 4'(LANES - 1);
        end
    end

    always_ff @(posedge clk) begin
        w0_k       <= walk_k;
        w0_i_sum   <= lane_i_sum[walk_lane];
        w0_i_carry <= lane_i_carry[walk_lane];
        w0_q_sum   <= lane_q_sum[walk_lane];
        w0_q_carry <= lane_q_carry[walk_lane];
    end

    // Walk stage 1, accumulator values
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w1_valid <= 1'b0;
            w1_first <= 1'b0;
            w1_done  <= 1'b0;
        end else begin
            w1_valid <= w0_valid;
            w1_first <= w0_first;
            w1_done  <= w0_done;
        end
    end

    always_ff @(posedge clk) begin
        w1_k <= w0_k;
        w1_i <= w0_i_sum + w0_i_carry;
        w1_q <= w0_q_sum + w0_q_carry;
    end

    // Walk stage 2, magnitudes
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w2_valid <= 1'b0;
            w2_first <= 1'b0;
            w2_done  <= 1'b0;
        end else begin
            w2_valid <= w1_valid;
            w2_first <= w1_first;
            w2_done  <= w1_done;
        end
    end

    always_ff @(posedge clk) begin
        w2_k <= w1_k;
        w2_i <= w1_i[27] ? 28'(-w1_i) : 28'(w1_i);
        w2_q <= w1_q[27] ? 28'(-w1_q) : 28'(w1_q);
    end

    // Walk stage 3, metric
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w3_valid <= 1'b0;
            w3_first <= 1'b0;
            w3_done  <= 1'b0;
        end else begin
            w3_valid <= w2_valid;
            w3_first <= w2_first;
            w3_done  <= w2_done;
        end
    end

    always_ff @(posedge clk) begin
        w3_k      <= w2_k;
        w3_metric <= {1'b0, w2_i} + {1'b0, w2_q};
    end

    // Walk stage 4, first greatest metric in (d, k) order
    always_ff @(posedge clk) begin
        if (w3_valid && (w3_first || w3_metric > best_metric)) begin
            best_metric <= w3_metric;
            best_k      <= w3_k;
            best_phase  <= walk_phase;
        end
    end

    // ========================================================================
    // Result
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= w3_done && walk_alive && !walk_cancel;
        end
    end

    always_ff @(posedge clk) begin
        if (w3_done) begin
            result_slot <= walk_slot;
        end
    end

    assign result_step  = best_k[5:0];
    assign result_phase = best_phase;
    assign sweep_active = sweep_state != SWEEP_IDLE || finishing;

endmodule
