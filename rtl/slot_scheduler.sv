// ============================================================================
// slot_scheduler.sv : slot grid, lookahead queue and pair issue
// ============================================================================

module slot_scheduler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hold,
    input  logic        pair_valid,
    input  logic [63:0] pair_data,
    output logic        pair_ready,
    input  logic        force_search_all,
    output logic [1:0]  slot_phase,
    output logic        issue_valid,
    output logic [4:0]  issue_channel,
    output logic        issue_lost,
    output logic [55:0] issue_samples,
    output logic [9:0]  issue_count,
    output logic        issue_force,
    output logic        pair_event,
    output logic        lost_event
);

    logic [61:0]      entry_old;
    logic [61:0]      entry_young;
    logic [1:0]       entry_count;
    logic             select_phase;
    logic             count_phase;
    logic             old_fits;
    logic             young_fits;
    logic             take_old;
    logic             take_young;
    logic             take;
    logic [61:0]      taken;
    logic             push;
    logic [1:0]       count_after_take;
    logic [61:0]      old_after_take;
    logic [31:0][9:0] symbol_count;
    logic [31:0]      force_flag;
    logic [31:0]      force_clear;

    // Slot grid
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_phase <= 2'd0;
        end else if (slot_phase == 2'd2) begin
            slot_phase <= 2'd0;
        end else begin
            slot_phase <= slot_phase + 2'd1;
        end
    end

    // A pair is chosen in cycle 0 of a slot and issued for a later slot
    assign select_phase = slot_phase == 2'd0;
    assign count_phase  = slot_phase == 2'd1;

    // Selection rule
    assign old_fits   = entry_count != 2'd0 && (!issue_valid || entry_old[60:56] != issue_channel);
    assign young_fits = entry_count == 2'd2 && (!issue_valid || entry_young[60:56] != issue_channel);
    assign take_old   = select_phase && !hold && old_fits;
    assign take_young = select_phase && !hold && !old_fits && young_fits;
    assign take       = take_old || take_young;
    assign taken      = take_old ? entry_old : entry_young;

    // Lookahead queue
    assign pair_ready       = !hold && entry_count != 2'd2;
    assign push             = pair_valid && pair_ready;
    assign count_after_take = entry_count - {1'b0, take};
    assign old_after_take   = take_old ? entry_young : entry_old;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_count <= 2'd0;
        end else begin
            entry_count <= count_after_take + {1'b0, push};
        end
    end

    always_ff @(posedge clk) begin
        if (push && count_after_take == 2'd0) begin
            entry_old <= pair_data[61:0];
        end else begin
            entry_old <= old_after_take;
        end
        if (push && count_after_take == 2'd1) begin
            entry_young <= pair_data[61:0];
        end
    end

    // Issue register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
        end else if (select_phase) begin
            issue_valid <= take;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            issue_lost    <= taken[61];
            issue_channel <= taken[60:56];
            issue_samples <= taken[55:0];
        end
    end

    // Symbol counts, read for both candidates while the rule decides
    always_ff @(posedge clk) begin
        if (take) begin
            issue_count <= take_old ? symbol_count[entry_old[60:56]] : symbol_count[entry_young[60:56]];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int channel = 0; channel < 32; channel++) begin
                symbol_count[channel] <= 10'd0;
            end
        end else if (count_phase && issue_valid) begin
            symbol_count[issue_channel] <= issue_count + 10'd1;
        end
    end

    // Force-search flags
    always_comb begin
        force_clear = 32'd0;
        force_clear[issue_channel] = count_phase && issue_valid;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            force_flag <= 32'd0;
        end else if (force_search_all) begin
            force_flag <= 32'hffff_ffff;
        end else begin
            force_flag <= force_flag & ~force_clear;
        end
    end

    always_ff @(posedge clk) begin
        if (count_phase) begin
            issue_force <= force_flag[issue_channel];
        end
    end

    // Events
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_event <= 1'b0;
            lost_event <= 1'b0;
        end else begin
            pair_event <= count_phase && issue_valid;
            lost_event <= count_phase && issue_valid && issue_lost;
        end
    end

endmodule
