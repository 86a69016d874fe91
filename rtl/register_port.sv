// ============================================================================
// register_port.sv : asynchronous register port and register map
// ============================================================================

module register_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack_raw,
  input  logic        overflow,
  input  logic [3:0]  slot_busy,
  input  logic        sweep_active,
  input  logic        pair_event,
  input  logic        lost_event,
  output logic [4:0]  cfg_detect_threshold,
  output logic [12:0] cfg_quant_threshold,
  output logic [4:0]  cfg_kp_shift,
  output logic [4:0]  cfg_ki_shift,
  output logic        chan_read_request,
  output logic [4:0]  chan_read_channel,
  input  logic        chan_read_valid,
  input  logic [31:0] chan_read_status,
  input  logic [31:0] chan_read_frequency
);

  localparam logic [31:0] IDENTIFIER = 32'h4743_5201;

  localparam logic [7:0] ADDR_ID     = 8'h00;
  localparam logic [7:0] ADDR_DETECT = 8'h01;
  localparam logic [7:0] ADDR_QUANT  = 8'h02;
  localparam logic [7:0] ADDR_LOOP   = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_LOST   = 8'h05;
  localparam logic [7:0] ADDR_PAIRS  = 8'h06;

  // ==========================================================================
  // Request
  // ==========================================================================

  logic request_sync;
  logic request_last;
  logic request_start;

  synchronizer #(.WIDTH(1)) request_synchronizer (
    .clk      (clk),
    .data_in  (reg_req),
    .data_out (request_sync)
  );

  // The previous value is held at zero through the clear pass, so that a
  // request still high when the pass ends counts as a new one.
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      request_last <= 1'b0;
    end else begin
      request_last <= request_sync;
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    EXECUTE = 2'd1,
    CHANNEL = 2'd2,
    ACK     = 2'd3
  } access_state_t;

  access_state_t state;

  logic        access_write;
  logic [7:0]  access_addr;
  logic [12:0] access_wdata;
  logic        access_channel;

  assign request_start  = (state == IDLE) & request_sync & ~request_last & ~hold;
  assign access_channel = (access_addr[7:6] == 2'b01);

  // Held data, taken once the synchronized request has risen
  always_ff @(posedge clk) begin
    if (request_start) begin
      access_write <= reg_write;
      access_addr  <= reg_addr;
      access_wdata <= reg_wdata[12:0];
    end
  end

  // Local read data
  logic [15:0] lost_count;
  logic [31:0] pair_count;
  logic [31:0] local_rdata;

  always_comb begin
    case (access_addr)
      ADDR_ID:     local_rdata = IDENTIFIER;
      ADDR_DETECT: local_rdata = {27'd0, cfg_detect_threshold};
      ADDR_QUANT:  local_rdata = {19'd0, cfg_quant_threshold};
      ADDR_LOOP:   local_rdata = {19'd0, cfg_ki_shift, 3'd0, cfg_kp_shift};
      ADDR_STATUS: local_rdata = {23'd0, sweep_active, slot_busy, 3'd0, overflow};
      ADDR_LOST:   local_rdata = {16'd0, lost_count};
      ADDR_PAIRS:  local_rdata = pair_count;
      default:     local_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= IDLE;
      reg_ack_raw       <= 1'b0;
      reg_rdata         <= '0;
      chan_read_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_start) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (!access_write && access_channel) begin
            chan_read_request <= 1'b1;
            state             <= CHANNEL;
          end else begin
            reg_rdata   <= access_write ? 32'd0 : local_rdata;
            reg_ack_raw <= 1'b1;
            state       <= ACK;
          end
        end

        CHANNEL: begin
          if (chan_read_valid) begin
            chan_read_request <= 1'b0;
            reg_rdata         <= access_addr[5] ? chan_read_frequency : chan_read_status;
            reg_ack_raw       <= 1'b1;
            state             <= ACK;
          end
        end

        ACK: begin
          if (!request_sync) begin
            reg_ack_raw <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  assign chan_read_channel = access_addr[4:0];

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic register_write;

  assign register_write = (state == EXECUTE) & access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_detect_threshold <= 5'd8;
      cfg_quant_threshold  <= 13'd1024;
      cfg_kp_shift         <= 5'd14;
      cfg_ki_shift         <= 5'd0;
    end else if (register_write) begin
      case (access_addr)
        ADDR_DETECT: cfg_detect_threshold <= access_wdata[4:0];
        ADDR_QUANT:  cfg_quant_threshold  <= access_wdata[12:0];
        ADDR_LOOP: begin
          cfg_kp_shift <= access_wdata[4:0];
          cfg_ki_shift <= access_wdata[12:8];
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_count <= '0;
      pair_count <= '0;
    end else begin
      if (lost_event && lost_count != 16'hFFFF) begin
        lost_count <= lost_count + 16'd1;
      end
      if (pair_event) begin
        pair_count <= pair_count + 32'd1;
      end
    end
  end

endmodule
