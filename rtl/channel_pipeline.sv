// ============================================================================
// channel_pipeline.sv : slot pipeline, channel state and per-pair processing
// ============================================================================

module channel_pipeline (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [4:0]  cfg_detect_threshold,
    input  logic [12:0] cfg_quant_threshold,
    input  logic [4:0]  cfg_kp_shift,
    input  logic [4:0]  cfg_ki_shift,
    input  logic        pair_valid,
    input  logic [63:0] pair_data,
    output logic        pair_ready,
    input  logic        force_search_all,
    output logic        clear_active,
    output logic        out_valid,
    output logic [4:0]  out_chan,
    output logic [15:0] out_i,
    output logic [15:0] out_q,
    output logic        out_frame_start,
    output logic [1:0]  out_header_mode,
    output logic        out_lock,
    output logic        cap_valid,
    output logic [1:0]  cap_slot,
    output logic [8:0]  cap_index,
    output logic [1:0]  cap_mode,
    output logic [15:0] cap_i,
    output logic [15:0] cap_q,
    output logic        cancel_valid,
    output logic [1:0]  cancel_slot,
    input  logic        result_valid,
    input  logic [1:0]  result_slot,
    input  logic [5:0]  result_step,
    input  logic [2:0]  result_phase,
    output logic [3:0]  slot_busy,
    output logic        pair_event,
    output logic        lost_event,
    input  logic        chan_read_request,
    input  logic [4:0]  chan_read_channel,
    output logic        chan_read_valid,
    output logic [31:0] chan_read_status,
    output logic [31:0] chan_read_frequency
);

    // ------------------------------------------------------------------------
    // State entry layout
    // ------------------------------------------------------------------------

    localparam int PHASE        = 0;
    localparam int FREQUENCY    = 24;
    localparam int STATE        = 48;
    localparam int MODE         = 51;
    localparam int FRAME_POS    = 53;
    localparam int PN_STATE     = 66;
    localparam int PN_PREVIOUS  = 75;
    localparam int AGREE_EARLY  = 76;
    localparam int AGREE_ONTIME = 86;
    localparam int AGREE_LATE   = 96;
    localparam int LOCKED       = 106;
    localparam int MISSED       = 107;
    localparam int JUDGED       = 108;
    localparam int SLOT         = 109;
    localparam int ANGLE        = 111;
    localparam int C420_I       = 127;
    localparam int C420_Q       = 137;
    localparam int E420         = 147;
    localparam int C945_I       = 156;
    localparam int C945_Q       = 167;
    localparam int E945         = 178;
    localparam int PEAK_VALID   = 188;
    localparam int PEAK_MODE    = 189;
    localparam int PEAK_METRIC  = 190;
    localparam int PEAK_I       = 212;
    localparam int PEAK_Q       = 223;
    localparam int PEAK_COUNT   = 234;

    // In DETECTED the peak record is free and holds the CORDIC vector
    localparam int CORDIC_X     = 188;
    localparam int CORDIC_Y     = 206;
    localparam int CORDIC_COUNT = 224;

    localparam logic [2:0] SEARCH  = 3'd0;
    localparam logic [2:0] CAPTURE = 3'd2;
    localparam logic [2:0] SWEEP   = 3'd3;

    localparam logic [8:0] CLEAR_CYCLES = 9'd260;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    logic [8:0]   clear_count;
    logic [1:0]   slot_phase;
    logic         phase0;
    logic         phase1;
    logic         phase2;
    logic         issue_valid;
    logic [4:0]   issue_channel;
    logic         issue_lost;
    logic [55:0]  issue_samples;
    logic [9:0]   issue_count;
    logic         issue_force;
    logic         queued_valid;
    logic [4:0]   queued_channel;
    logic         queued_restart;
    logic [55:0]  queued_samples;
    logic         ram_ce;
    logic         ram_we;
    logic [5:0]   ram_addr;
    logic [255:0] ram_rdata;
    logic [255:0] write_back;
    logic [255:0] state_read;
    logic [255:0] state_forwarded;
    logic [255:0] state_now;
    logic [255:0] state_next;
    logic         valid1;
    logic [4:0]   channel1;
    logic         restart1;
    logic         forward_now;
    logic         forward;
    logic         read_holds;
    logic         read_owns;
    logic         owned_read;
    logic         forward_holds;
    logic         restart2;
    logic         valid3;
    logic         cancel_owned3;
    logic         valid4;
    logic [4:0]   channel4;
    logic         valid7;
    logic [4:0]   channel7;
    logic [15:0]  angle5;
    logic [3:0]   slot_owned;
    logic         read_start;
    logic         read_issue;
    logic         read_return;
    logic         claim_request;
    logic         claim_granted;
    logic [1:0]   claim_slot;
    logic         release_request;
    logic [1:0]   release_slot;
    logic         release_cancel;
    logic [1:0]   lookup_slot;
    logic         lookup_ready;
    logic [5:0]   lookup_step;
    logic [2:0]   lookup_phase;
    logic         tracking;
    logic         in_header;
    logic         settling;
    logic         pn_first;
    logic         in_pn;
    logic         pn_last;
    logic         pn_long;
    logic         chip;
    logic         chip_early;
    logic         chip_late;
    logic         capture_valid;
    logic [1:0]   capture_slot;
    logic [8:0]   capture_index;
    logic [1:0]   held_mode;
    logic         held_locked;
    logic         frame_start;
    logic [15:0]  derotated_i;
    logic [15:0]  derotated_q;
    logic [23:0]  phase_loop;
    logic [23:0]  frequency_loop;
    logic         frequency_load;
    logic [23:0]  frequency_value;
    logic         loop_clear;
    logic [9:0]   early_next;
    logic [9:0]   ontime_next;
    logic [9:0]   late_next;
    logic         judged_next;
    logic         header_pass;
    logic         header_fail;
    logic         position_hold;
    logic         position_advance;
    logic [9:0]   c420_i_next;
    logic [9:0]   c420_q_next;
    logic [8:0]   e420_next;
    logic [10:0]  c945_i_next;
    logic [10:0]  c945_q_next;
    logic [9:0]   e945_next;
    logic         peak_valid_next;
    logic         peak_mode_next;
    logic [21:0]  peak_metric_next;
    logic [10:0]  peak_i_next;
    logic [10:0]  peak_q_next;
    logic [5:0]   peak_count_next;
    logic         detected;
    logic [17:0]  x_start;
    logic [17:0]  y_start;
    logic [15:0]  angle_start;
    logic [17:0]  x_out;
    logic [17:0]  y_out;
    logic [15:0]  angle_out;
    logic [3:0]   count_out;
    logic [2:0]   state_field;
    logic [1:0]   mode_field;
    logic [12:0]  frame_pos_field;
    logic [8:0]   pn_state_field;
    logic         pn_previous_field;
    logic         locked_field;
    logic         missed_field;
    logic [1:0]   slot_field;
    logic         keep_search;
    logic         start_cordic;
    logic         run_cordic;

    // ------------------------------------------------------------------------
    // Clear pass
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_count  <= 9'd0;
            clear_active <= 1'b1;
        end else if (clear_active) begin
            clear_count  <= clear_count + 9'd1;
            clear_active <= clear_count != CLEAR_CYCLES - 9'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Slot grid and issue, cycles -6 and -5
    // ------------------------------------------------------------------------

    slot_scheduler scheduler (
        .clk              (clk),
        .rst_n            (rst_n),
        .hold             (clear_active),
        .pair_valid       (pair_valid),
        .pair_data        (pair_data),
        .pair_ready       (pair_ready),
        .force_search_all (force_search_all),
        .slot_phase       (slot_phase),
        .issue_valid      (issue_valid),
        .issue_channel    (issue_channel),
        .issue_lost       (issue_lost),
        .issue_samples    (issue_samples),
        .issue_count      (issue_count),
        .issue_force      (issue_force),
        .pair_event       (pair_event),
        .lost_event       (lost_event)
    );

    assign phase0 = slot_phase == 2'd0;
    assign phase1 = slot_phase == 2'd1;
    assign phase2 = slot_phase == 2'd2;

    // The history reads of a pair run one slot ahead of its state read, so
    // the pair waits one slot here between issue and state read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queued_valid <= 1'b0;
        end else if (phase0) begin
            queued_valid <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (phase0) begin
            queued_channel <= issue_channel;
            queued_restart <= issue_lost || issue_force;
            queued_samples <= issue_samples;
        end
    end

    // ------------------------------------------------------------------------
    // State RAM
    // ------------------------------------------------------------------------

    // Cycle 0 reads the slot's channel, cycle 1 serves the register port and
    // cycle 2 writes back the pair of two slots earlier
    assign read_start = phase0 && chan_read_request && !chan_read_valid && !read_issue && !clear_active;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ram_ce <= 1'b0;
            ram_we <= 1'b0;
        end else if (clear_active && clear_count < 9'd32) begin
            ram_ce <= 1'b1;
            ram_we <= 1'b1;
        end else if (phase2) begin
            ram_ce <= queued_valid;
            ram_we <= 1'b0;
        end else if (phase0) begin
            ram_ce <= read_start;
            ram_we <= 1'b0;
        end else begin
            ram_ce <= valid7;
            ram_we <= valid7;
        end
    end

    always_ff @(posedge clk) begin
        if (clear_active) begin
            ram_addr <= clear_count[5:0];
        end else if (phase2) begin
            ram_addr <= {1'b0, queued_channel};
        end else if (phase0) begin
            ram_addr <= {1'b0, chan_read_channel};
        end else begin
            ram_addr <= {1'b0, channel7};
        end
    end

    sram_64x256 state_ram (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (write_back),
        .rdata (ram_rdata)
    );

    // ------------------------------------------------------------------------
    // Register-port reads
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_issue      <= 1'b0;
            read_return     <= 1'b0;
            chan_read_valid <= 1'b0;
        end else begin
            read_issue      <= read_start;
            read_return     <= read_issue;
            chan_read_valid <= read_return;
        end
    end

    always_ff @(posedge clk) begin
        if (read_return) begin
            chan_read_status    <= {10'd0, ram_rdata[FRAME_POS +: 13], ram_rdata[SLOT +: 2], ram_rdata[MISSED], ram_rdata[LOCKED], ram_rdata[MODE +: 2], ram_rdata[STATE +: 3]};
            chan_read_frequency <= {{8{ram_rdata[FREQUENCY + 23]}}, ram_rdata[FREQUENCY +: 24]};
        end
    end

    // ------------------------------------------------------------------------
    // Pair context
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
            valid7 <= 1'b0;
        end else begin
            if (phase0) begin
                valid1 <= queued_valid;
                valid4 <= valid3;
                valid7 <= valid4;
            end
            if (phase2) begin
                valid3 <= valid1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (phase0) begin
            channel1 <= queued_channel;
            restart1 <= queued_restart;
            channel4 <= channel1;
            channel7 <= channel4;
        end
    end

    // ------------------------------------------------------------------------
    // State read and forwarding, cycles 1 and 2
    // ------------------------------------------------------------------------

    // A pair two slots after one of its own channel reads the entry before
    // that pair's write-back, so it takes the write-back register instead
    assign forward_now = valid7 && valid1 && channel7 == channel1;

    // Return to search before the pair. A forwarded entry cannot have lost
    // its slot, because the earlier pair cleared the watchdog six cycles ago,
    // so only an entry read from the RAM is checked against the table.
    assign read_holds = ram_rdata[STATE +: 3] == CAPTURE || ram_rdata[STATE +: 3] == SWEEP;
    assign read_owns  = slot_owned[ram_rdata[SLOT +: 2]];

    always_ff @(posedge clk) begin
        if (phase1) begin
            forward    <= forward_now;
            restart2   <= restart1 || (!forward_now && read_holds && !read_owns);
            owned_read <= read_holds && read_owns;
            if (valid1) begin
                state_read <= ram_rdata;
            end
        end
    end

    assign state_forwarded = forward ? write_back : state_read;
    assign forward_holds   = write_back[STATE +: 3] == CAPTURE || write_back[STATE +: 3] == SWEEP;

    always_ff @(posedge clk) begin
        if (phase2) begin
            cancel_owned3 <= restart1 && (forward ? forward_holds : owned_read);
        end
    end

    always_comb begin
        state_now = state_forwarded;
        if (restart2) begin
            state_now[PHASE +: 24]     = 24'd0;
            state_now[FREQUENCY +: 24] = 24'd0;
            state_now[STATE +: 3]      = SEARCH;
            state_now[MODE +: 2]       = 2'b00;
            state_now[LOCKED]          = 1'b0;
            state_now[MISSED]          = 1'b0;
            state_now[PEAK_VALID]      = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (phase1) begin
            angle5 <= state_now[ANGLE +: 16];
        end
    end

    // ------------------------------------------------------------------------
    // Header slots
    // ------------------------------------------------------------------------

    slot_table slots (
        .clk             (clk),
        .rst_n           (rst_n),
        .issue_valid     (issue_valid),
        .issue_channel   (issue_channel),
        .check_channel   (channel1),
        .slot_owned      (slot_owned),
        .claim_request   (claim_request),
        .claim_channel   (channel4),
        .claim_granted   (claim_granted),
        .claim_slot      (claim_slot),
        .release_request (release_request),
        .release_slot    (release_slot),
        .release_cancel  (release_cancel),
        .lookup_slot     (lookup_slot),
        .lookup_ready    (lookup_ready),
        .lookup_step     (lookup_step),
        .lookup_phase    (lookup_phase),
        .result_valid    (result_valid),
        .result_slot     (result_slot),
        .result_step     (result_step),
        .result_phase    (result_phase),
        .cancel_valid    (cancel_valid),
        .cancel_slot     (cancel_slot),
        .slot_busy       (slot_busy)
    );

    // ------------------------------------------------------------------------
    // Autocorrelator and coarse angle
    // ------------------------------------------------------------------------

    header_autocorrelator autocorrelator (
        .clk              (clk),
        .rst_n            (rst_n),
        .slot_phase       (slot_phase),
        .clear_active     (clear_active),
        .clear_count      (clear_count),
        .quant_threshold  (cfg_quant_threshold),
        .detect_threshold (cfg_detect_threshold),
        .issue_valid      (issue_valid),
        .issue_channel    (issue_channel),
        .issue_count      (issue_count),
        .issue_i          (issue_samples[55:42]),
        .issue_q          (issue_samples[41:28]),
        .c420_i           (state_forwarded[C420_I +: 10]),
        .c420_q           (state_forwarded[C420_Q +: 10]),
        .e420             (state_forwarded[E420 +: 9]),
        .c945_i           (state_forwarded[C945_I +: 11]),
        .c945_q           (state_forwarded[C945_Q +: 11]),
        .e945             (state_forwarded[E945 +: 10]),
        .searching        (state_now[STATE +: 3] == SEARCH),
        .peak_valid       (state_now[PEAK_VALID]),
        .peak_mode        (state_now[PEAK_MODE]),
        .peak_metric      (state_now[PEAK_METRIC +: 22]),
        .peak_i           (state_now[PEAK_I +: 11]),
        .peak_q           (state_now[PEAK_Q +: 11]),
        .peak_count       (state_now[PEAK_COUNT +: 6]),
        .c420_i_next      (c420_i_next),
        .c420_q_next      (c420_q_next),
        .e420_next        (e420_next),
        .c945_i_next      (c945_i_next),
        .c945_q_next      (c945_q_next),
        .e945_next        (e945_next),
        .peak_valid_next  (peak_valid_next),
        .peak_mode_next   (peak_mode_next),
        .peak_metric_next (peak_metric_next),
        .peak_i_next      (peak_i_next),
        .peak_q_next      (peak_q_next),
        .peak_count_next  (peak_count_next),
        .detected         (detected)
    );

    coarse_cordic cordic (
        .clk         (clk),
        .slot_phase  (slot_phase),
        .peak_i      (state_now[PEAK_I +: 11]),
        .peak_q      (state_now[PEAK_Q +: 11]),
        .x_in        (state_now[CORDIC_X +: 18]),
        .y_in        (state_now[CORDIC_Y +: 18]),
        .angle_in    (state_now[ANGLE +: 16]),
        .count_in    (state_now[CORDIC_COUNT +: 4]),
        .x_start     (x_start),
        .y_start     (y_start),
        .angle_start (angle_start),
        .x_out       (x_out),
        .y_out       (y_out),
        .angle_out   (angle_out),
        .count_out   (count_out)
    );

    // ------------------------------------------------------------------------
    // Acquisition control
    // ------------------------------------------------------------------------

    acquisition_control acquisition (
        .clk              (clk),
        .rst_n            (rst_n),
        .slot_phase       (slot_phase),
        .pair_valid       (valid3),
        .state            (state_now[STATE +: 3]),
        .mode             (state_now[MODE +: 2]),
        .frame_pos        (state_now[FRAME_POS +: 13]),
        .pn_state         (state_now[PN_STATE +: 9]),
        .pn_previous      (state_now[PN_PREVIOUS]),
        .locked           (state_now[LOCKED]),
        .missed           (state_now[MISSED]),
        .slot             (state_now[SLOT +: 2]),
        .angle            (state_now[ANGLE +: 16]),
        .cancel_owned     (cancel_owned3),
        .claim_request    (claim_request),
        .claim_granted    (claim_granted),
        .claim_slot       (claim_slot),
        .release_request  (release_request),
        .release_slot     (release_slot),
        .release_cancel   (release_cancel),
        .lookup_slot      (lookup_slot),
        .lookup_ready     (lookup_ready),
        .lookup_step      (lookup_step),
        .lookup_phase     (lookup_phase),
        .tracking         (tracking),
        .in_header        (in_header),
        .settling         (settling),
        .pn_first         (pn_first),
        .in_pn            (in_pn),
        .pn_last          (pn_last),
        .pn_long          (pn_long),
        .chip             (chip),
        .chip_early       (chip_early),
        .chip_late        (chip_late),
        .capture_valid    (capture_valid),
        .capture_slot     (capture_slot),
        .capture_index    (capture_index),
        .held_mode        (held_mode),
        .held_locked      (held_locked),
        .frame_start      (frame_start),
        .detected         (detected),
        .detected_long    (peak_mode_next),
        .header_pass      (header_pass),
        .header_fail      (header_fail),
        .position_hold    (position_hold),
        .position_advance (position_advance),
        .state_next       (state_field),
        .mode_next        (mode_field),
        .frame_pos_next   (frame_pos_field),
        .pn_state_next    (pn_state_field),
        .pn_previous_next (pn_previous_field),
        .locked_next      (locked_field),
        .missed_next      (missed_field),
        .slot_next        (slot_field),
        .frequency_load   (frequency_load),
        .frequency_value  (frequency_value),
        .loop_clear       (loop_clear),
        .keep_search      (keep_search),
        .start_cordic     (start_cordic),
        .run_cordic       (run_cordic)
    );

    // ------------------------------------------------------------------------
    // Tracking loop
    // ------------------------------------------------------------------------

    tracking_loop loop (
        .clk               (clk),
        .rst_n             (rst_n),
        .slot_phase        (slot_phase),
        .kp_shift          (cfg_kp_shift),
        .ki_shift          (cfg_ki_shift),
        .issue_samples     (queued_samples),
        .phase_in          (state_forwarded[PHASE +: 24]),
        .frequency_in      (state_forwarded[FREQUENCY +: 24]),
        .restart           (restart2),
        .sample_valid      (valid4),
        .tracking          (tracking),
        .in_header         (in_header),
        .settling          (settling),
        .pn_first          (pn_first),
        .in_pn             (in_pn),
        .pn_last           (pn_last),
        .pn_long           (pn_long),
        .chip              (chip),
        .chip_early        (chip_early),
        .chip_late         (chip_late),
        .judged            (state_now[JUDGED]),
        .count_early       (state_now[AGREE_EARLY +: 10]),
        .count_ontime      (state_now[AGREE_ONTIME +: 10]),
        .count_late        (state_now[AGREE_LATE +: 10]),
        .frequency_load    (frequency_load),
        .frequency_value   (frequency_value),
        .derotated_i       (derotated_i),
        .derotated_q       (derotated_q),
        .phase_next        (phase_loop),
        .frequency_next    (frequency_loop),
        .count_early_next  (early_next),
        .count_ontime_next (ontime_next),
        .count_late_next   (late_next),
        .judged_next       (judged_next),
        .header_pass       (header_pass),
        .header_fail       (header_fail),
        .position_hold     (position_hold),
        .position_advance  (position_advance)
    );

    // ------------------------------------------------------------------------
    // New state and write-back, cycle 7
    // ------------------------------------------------------------------------

    always_comb begin
        state_next                       = 256'd0;
        state_next[PHASE +: 24]          = loop_clear ? 24'd0 : phase_loop;
        state_next[FREQUENCY +: 24]      = loop_clear ? 24'd0 : frequency_loop;
        state_next[STATE +: 3]           = state_field;
        state_next[MODE +: 2]            = mode_field;
        state_next[FRAME_POS +: 13]      = frame_pos_field;
        state_next[PN_STATE +: 9]        = pn_state_field;
        state_next[PN_PREVIOUS]          = pn_previous_field;
        state_next[AGREE_EARLY +: 10]    = early_next;
        state_next[AGREE_ONTIME +: 10]   = ontime_next;
        state_next[AGREE_LATE +: 10]     = late_next;
        state_next[LOCKED]               = locked_field;
        state_next[MISSED]               = missed_field;
        state_next[SLOT +: 2]            = slot_field;
        state_next[C420_I +: 10]         = c420_i_next;
        state_next[C420_Q +: 10]         = c420_q_next;
        state_next[E420 +: 9]            = e420_next;
        state_next[C945_I +: 11]         = c945_i_next;
        state_next[C945_Q +: 11]         = c945_q_next;
        state_next[E945 +: 10]           = e945_next;
        state_next[JUDGED]               = judged_next;
        if (start_cordic) begin
            state_next[ANGLE +: 16]        = angle_start;
            state_next[CORDIC_X +: 18]     = x_start;
            state_next[CORDIC_Y +: 18]     = y_start;
        end else if (run_cordic) begin
            state_next[ANGLE +: 16]        = angle_out;
            state_next[CORDIC_X +: 18]     = x_out;
            state_next[CORDIC_Y +: 18]     = y_out;
            state_next[CORDIC_COUNT +: 4]  = count_out;
        end else begin
            state_next[ANGLE +: 16]        = angle5;
        end
        if (keep_search) begin
            state_next[PEAK_VALID]         = peak_valid_next;
            state_next[PEAK_MODE]          = peak_mode_next;
            state_next[PEAK_METRIC +: 22]  = peak_metric_next;
            state_next[PEAK_I +: 11]       = peak_i_next;
            state_next[PEAK_Q +: 11]       = peak_q_next;
            state_next[PEAK_COUNT +: 6]    = peak_count_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_back <= 256'd0;
        end else if (phase1 && valid7) begin
            write_back <= state_next;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs, sample a in cycle 6 and sample b in cycle 7
    // ------------------------------------------------------------------------

    assign out_i = derotated_i;
    assign out_q = derotated_q;
    assign cap_i = derotated_i;
    assign cap_q = derotated_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid       <= 1'b0;
            out_frame_start <= 1'b0;
            out_chan        <= 5'd0;
            out_header_mode <= 2'b00;
            out_lock        <= 1'b0;
            cap_valid       <= 1'b0;
            cap_slot        <= 2'd0;
            cap_index       <= 9'd0;
            cap_mode        <= 2'b00;
        end else begin
            out_valid       <= valid4 && !phase1;
            out_frame_start <= valid4 && phase2 && frame_start;
            cap_valid       <= phase2 && capture_valid;
            if (valid4 && !phase1) begin
                out_chan        <= channel4;
                out_header_mode <= held_mode;
                out_lock        <= held_locked;
            end
            if (phase2 && capture_valid) begin
                cap_slot  <= capture_slot;
                cap_index <= capture_index;
                cap_mode  <= held_mode;
            end
        end
    end

endmodule
