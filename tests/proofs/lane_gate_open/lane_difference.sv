// ============================================================================
// lane_difference.sv : lane 3 against its mutant with gate open
// ============================================================================

// The original lane 3 takes an edge in a cycle with lane_enable[3] or
// scan_en (the ICG samples its enables while the clock is low). The mutant's
// lane 3 takes every edge. valid_d and first_d of both lanes are modelled
// exactly; each data register has a flag that is 0 only while both lanes are
// sure to hold the same value. Each flag follows the lane's own update rule
// for that register.

module lane_difference #(
    parameter int         LANES       = 6,
    parameter logic [1:0] SWEEP_IDLE  = 2'd0,
    parameter logic [1:0] SWEEP_LOAD  = 2'd1,
    parameter logic [1:0] SWEEP_ISSUE = 2'd2
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             cancel_valid,
    input  logic [1:0]       sweep_state,
    input  logic [6:0]       steps_left,
    input  logic [3:0]       load_count,
    input  logic             step_shift,
    input  logic [8:0]       sample_index,
    input  logic [LANES-1:0] pass_lanes,
    input  logic [LANES-1:0] drain_lanes,
    input  logic [2:0]       drain_count,
    input  logic [LANES-1:0] lane_enable,
    input  logic             b1_valid,
    input  logic             b1_first,
    input  logic             b2_valid,
    input  logic             b2_first,
    input  logic [LANES-1:0] walk_mask,
    input  logic             walk_alive,
    input  logic             walk_busy,
    input  logic [3:0]       walk_lane
);

    logic       edge_original;
    logic       edge_lane4;
    logic       started = 1'b0;
    logic [3:1] valid_original;
    logic [3:1] valid_mutant;
    logic [3:1] first_original;
    logic [3:1] first_mutant;
    logic       differ_step;
    logic       differ_phase;
    logic       differ_angle;
    logic       differ_digits;
    logic       differ_samples;
    logic       differ_rotated;
    logic       differ_acc;
    logic [2:0] clean_age;

    logic [LANES-1:0] enable;

    // Broken enables for the control runs. In this model the bank's
    // lane_enable reaches only the stubbed gates and this block, so a change
    // here stands for the same change in the RTL.
`ifdef NO_DRAIN
    assign enable = pass_lanes | {LANES{!rst_n}};
`elsif NO_LOAD
    assign enable = (pass_lanes & {LANES{!step_shift}}) | drain_lanes | {LANES{!rst_n}};
