// ============================================================================
// acquisition_control.sv : per-pair acquisition state machine and frame count
// ============================================================================

module acquisition_control (
    input  logic               clk,
    input  logic               rst_n,
    input  logic        [1:0]  slot_phase,
    input  logic               pair_valid,
    input  logic        [2:0]  state,
    input  logic        [1:0]  mode,
    input  logic        [12:0] frame_pos,
    input  logic        [8:0]  pn_state,
    input  logic               pn_previous,
    input  logic               locked,
    input  logic               missed,
    input  logic        [1:0]  slot,
    input  logic        [15:0] angle,
    input  logic               cancel_owned,
    output logic               claim_request,
    input  logic               claim_granted,
    input  logic        [1:0]  claim_slot,
    output logic               release_request,
    output logic        [1:0]  release_slot,
    output logic               release_cancel,
    output logic        [1:0]  lookup_slot,
    input  logic               lookup_ready,
    input  logic        [5:0]  lookup_step,
    input  logic        [2:0]  lookup_phase,
    output logic               tracking,
    output logic               in_header,
    output logic               settling,
    output logic               pn_first,
    output logic               in_pn,
    output logic               pn_last,
    output logic               pn_long,
    output logic               chip,
    output logic               chip_early,
    output logic               chip_late,
    output logic               capture_valid,
    output logic        [1:0]  capture_slot,
    output logic        [8:0]  capture_index,
    output logic        [1:0]  held_mode,
    output logic               held_locked,
    output logic               frame_start,
    input  logic               detected,
    input  logic               detected_long,
    input  logic               header_pass,
    input  logic               header_fail,
    input  logic               position_hold,
    input  logic               position_advance,
    output logic        [2:0]  state_next,
    output logic        [1:0]  mode_next,
    output logic        [12:0] frame_pos_next,
    output logic        [8:0]  pn_state_next,
    output logic               pn_previous_next,
    output logic               locked_next,
    output logic               missed_next,
    output logic        [1:0]  slot_next,
    output logic               frequency_load,
    output logic        [23:0] frequency_value,
    output logic               loop_clear,
    output logic               keep_search,
    output logic               start_cordic,
    output logic               run_cordic
);

    localparam logic [2:0] SEARCH   = 3'd0;
    localparam logic [2:0] DETECTED = 3'd1;
    localparam logic [2:0] CAPTURE  = 3'd2;
    localparam logic [2:0] SWEEP    = 3'd3;
    localparam logic [2:0] TRACK    = 3'd4;

    // Header geometry per mode
    localparam logic [12:0] START_LONG     = 13'd217;
    localparam logic [12:0] START_SHORT    = 13'd82;
    localparam logic [12:0] END_LONG       = 13'd727;
    localparam logic [12:0] END_SHORT      = 13'd336;
    localparam logic [12:0] HEADER_LONG    = 13'd945;
    localparam logic [12:0] HEADER_SHORT   = 13'd420;
    localparam logic [12:0] SETTLE_SYMBOLS = 13'd64;
    localparam logic [12:0] LAST_LONG      = 13'd4724;
    localparam logic [12:0] LAST_SHORT     = 13'd4199;
    localparam logic [12:0] DETECT_LONG    = 13'd977;
    localparam logic [12:0] DETECT_SHORT   = 13'd452;

    // PN generator states and previous chips at frame_pos FL - 1 and 0 to 3,
    // listed from the last entry to the first.
    // The state at FL - 1 is never used, because the wrap reloads it.
    localparam logic [44:0] ORIGIN_LONG    = {9'd231, 9'd462, 9'd412, 9'd312, 9'd312};
    localparam logic [44:0] ORIGIN_SHORT   = {9'd47, 9'd95, 9'd191, 9'd126, 9'd126};
    localparam logic [4:0]      PREVIOUS_LONG  = 5'b00000;
    localparam logic [4:0]      PREVIOUS_SHORT = 5'b11011;

    logic        decide_phase;
    logic        long_header;
    logic [12:0] pn_start;
    logic [12:0] pn_end;
    logic [12:0] header_end;
    logic [12:0] frame_last;
    logic [8:0]  pn_step;
    logic [8:0]  pn_step_twice;
    logic        at_zero;
    logic        at_start;
    logic        sweep_done;
    logic        load_frequency;
    logic [2:0]  resume_index;
    logic [5:0]  load_step;
    logic [2:0]  held_state;
    logic [12:0] held_frame_pos;
    logic [12:0] held_frame_next;
    logic [12:0] held_frame_skip;
    logic [8:0]  held_pn_state;
    logic [8:0]  held_pn_next;
    logic [8:0]  held_pn_skip;
    logic        held_previous;
    logic        held_wrap;
    logic        held_missed;
    logic [1:0]  held_slot;
    logic        held_claimed;
    logic [1:0]  claimed_slot;
    logic        held_cancel;
    logic        claim_pending;
    logic        release_pending;
    logic        capturing;
    logic        apply_phase;
    logic        held_capture_end;
    logic        held_sweep_done;
    logic [2:0]  held_resume;
    logic [12:0] held_resume_pos;
    logic        held_load_frequency;
    logic        held_long;
    logic signed [22:0] load_turns;
    logic signed [22:0] turns;
    logic signed [22:0] turns_shifted;
    logic signed [23:0] scaled_turns;
    logic        after_failure;

    assign decide_phase = slot_phase == 2'd1;
    assign apply_phase  = slot_phase == 2'd2;

    // Frame geometry, cycle 4
    assign long_header = mode[1];
    assign pn_start    = long_header ? START_LONG : START_SHORT;
    assign pn_end      = long_header ? END_LONG : END_SHORT;
    assign header_end  = long_header ? HEADER_LONG : HEADER_SHORT;
    assign frame_last  = long_header ? LAST_LONG : LAST_SHORT;
    assign at_zero     = frame_pos == 13'd0;
    assign at_start    = frame_pos == pn_start;

    assign tracking   = state == TRACK;
    assign in_header  = frame_pos < header_end;
    assign settling   = frame_pos < SETTLE_SYMBOLS;
    assign pn_first   = at_start;
    assign in_pn      = frame_pos >= pn_start && frame_pos <= pn_end;
    assign pn_last    = frame_pos == pn_end;
    assign pn_long    = long_header;
    assign chip       = pn_state[0];
    assign chip_early = pn_previous;
    assign chip_late  = pn_state[1];

    // PN generator, one and two steps
    function automatic logic [8:0] pn_advance(input logic [8:0] value, input logic long_sequence);
        if (long_sequence) begin
            return {value[0] ^ value[4], value[8:1]};
        end
        return {1'b0, value[0] ^ value[2] ^ value[3] ^ value[4], value[7:1]};
    endfunction

    assign pn_step       = pn_advance(pn_state, long_header);
    assign pn_step_twice = pn_advance(pn_step, long_header);

    // Header slot requests
    assign lookup_slot     = slot;
    assign sweep_done      = state == SWEEP && at_zero && lookup_ready;
    // Requests are decided in cycle 4 and applied to the table in cycle 5
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            claim_pending   <= 1'b0;
            release_pending <= 1'b0;
        end else if (decide_phase) begin
            claim_pending   <= pair_valid && state == DETECTED && at_start;
            release_pending <= pair_valid && (sweep_done || cancel_owned);
        end
    end

    assign claim_request   = apply_phase && claim_pending;
    assign release_request = apply_phase && release_pending;
    assign release_slot    = held_slot;
    assign release_cancel  = held_cancel;

    // Frequency load of DETECTED at frame_pos 0 and of a finished sweep
    assign load_frequency = (state == DETECTED && at_zero) || sweep_done;
    assign load_step      = sweep_done ? lookup_step : 6'd0;
    assign resume_index   = lookup_phase + 3'd2;
    assign load_turns     = {7'($signed(load_step)) - 7'(angle[15]), angle};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capturing <= 1'b0;
        end else if (decide_phase) begin
            capturing <= pair_valid && state == CAPTURE;
        end
    end

    assign capture_valid = capturing || (claim_pending && claim_granted);
    assign capture_slot  = claim_pending ? claim_slot : held_slot;

    always_ff @(posedge clk) begin
        if (apply_phase) begin
            held_claimed <= claim_pending && claim_granted;
            claimed_slot <= claim_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (decide_phase) begin
            held_state          <= state;
            held_mode           <= mode;
            held_long           <= long_header;
            held_frame_pos      <= frame_pos;
            held_frame_next     <= frame_pos == frame_last ? 13'd0 : frame_pos + 13'd1;
            held_frame_skip     <= frame_pos + 13'd2;
            held_pn_state       <= pn_state;
            held_pn_next        <= pn_step;
            held_pn_skip        <= pn_step_twice;
            held_previous       <= pn_previous;
            held_wrap           <= frame_pos == frame_last;
            held_locked         <= locked;
            held_missed         <= missed;
            held_slot           <= slot;
            held_cancel         <= cancel_owned;
            held_capture_end    <= state == CAPTURE && pn_last;
            held_sweep_done     <= sweep_done;
            held_resume         <= resume_index;
            held_resume_pos     <= resume_index == 3'd0 ? frame_last : 13'(resume_index - 3'd1);
            held_load_frequency <= load_frequency;
            capture_index       <= 9'(frame_pos - pn_start);
            frame_start         <= at_zero && state != SEARCH;
            turns               <= load_turns;
            turns_shifted       <= long_header ? load_turns >>> 9 : load_turns >>> 8;
        end
    end

    // F(theta, k), cycle 5
    // With v = theta + 65536 k, (v 16416) >> 16 equals (v + (v >> 9)) >> 2
    // and (v 32896) >> 16 equals (v + (v >> 8)) >> 1, because the bits
    // shifted out below can never carry into the result.
    assign scaled_turns = 24'(turns) + 24'(turns_shifted);

    always_ff @(posedge clk) begin
        if (slot_phase == 2'd2) begin
            frequency_value <= held_long ? 24'(scaled_turns >>> 2) : 24'(scaled_turns >>> 1);
        end
    end

    // Next state, cycle 7
    assign after_failure = held_state == TRACK && header_fail && held_missed;
    assign keep_search   = held_state == SEARCH && !detected;
    assign start_cordic  = held_state == SEARCH && detected;
    assign run_cordic    = held_state == DETECTED;

    always_comb begin
        state_next = held_state;
        case (held_state)
            SEARCH   : state_next = detected ? DETECTED : SEARCH;
            DETECTED : state_next = held_claimed ? CAPTURE : DETECTED;
            CAPTURE  : state_next = held_capture_end ? SWEEP : CAPTURE;
            SWEEP    : state_next = held_sweep_done ? TRACK : SWEEP;
            default  : state_next = after_failure ? SEARCH : TRACK;
        endcase
    end

    always_comb begin
        mode_next = held_mode;
        if (after_failure) begin
            mode_next = 2'b00;
        end else if (start_cordic) begin
            mode_next = detected_long ? 2'b10 : 2'b01;
        end
    end

    always_comb begin
        if (held_state == SEARCH) begin
            frame_pos_next   = detected ? (detected_long ? DETECT_LONG : DETECT_SHORT) : held_frame_pos;
            pn_state_next    = held_pn_state;
            pn_previous_next = held_previous;
        end else if (held_sweep_done) begin
            frame_pos_next   = held_resume_pos;
            pn_state_next    = held_long ? ORIGIN_LONG[9 * held_resume +: 9] : ORIGIN_SHORT[9 * held_resume +: 9];
            pn_previous_next = held_long ? PREVIOUS_LONG[held_resume] : PREVIOUS_SHORT[held_resume];
        end else if (position_hold) begin
            frame_pos_next   = held_frame_pos;
            pn_state_next    = held_pn_state;
            pn_previous_next = held_previous;
        end else if (position_advance) begin
            frame_pos_next   = held_frame_skip;
            pn_state_next    = held_pn_skip;
            pn_previous_next = held_pn_next[0];
        end else if (held_wrap) begin
            frame_pos_next   = 13'd0;
            pn_state_next    = held_long ? ORIGIN_LONG[9 +: 9] : ORIGIN_SHORT[9 +: 9];
            pn_previous_next = held_long ? PREVIOUS_LONG[1] : PREVIOUS_SHORT[1];
        end else begin
            frame_pos_next   = held_frame_next;
            pn_state_next    = held_pn_next;
            pn_previous_next = held_pn_state[0];
        end
    end

    assign locked_next    = !after_failure && (held_locked || header_pass);
    assign missed_next    = !after_failure && !header_pass && (held_missed || header_fail);
    assign slot_next      = held_claimed ? claimed_slot : held_slot;
    assign frequency_load = held_load_frequency;
    assign loop_clear     = after_failure;

endmodule
