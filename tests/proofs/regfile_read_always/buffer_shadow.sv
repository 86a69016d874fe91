// ============================================================================
// buffer_shadow.sv : proof model of crossing_buffer, register file read shadowed
// ============================================================================

module crossing_buffer_shadow (
  input  logic [63:0] memory_word,
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic        wr_ready,
  output logic        wr_full,
  output logic        wr_open,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_hold,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        rd_ready,
  output logic        flush_from_ch
);

  function automatic logic [6:0] to_gray(input logic [6:0] count);
    return count ^ (count >> 1);
  endfunction

  // Crossing signals, each driven by a flip-flop
  logic [6:0] wr_gray;
  logic       wr_request;
  logic       wr_acknowledge;
  logic [6:0] rd_gray;
  logic       rd_request;
  logic       rd_acknowledge;

  // Flush handshake, the same on both sides. A side in reset clears its
  // pointer and raises its request in the same cycle, and stays closed until
  // the other side's acknowledge has risen and fallen again. The other side
  // closes and clears its own pointer while the request is high.

  // ==========================================================================
  // Write side (wr_clk)
  // ==========================================================================

  logic [6:0] rd_gray_sync;
  logic [6:0] rd_gray_delayed;
  logic [6:0] rd_gray_seen;
  logic       rd_request_seen;
  logic       rd_acknowledge_seen;

  synchronizer #(.WIDTH(7)) rd_pointer_synchronizer (
    .clk      (wr_clk),
    .data_in  (rd_gray),
    .data_out (rd_gray_sync)
  );

  synchronizer #(.WIDTH(2)) rd_handshake_synchronizer (
    .clk      (wr_clk),
    .data_in  ({rd_request, rd_acknowledge}),
    .data_out ({rd_request_seen, rd_acknowledge_seen})
  );

  // Two flip-flops more than the request path, so that this side closes
  // before any bit of a cleared pointer reaches it
  always_ff @(posedge wr_clk) begin
    rd_gray_delayed <= rd_gray_sync;
    rd_gray_seen    <= rd_gray_delayed;
  end

  // Own flush. A reset that comes while the acknowledge is still falling
  // raises no new request until it has fallen, because an acknowledge seen
  // then could belong to the previous flush.
  logic wr_release;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_release <= wr_release & ~wr_request & rd_acknowledge_seen;
      wr_request <= ~(wr_release & ~wr_request & rd_acknowledge_seen);
    end else begin
      wr_release <= (wr_request | wr_release) & rd_acknowledge_seen;
      wr_request <= wr_request & ~rd_acknowledge_seen;
    end
  end

  // Flush of the read side
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_acknowledge <= 1'b0;
    end else begin
      wr_acknowledge <= rd_request_seen;
    end
  end

  // Port state
  logic wr_flushing;
  logic wr_pointers_full;

  assign wr_flushing      = ~wr_rst_n | wr_request | wr_release | rd_request_seen | wr_acknowledge;
  assign wr_pointers_full = (wr_gray == {~rd_gray_seen[6:5], rd_gray_seen[4:0]});
  assign wr_open          = ~wr_flushing;
  assign wr_ready         = wr_open & ~wr_pointers_full;
  assign wr_full          = wr_open & wr_pointers_full;

  // Write pointer
  logic [6:0] wr_count;
  logic [6:0] wr_count_next;
  logic       wr_write;

  assign wr_write      = wr_valid & wr_ready;
  assign wr_count_next = wr_count + 7'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_flushing) begin
      wr_count <= '0;
      wr_gray  <= '0;
    end else if (wr_write) begin
      wr_count <= wr_count_next;
      wr_gray  <= to_gray(wr_count_next);
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [6:0]  rd_count;
  logic        rd_issue;
  logic [63:0] rd_word;

  // Read port of the register file: memory_word stands for the addressed
  // word at each read edge, any value, the same for both read registers
  logic [63:0] rd_word_mutant;
  logic        rd_started = 1'b0;

  always_ff @(posedge rd_clk) begin
    if (rd_issue) begin
      rd_word <= memory_word;
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_word_mutant <= memory_word;
    rd_started     <= 1'b1;
  end

  // ==========================================================================
  // Read side (rd_clk)
  // ==========================================================================

  logic [6:0] wr_gray_sync;
  logic [6:0] wr_gray_delayed;
  logic [6:0] wr_gray_seen;
  logic       wr_request_seen;
  logic       wr_acknowledge_seen;

  synchronizer #(.WIDTH(7)) wr_pointer_synchronizer (
    .clk      (rd_clk),
    .data_in  (wr_gray),
    .data_out (wr_gray_sync)
  );

  synchronizer #(.WIDTH(2)) wr_handshake_synchronizer (
    .clk      (rd_clk),
    .data_in  ({wr_request, wr_acknowledge}),
    .data_out ({wr_request_seen, wr_acknowledge_seen})
  );

  // Two flip-flops more than the request path
  always_ff @(posedge rd_clk) begin
    wr_gray_delayed <= wr_gray_sync;
    wr_gray_seen    <= wr_gray_delayed;
  end

  // Own flush, held through the clear pass
  logic rd_in_reset;
  logic rd_release;

  assign rd_in_reset = ~rd_rst_n | rd_hold;

  always_ff @(posedge rd_clk) begin
    if (rd_in_reset) begin
      rd_release <= rd_release & ~rd_request & wr_acknowledge_seen;
      rd_request <= ~(rd_release & ~rd_request & wr_acknowledge_seen);
    end else begin
      rd_release <= (rd_request | rd_release) & wr_acknowledge_seen;
      rd_request <= rd_request & ~wr_acknowledge_seen;
    end
  end

  // Flush of the write side
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_acknowledge <= 1'b0;
      flush_from_ch  <= 1'b0;
    end else begin
      rd_acknowledge <= wr_request_seen;
      flush_from_ch  <= rd_acknowledge & ~wr_request_seen & ~rd_hold;
    end
  end

  logic rd_flushing;

  assign rd_flushing = rd_in_reset | rd_request | rd_release | wr_request_seen | rd_acknowledge;

  // Prefetch of up to three entries, so that one entry can be popped in
  // every cycle across the register file's one-cycle read
  logic [1:0]       occupancy;
  logic [1:0]       reserved;
  logic             in_flight;
  logic [2:0][61:0] stage;
  logic             rd_available;
  logic             rd_pop;
  logic [1:0]       fill_index;
  logic [6:0]       rd_count_next;

  assign rd_available  = (rd_gray != wr_gray_seen);
  assign rd_issue      = ~rd_flushing & rd_available & (reserved != 2'd3);
  assign rd_valid      = ~rd_flushing & (occupancy != 2'd0);
  assign rd_pop        = rd_valid & rd_ready;
  assign fill_index    = occupancy - {1'b0, rd_pop};
  assign rd_count_next = rd_count + 7'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_flushing) begin
      rd_count  <= '0;
      rd_gray   <= '0;
      occupancy <= '0;
      reserved  <= '0;
      in_flight <= 1'b0;
    end else begin
      if (rd_issue) begin
        rd_count <= rd_count_next;
        rd_gray  <= to_gray(rd_count_next);
      end
      in_flight <= rd_issue;
      occupancy <= occupancy + {1'b0, in_flight} - {1'b0, rd_pop};
      reserved  <= reserved + {1'b0, rd_issue} - {1'b0, rd_pop};
    end
  end

  always_ff @(posedge rd_clk) begin
    if (in_flight && fill_index == 2'd0) begin
      stage[0] <= rd_word[61:0];
    end else if (rd_pop) begin
      stage[0] <= stage[1];
    end

    if (in_flight && fill_index == 2'd1) begin
      stage[1] <= rd_word[61:0];
    end else if (rd_pop) begin
      stage[1] <= stage[2];
    end

    if (in_flight && fill_index == 2'd2) begin
      stage[2] <= rd_word[61:0];
    end
  end

  assign rd_data = {2'b00, stage[0]};

  // rd_word's only reader is the stage fill under in_flight. The control
  // run drops in_flight and must fail.
  always_comb begin
`ifdef NO_IN_FLIGHT
    if (rd_started) begin
`else
    if (rd_started && in_flight) begin
`endif
      assert (rd_word_mutant == rd_word);
    end
  end

endmodule