`else
    assign enable = lane_enable;
`endif

    assign edge_original = enable[3] || scan_en;
    assign edge_lane4    = enable[4] || scan_en;

    // reset in the first cycle, equal lanes
    always_comb begin
        if (!started) begin
            assume (!rst_n);
            assume (valid_original == valid_mutant);
            assume (first_original == first_mutant);
            assume (!differ_step && !differ_phase && !differ_angle && !differ_digits);
            assume (!differ_samples && !differ_rotated && !differ_acc);
            assume (clean_age == 3'd0);
        end
    end

    always_ff @(posedge clk) begin
        started <= 1'b1;

        // valid_d and first_d
        if (edge_original) begin
            valid_original <= !rst_n ? 3'd0 : {valid_original[2:1], b2_valid};
            first_original <= {first_original[2:1], b2_first};
        end
        valid_mutant <= !rst_n ? 3'd0 : {valid_mutant[2:1], b2_valid};
        first_mutant <= {first_mutant[2:1], b2_first};

        // clocked cycles since a first sample entered lane 3 of both
        if (!edge_original || !rst_n)
            clean_age <= 3'd0;
        else if (clean_age != 3'd0 || (b2_valid && b2_first))
            clean_age <= clean_age == 3'd4 ? 3'd4 : clean_age + 3'd1;

        // step, from lane 2, which is the same in both
        if (step_shift) begin
            differ_step <= !edge_original;
        end

        // phase, loaded with sample_valid
        if (b2_valid) begin
            differ_phase <= edge_original ? ((!b2_first && differ_phase) || differ_step) : 1'b1;
        end

        // registers loaded in every cycle
        differ_angle   <= edge_original ? (!b2_first && differ_phase) : 1'b1;
        differ_digits  <= edge_original ? differ_angle : 1'b1;
        differ_samples <= !edge_original;
        differ_rotated <= edge_original ? (differ_digits || differ_samples) : 1'b1;

        // accumulators, loaded with valid_d[3], cleared with first_d[3]
        case ({edge_original && valid_original[3], valid_mutant[3]})
            2'b11:   differ_acc <= differ_rotated || first_original[3] != first_mutant[3] ||
                                   (!first_original[3] && differ_acc);
            2'b00:   differ_acc <= differ_acc;
            default: differ_acc <= 1'b1;
        endcase
    end

`ifdef WALK_ONLY
    // mission mode after the first cycle, no cancel
    always_comb begin
        if (started)
            assume (rst_n && !scan_en && !cancel_valid);
    end
`endif

    // lane 4 loads lane 3's step, and the walk reads lane 3's sums
    always_comb begin
        if (started) begin
`ifndef WALK_ONLY
            if (step_shift && edge_lane4)
                assert (!differ_step);
`endif
            if (walk_busy && walk_lane == 4'd3 && walk_mask[3] && walk_alive)
                assert (!differ_acc);
        end
    end

`ifndef TARGET_ONLY
    // sweep sequencing
    always_comb begin
        if (started) begin
            assert (sweep_state != 2'd3);
            assert (step_shift == (sweep_state == SWEEP_LOAD));
            if (sweep_state == SWEEP_LOAD)
                assert (load_count <= 4'(LANES - 1));
            if (sweep_state == SWEEP_IDLE)
                assert (pass_lanes == '0);
            else
                for (int lane = 0; lane < LANES; lane++)
                    assert (pass_lanes[lane] == (steps_left >= 7'(lane)));
            if (sweep_state == SWEEP_LOAD && steps_left < 7'd3)
                assert (drain_lanes[3] && drain_count == 3'd7 - 3'(load_count));
            if (walk_busy)
                assert (walk_lane <= 4'(LANES - 1));
            if (step_shift)
                assert (edge_original);
            assert (!differ_step);
        end
    end

    // lane 3 after a first sample
    always_comb begin
        if (started) begin
            assert (clean_age <= 3'd4);
            if (clean_age >= 3'd1)
                assert (!differ_phase && !differ_angle && !differ_samples);
            if (clean_age >= 3'd2)
                assert (!differ_digits);
            if (clean_age >= 3'd3)
                assert (!differ_rotated);
            if (clean_age == 3'd4)
                assert (!differ_acc && valid_original == valid_mutant && first_original == first_mutant);
            if (clean_age == 3'd1)
                assert (valid_original[1] && first_original[1] &&
                        valid_original[1] == valid_mutant[1] && first_original[1] == first_mutant[1]);
            if (clean_age == 3'd2)
                assert (valid_original[2] && first_original[2] &&
                        valid_original[2:1] == valid_mutant[2:1] && first_original[2:1] == first_mutant[2:1]);
            if (clean_age == 3'd3)
                assert (valid_original[3] && first_original[3] &&
                        valid_original == valid_mutant && first_original == first_mutant);
            if (sweep_state == SWEEP_ISSUE && pass_lanes[3] && sample_index >= 9'd1)
                assert ((b1_valid && b1_first) || (b2_valid && b2_first) || clean_age >= 3'd1);
            if (sweep_state == SWEEP_ISSUE && pass_lanes[3] && sample_index >= 9'd3)
                assert (clean_age >= 3'd1);
        end
    end
`endif

endmodule

bind correlator_bank lane_difference #(
    .LANES       (LANES),
    .SWEEP_IDLE  (SWEEP_IDLE),
    .SWEEP_LOAD  (SWEEP_LOAD),
    .SWEEP_ISSUE (SWEEP_ISSUE)
) lane3_difference (
    .sweep_state (sweep_state),
    .*
);
