// ============================================================================
// history_store_cut.sv : proof model of history_store, macro reads free
// ============================================================================

module history_store_cut (
    input  logic [7:0][63:0] macro_read,
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  slot_phase,
    input  logic        clear_active,
    input  logic [8:0]  clear_count,
    input  logic        request_valid,
    input  logic [4:0]  request_channel,
    input  logic [9:0]  request_count,
    input  logic [3:0]  symbol_code,
    output logic [23:0] tap_codes
);

    localparam int TAPS = 6;

    // Taps in symbols back, first tap in the low bits, in the order that
    // ranks a macro's accesses
    localparam logic [10*TAPS-1:0] TAP_OFFSET = {10'd945, 10'd511, 10'd434, 10'd420, 10'd255, 10'd165};

    logic                 request_load;
    logic                 schedule_load;
    logic                 merge_load;
    logic                 return_load;
    logic                 held_valid;
    logic [4:0]           held_channel;
    logic [9:0]           held_count;
    logic [TAPS-1:0][9:0] position;
    logic [2:0]           tap_macro [TAPS];
    logic [2:0]           tap_row [TAPS];
    logic [3:0]           tap_nibble [TAPS];
    logic [1:0]           tap_cycle [TAPS];
    logic [2:0]           write_macro;
    logic [7:0]           access_enable [3];
    logic [2:0]           access_row [3][8];
    logic [3:0]           access_nibble [3][8];
    logic [1:0][7:0]      pending_enable;
    logic [1:0][7:0][2:0] pending_row;
    logic [1:0][7:0][3:0] pending_nibble;
    logic [7:0]           pending_write;
    logic [7:0]           pin_ce;
    logic [7:0]           pin_we;
    logic [7:0][7:0]      pin_addr;
    logic [7:0][3:0]      pin_nibble;
    logic [7:0][3:0]      return_nibble;
    logic [63:0]          read_data [8];
    logic [3:0]           read_code [8];
    logic [2:0]           word_macro;
    logic [3:0]           word_nibble;
    logic                 word_valid;
    logic [63:0]          word;
    logic [63:0]          merged;
    logic [TAPS-1:0][2:0] pin_tap_macro;
    logic [TAPS-1:0][1:0] pin_tap_cycle;
    logic                 return_valid;
    logic [TAPS-1:0][2:0] return_macro;
    logic [TAPS-1:0][1:0] return_cycle;
    logic [1:0]           return_step;
    logic [TAPS-1:0][3:0] tap_value;
    logic                 clearing;

    // Request in cycle -5, schedule in cycle -4, accesses in cycles -3 to -1
    assign request_load  = slot_phase == 2'd1;
    assign schedule_load = slot_phase == 2'd2;
    assign return_load   = slot_phase == 2'd0;
    assign merge_load    = slot_phase == 2'd1;
    assign clearing      = clear_active && !clear_count[8];

    // Tap positions
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else if (request_load) begin
            held_valid <= request_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (request_load) begin
            held_channel <= request_channel;
            held_count   <= request_count;
            for (int tap = 0; tap < TAPS; tap++) begin
                position[tap] <= request_count - TAP_OFFSET[10 * tap +: 10];
            end
        end
    end

    // Access schedule
    // A macro serves its taps in tap order in the three cycles of the access
    // slot. The macro holding the new symbol reads its word in the first
    // cycle and writes it in the last, so the one tap it can hold, 945 back,
    // goes to the middle cycle.
    assign write_macro = held_count[9:7];

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
        assign tap_macro[tap]  = position[tap][9:7];
        assign tap_row[tap]    = position[tap][6:4];
        assign tap_nibble[tap] = position[tap][3:0];
    end

    always_comb begin
        for (int tap = 0; tap < TAPS; tap++) begin
            tap_cycle[tap] = 2'd0;
            for (int earlier = 0; earlier < tap; earlier++) begin
                if (tap_macro[earlier] == tap_macro[tap]) begin
                    tap_cycle[tap] = tap_cycle[tap] + 2'd1;
                end
            end
        end
        if (tap_macro[TAPS - 1] == write_macro) begin
            tap_cycle[TAPS - 1] = 2'd1;
        end
    end

    always_comb begin
        for (int cycle = 0; cycle < 3; cycle++) begin
            access_enable[cycle] = 8'd0;
            for (int macro = 0; macro < 8; macro++) begin
                access_row[cycle][macro]    = 3'd0;
                access_nibble[cycle][macro] = 4'd0;
                for (int tap = 0; tap < TAPS; tap++) begin
                    if (tap_macro[tap] == 3'(macro) && tap_cycle[tap] == 2'(cycle)) begin
                        access_enable[cycle][macro] = held_valid;
                        access_row[cycle][macro]    = access_row[cycle][macro] | tap_row[tap];
                        access_nibble[cycle][macro] = access_nibble[cycle][macro] | tap_nibble[tap];
                    end
                end
            end
        end
    end

    // Macro pins
    always_ff @(posedge clk) begin
        if (schedule_load) begin
            pending_enable[0] <= access_enable[1];
            pending_enable[1] <= access_enable[2];
            for (int macro = 0; macro < 8; macro++) begin
                pending_row[0][macro]    <= access_row[1][macro];
                pending_row[1][macro]    <= access_row[2][macro];
                pending_nibble[0][macro] <= access_nibble[1][macro];
                pending_nibble[1][macro] <= access_nibble[2][macro];
                pending_write[macro]     <= held_valid && write_macro == 3'(macro);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pin_ce <= 8'd0;
            pin_we <= 8'd0;
        end else if (clearing) begin
            pin_ce <= 8'hff;
            pin_we <= 8'hff;
        end else if (schedule_load) begin
            for (int macro = 0; macro < 8; macro++) begin
                pin_ce[macro] <= access_enable[0][macro] || (held_valid && write_macro == 3'(macro));
            end
            pin_we <= 8'd0;
        end else if (return_load) begin
            pin_ce <= pending_enable[0];
            pin_we <= 8'd0;
        end else begin
            pin_ce <= pending_enable[1] | pending_write;
            pin_we <= pending_write;
        end
    end

    always_ff @(posedge clk) begin
        for (int macro = 0; macro < 8; macro++) begin
            if (clearing) begin
                pin_addr[macro]   <= clear_count[7:0];
                pin_nibble[macro] <= 4'd0;
            end else if (schedule_load) begin
                if (write_macro == 3'(macro)) begin
                    pin_addr[macro] <= {held_channel, held_count[6:4]};
                end else begin
                    pin_addr[macro] <= {held_channel, access_row[0][macro]};
                end
                pin_nibble[macro] <= access_nibble[0][macro];
            end else if (return_load) begin
                pin_addr[macro]   <= {held_channel, pending_row[0][macro]};
                pin_nibble[macro] <= pending_nibble[0][macro];
            end else begin
                if (pending_write[macro]) begin
                    pin_addr[macro] <= {held_channel, held_count[6:4]};
                end else begin
                    pin_addr[macro] <= {held_channel, pending_row[1][macro]};
                end
                pin_nibble[macro] <= pending_nibble[1][macro];
            end
            return_nibble[macro] <= pin_nibble[macro];
        end
    end

    // Macros
    for (genvar macro = 0; macro < 8; macro++) begin : g_macro
        assign read_data[macro] = macro_read[macro];
    end

    // Word merge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid  <= 1'b0;
        end else if (schedule_load) begin
            word_valid  <= held_valid;
            word_macro  <= write_macro;
            word_nibble <= held_count[3:0];
        end
    end

    assign word = read_data[word_macro];

    // Clear pass writes zero words, whatever the last merge left here
    always_ff @(posedge clk) begin
        if (!rst_n || clearing) begin
            merged <= 64'd0;
        end else if (merge_load && word_valid) begin
            for (int nibble = 0; nibble < 16; nibble++) begin
                if (word_nibble == 4'(nibble)) begin
                    merged[4 * nibble +: 4] <= symbol_code;
                end else begin
                    merged[4 * nibble +: 4] <= word[4 * nibble +: 4];
                end
            end
        end
    end

    // Tap returns in cycles -2 to 0
    always_comb begin
        for (int macro = 0; macro < 8; macro++) begin
            read_code[macro] = read_data[macro][4 * return_nibble[macro] +: 4];
        end
    end

    always_ff @(posedge clk) begin
        if (schedule_load) begin
            for (int tap = 0; tap < TAPS; tap++) begin
                pin_tap_macro[tap] <= tap_macro[tap];
                pin_tap_cycle[tap] <= tap_cycle[tap];
            end
        end
        if (return_load) begin
            return_valid <= word_valid;
            for (int tap = 0; tap < TAPS; tap++) begin
                return_macro[tap] <= pin_tap_macro[tap];
                return_cycle[tap] <= pin_tap_cycle[tap];
            end
        end
    end

    // Each cycle returns the accesses of the cycle before
    always_comb begin
        case (slot_phase)
            2'd1    : return_step = 2'd0;
            2'd2    : return_step = 2'd1;
            default : return_step = 2'd2;
        endcase
    end

    always_ff @(posedge clk) begin
        for (int tap = 0; tap < TAPS; tap++) begin
            if (return_valid && return_cycle[tap] == return_step) begin
                tap_value[tap] <= read_code[return_macro[tap]];
            end
        end
    end

    always_comb begin
        for (int tap = 0; tap < TAPS; tap++) begin
            tap_codes[4 * tap +: 4] = tap_value[tap];
        end
    end

endmodule
