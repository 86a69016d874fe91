// ============================================================================
// header_store.sv : header macros, write priority and sweep read-ahead
// ============================================================================

module header_store (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         write_valid,
    input  logic         write_macro,
    input  logic [7:0]   write_row,
    input  logic [127:0] write_data,
    input  logic         stream_start,
    input  logic         stream_stop,
    input  logic [1:0]   stream_slot,
    input  logic         stream_long,
    output logic         word_valid,
    output logic [127:0] word_data,
    input  logic         word_pop
);

    logic         stream_active;
    logic         stream_macro;
    logic         stream_half;
    logic         stream_wrap;
    logic [6:0]   stream_row;
    logic         read_issue;
    logic         read_pending;
    logic         read_macro;
    logic [7:0]   read_address;
    logic         push;
    logic [1:0]   count;
    logic [127:0] entry_head;
    logic [127:0] entry_next;
    logic [127:0] read_word;
    logic [1:0]   macro_ce;
    logic [1:0]   macro_we;
    logic [1:0][7:0]   macro_address;
    logic [1:0][127:0] macro_rdata;

    // Read-ahead keeps two words fetched or in flight. A capture write to the
    // same macro wins the cycle and the read waits for the next one.
    assign read_address = {stream_half, stream_row};
    assign read_issue   = stream_active && !stream_start && !stream_stop
                          && (count + {1'b0, read_pending}) < 2'd2
                          && !(write_valid && write_macro == stream_macro);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stream_active <= 1'b0;
        end else if (stream_start) begin
            stream_active <= 1'b1;
        end else if (stream_stop) begin
            stream_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (stream_start) begin
            stream_macro <= stream_slot[1];
            stream_half  <= stream_slot[0];
            stream_wrap  <= stream_long;
            stream_row   <= 7'd0;
        end else if (read_issue) begin
            if (stream_row == {stream_wrap, 6'h3f}) begin
                stream_row <= 7'd0;
            end else begin
                stream_row <= stream_row + 7'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_issue;
        end
    end

    always_ff @(posedge clk) begin
        read_macro <= stream_macro;
    end

    // Macros
    for (genvar m = 0; m < 2; m++) begin : g_macro
        assign macro_we[m]      = write_valid && write_macro == 1'(m);
        assign macro_ce[m]      = macro_we[m] || (read_issue && stream_macro == 1'(m));
        assign macro_address[m] = macro_we[m] ? write_row : read_address;

        sram_256x128 u_sram (
            .clk   (clk),
            .ce    (macro_ce[m]),
            .we    (macro_we[m]),
            .addr  (macro_address[m]),
            .wdata (write_data),
            .rdata (macro_rdata[m])
        );
    end

    // Word queue, two entries
    assign read_word = macro_rdata[read_macro];
    assign push      = read_pending && !stream_start && !stream_stop;

    always_ff @(posedge clk) begin
        if (!rst_n || stream_start || stream_stop) begin
            count <= 2'd0;
        end else begin
            count <= count + {1'b0, push} - {1'b0, word_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (word_pop && count == 2'd2) begin
            entry_head <= entry_next;
        end else if (push && (count == 2'd0 || (count == 2'd1 && word_pop))) begin
            entry_head <= read_word;
        end
    end

    always_ff @(posedge clk) begin
        if (push && count == 2'd1 && !word_pop) begin
            entry_next <= read_word;
        end
    end

    assign word_valid = count != 2'd0;
    assign word_data  = entry_head;

endmodule
