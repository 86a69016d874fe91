// ============================================================================
// header_capture.sv : header sample staging and header store word writes
// ============================================================================

module header_capture (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cap_valid,
    input  logic [1:0]   cap_slot,
    input  logic [8:0]   cap_index,
    input  logic [1:0]   cap_mode,
    input  logic [15:0]  cap_i,
    input  logic [15:0]  cap_q,
    input  logic         cancel_valid,
    input  logic [1:0]   cancel_slot,
    output logic         write_valid,
    output logic         write_macro,
    output logic [7:0]   write_row,
    output logic [127:0] write_data,
    output logic         done_valid,
    output logic [1:0]   done_slot,
    output logic         done_long
);

    localparam logic [8:0] LONG_LAST  = 9'd510;
    localparam logic [8:0] SHORT_LAST = 9'd254;

    logic [3:0][2:0][31:0] staging;
    logic [2:0][31:0]      staged;
    logic [31:0]           sample;
    logic                  long_mode;
    logic                  last_sample;
    logic                  word_end;

    assign sample      = {cap_i, cap_q};
    assign long_mode   = cap_mode[1];
    assign last_sample = cap_index == (long_mode ? LONG_LAST : SHORT_LAST);
    assign word_end    = cap_index[1:0] == 2'd3;
    assign staged      = staging[cap_slot];

    // Staging, three samples per slot
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
        for (genvar position = 0; position < 3; position++) begin : g_position
            always_ff @(posedge clk) begin
                if (cap_valid && cap_slot == 2'(slot) && cap_index[1:0] == 2'(position)) begin
                    staging[slot][position] <= sample;
                end
            end
        end
    end

    // Word write, the last sample also writes the partial word
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= cap_valid && (word_end || last_sample);
        end
    end

    always_ff @(posedge clk) begin
        if (cap_valid) begin
            write_macro <= cap_slot[1];
            write_row   <= {cap_slot[0], cap_index[8:2]};
        end
    end

    always_ff @(posedge clk) begin
        if (cap_valid && word_end) begin
            write_data <= {sample, staged[2], staged[1], staged[0]};
        end else if (cap_valid && last_sample) begin
            write_data <= {32'd0, sample, staged[1], staged[0]};
        end
    end

    // Capture finished, the sweep is queued unless the slot is cancelled now
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
        end else begin
            done_valid <= cap_valid && last_sample && !(cancel_valid && cancel_slot == cap_slot);
        end
    end

    always_ff @(posedge clk) begin
        if (cap_valid) begin
            done_slot <= cap_slot;
            done_long <= long_mode;
        end
    end

endmodule
