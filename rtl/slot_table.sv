// ============================================================================
// slot_table.sv : header slot ownership, watchdogs and sweep results
// ============================================================================

module slot_table (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       issue_valid,
    input  logic [4:0] issue_channel,
    input  logic [4:0] check_channel,
    output logic [3:0] slot_owned,
    input  logic       claim_request,
    input  logic [4:0] claim_channel,
    output logic       claim_granted,
    output logic [1:0] claim_slot,
    input  logic       release_request,
    input  logic [1:0] release_slot,
    input  logic       release_cancel,
    input  logic [1:0] lookup_slot,
    output logic       lookup_ready,
    output logic [5:0] lookup_step,
    output logic [2:0] lookup_phase,
    input  logic       result_valid,
    input  logic [1:0] result_slot,
    input  logic [5:0] result_step,
    input  logic [2:0] result_phase,
    output logic       cancel_valid,
    output logic [1:0] cancel_slot,
    output logic [3:0] slot_busy
);

    logic [3:0]       busy;
    logic [3:0]       ready;
    logic [3:0]       cancel_pending;
    logic [3:0][4:0]  owner;
    logic [3:0][12:0] watchdog;
    logic [3:0][5:0]  step;
    logic [3:0][2:0]  phase;
    logic [3:0]       claimable;
    logic [3:0]       claim_hit;
    logic [3:0]       release_hit;
    logic [3:0]       owner_seen;
    logic [3:0]       expired;
    logic [3:0]       cancel_hit;
    logic [1:0]       cancel_next;

    assign slot_busy = busy;

    // Ownership check
    for (genvar slot = 0; slot < 4; slot++) begin : g_check
        assign slot_owned[slot] = busy[slot] && owner[slot] == check_channel;
        assign expired[slot]    = busy[slot] && watchdog[slot][12];
    end

    // Lowest free slot
    assign claimable = ~busy & ~cancel_pending;

    always_comb begin
        claim_slot = 2'd0;
        for (int slot = 3; slot >= 0; slot--) begin
            if (claimable[slot]) begin
                claim_slot = 2'(slot);
            end
        end
    end

    assign claim_granted = claim_request && claimable != 4'd0;

    always_comb begin
        for (int slot = 0; slot < 4; slot++) begin
            claim_hit[slot]   = claim_granted && claim_slot == 2'(slot);
            release_hit[slot] = release_request && release_slot == 2'(slot);
        end
    end

    // Sweep result of the owned slot
    assign lookup_ready = ready[lookup_slot];
    assign lookup_step  = step[lookup_slot];
    assign lookup_phase = phase[lookup_slot];

    // Ownership and watchdogs
    // A pair of the owner clears the watchdog one cycle after its issue.
    // The counter expires when bit 12 sets, 4096 cycles after the clear.
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 4; slot++) begin
            owner_seen[slot] <= issue_valid && owner[slot] == issue_channel;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy  <= 4'd0;
            ready <= 4'd0;
            for (int slot = 0; slot < 4; slot++) begin
                watchdog[slot] <= 13'd0;
            end
        end else begin
            for (int slot = 0; slot < 4; slot++) begin
                if (claim_hit[slot]) begin
                    busy[slot]     <= 1'b1;
                    ready[slot]    <= 1'b0;
                    watchdog[slot] <= 13'd0;
                end else if (release_hit[slot] || expired[slot]) begin
                    busy[slot]     <= 1'b0;
                    ready[slot]    <= 1'b0;
                end else if (busy[slot]) begin
                    if (owner_seen[slot]) begin
                        watchdog[slot] <= 13'd0;
                    end else begin
                        watchdog[slot] <= watchdog[slot] + 13'd1;
                    end
                    if (result_valid && result_slot == 2'(slot)) begin
                        ready[slot] <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 4; slot++) begin
            if (claim_hit[slot]) begin
                owner[slot] <= claim_channel;
            end
            if (result_valid && result_slot == 2'(slot)) begin
                step[slot]  <= result_step;
                phase[slot] <= result_phase;
            end
        end
    end

    // Cancel queue
    // A freed slot is claimable only after its cancel has left, so the
    // correlator bank always sees the cancel before the next capture.
    always_comb begin
        for (int slot = 0; slot < 4; slot++) begin
            cancel_hit[slot] = expired[slot] || (release_hit[slot] && release_cancel);
        end
    end

    always_comb begin
        cancel_next = 2'd0;
        for (int slot = 3; slot >= 0; slot--) begin
            if (cancel_pending[slot]) begin
                cancel_next = 2'(slot);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cancel_pending <= 4'd0;
            cancel_valid   <= 1'b0;
            cancel_slot    <= 2'd0;
        end else begin
            cancel_valid <= cancel_pending != 4'd0;
            cancel_slot  <= cancel_next;
            for (int slot = 0; slot < 4; slot++) begin
                if (cancel_hit[slot]) begin
                    cancel_pending[slot] <= 1'b1;
                end else if (cancel_pending[slot] && cancel_next == 2'(slot)) begin
                    cancel_pending[slot] <= 1'b0;
                end
            end
        end
    end

endmodule
