// ============================================================================
// gismondine_cr_tb.sv : self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module gismondine_cr_tb;

  // ==========================================================================
  // Sizes, register map and field codes
  // ==========================================================================
  localparam int STIMULUS_DEPTH = 1 << 21;
  localparam int EXPECTED_DEPTH = 1 << 21;
  localparam int CONFIG_DEPTH   = 256;
  localparam int ID_DEPTH       = 1 << 18;

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_DETECT    = 8'h01;
  localparam logic [7:0] ADDR_QUANT     = 8'h02;
  localparam logic [7:0] ADDR_LOOP      = 8'h03;
  localparam logic [7:0] ADDR_STATUS    = 8'h04;
  localparam logic [7:0] ADDR_LOST      = 8'h05;
  localparam logic [7:0] ADDR_PAIRS     = 8'h06;
  localparam logic [7:0] ADDR_CH_STATUS = 8'h40;
  localparam logic [7:0] ADDR_CH_FREQ   = 8'h60;

  localparam logic [31:0] ID_VALUE      = 32'h4743_5201;
  localparam logic [31:0] DETECT_RESET  = 32'd8;
  localparam logic [31:0] QUANT_RESET   = 32'd1024;
  localparam logic [31:0] LOOP_RESET    = 32'h0000_000E;
  localparam logic [31:0] DETECT_MASK   = 32'h0000_001F;
  localparam logic [31:0] QUANT_MASK    = 32'h0000_1FFF;
  localparam logic [31:0] LOOP_MASK     = 32'h0000_1F1F;

  localparam int STATE_SEARCH   = 0;
  localparam int STATE_DETECTED = 1;
  localparam int STATE_CAPTURE  = 2;
  localparam int STATE_SWEEP    = 3;
  localparam int STATE_TRACK    = 4;

  localparam int CLEAR_PASS_CYCLES  = 260;
  localparam int SMP_REOPEN_CYCLES  = 300;
  localparam int CH_REOPEN_CYCLES   = 40;
  localparam int ACCESS_MAX_CYCLES  = 12;
  localparam int LATENCY_MAX_CYCLES = 60;
  localparam int WATCHDOG_CYCLES    = 4096;

  // nominal rate is 500 samples per 1000 clk_smp cycles, given per clk_ch cycle
  localparam real NOMINAL_PER_CH_CYCLE = 0.5 * 1.000 / 1.0334;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real smp_period  = 1.0334;
  real ch_period   = 1.000;
  real ch_offset   = 0.2371;

  logic clk_smp  = 1'b0;
  logic clk_ch   = 1'b0;
  logic scan_clk = 1'b0;

  bit  smp_stop    = 1'b0;
  bit  smp_parked  = 1'b0;
  real smp_rise_time = 0.0;
  longint smp_cycle  = 0;
  longint ch_cycle   = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", smp_period));
    forever begin
      #(smp_period / 2.0) clk_smp = 1'b1;
      #(smp_period / 2.0) clk_smp = 1'b0;
      if (smp_stop) begin
        smp_parked = 1'b1;
        wait (!smp_stop);
        smp_parked = 1'b0;
      end
    end
  end

  initial begin
    #(ch_offset);
    forever begin
      #(ch_period / 2.0) clk_ch = 1'b1;
      #(ch_period / 2.0) clk_ch = 1'b0;
    end
  end

  always @(posedge clk_smp) begin
    smp_cycle     <= smp_cycle + 1;
    smp_rise_time  = $realtime;
  end

  always @(posedge clk_ch) ch_cycle <= ch_cycle + 1;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        rst_smp_n = 1'b0;
  logic        rst_ch_n  = 1'b0;
  logic        ch_valid  = 1'b0;
  logic [4:0]  ch_chan   = '0;
  logic [13:0] ch_i      = '0;
  logic [13:0] ch_q      = '0;
  logic        tr_valid;
  logic [4:0]  tr_chan;
  logic [15:0] tr_i;
  logic [15:0] tr_q;
  logic        tr_frame_start;
  logic [1:0]  tr_header_mode;
  logic        tr_lock;
  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;

  gismondine_cr dut (
    .clk_smp        (clk_smp),
    .clk_ch         (clk_ch),
    .ch_valid       (ch_valid),
    .ch_chan        (ch_chan),
    .ch_i           (ch_i),
    .ch_q           (ch_q),
    .tr_valid       (tr_valid),
    .tr_chan        (tr_chan),
    .tr_i           (tr_i),
    .tr_q           (tr_q),
    .tr_frame_start (tr_frame_start),
    .tr_header_mode (tr_header_mode),
    .tr_lock        (tr_lock),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rst_smp_n      (rst_smp_n),
    .rst_ch_n       (rst_ch_n)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================
  int    error_count = 0;
  string test_name   = "workload";
  int    seed        = 1;
  bit    debug_trace = 1'b0;

  int    print_limit = 40;

  function automatic void fail(input string reason);
    error_count++;
    if (error_count <= print_limit)
      $display("BENCH FAIL: %s (at %0.3f ns)", reason, $realtime);
    else if (error_count == print_limit + 1)
      $display("BENCH FAIL: further failures are not printed");
  endfunction

  function automatic void note(input string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  task automatic end_run();
`ifdef GISMONDINE_PROBES
    check_forwarding();
`endif
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d check(s) failed in test %s", error_count, test_name);
    $finish;
  endtask

  // ==========================================================================
  // Reset monitors
  // ==========================================================================
  bit     checks_on          = 1'b0;
  real    smp_reset_fall     = -1.0e9;
  real    smp_reset_rise     = -1.0e9;
  real    ch_reset_fall      = -1.0e9;
  real    ch_reset_rise      = -1.0e9;
  longint smp_release_cycle  = -100000;
  bit     smp_released       = 1'b0;

  always @(negedge rst_smp_n) begin
    smp_reset_fall = $realtime;
    smp_released   = 1'b0;
    #0.001;
    if (checks_on && reg_ack !== 1'b0)
      fail("reg_ack still high 1 ps after rst_smp_n fell");
    if (checks_on && tr_valid !== 1'b0)
      fail("tr_valid still high 1 ps after rst_smp_n fell");
  end

  always @(posedge rst_smp_n) begin
    smp_reset_rise    = $realtime;
    smp_release_cycle = smp_cycle;
    smp_released      = 1'b1;
  end

  always @(negedge rst_ch_n) ch_reset_fall = $realtime;
  always @(posedge rst_ch_n) ch_reset_rise = $realtime;

  // Shifting leaves chain data in the port flip-flops, and the handshake holds
  // again only from the reset that follows test mode (specification, 9.2).
  bit     chain_data         = 1'b0;
  longint exit_smp_cycles    = 0;
  longint exit_ch_cycles     = 0;

  always @(posedge scan_clk)
    if (test_mode === 1'b1 && scan_en === 1'b1)
      chain_data = 1'b1;

  always @(negedge rst_smp_n)
    if (test_mode === 1'b0)
      chain_data = 1'b0;

  function automatic bit port_checks_on();
    return checks_on && !chain_data;
  endfunction

  // both resets low together in func for the exit sequence
  always @(posedge clk_smp)
    if (rst_smp_n === 1'b0 && rst_ch_n === 1'b0 && test_mode === 1'b0 && scan_en === 1'b0)
      exit_smp_cycles++;
    else if (rst_smp_n === 1'b1 || rst_ch_n === 1'b1)
      exit_smp_cycles = 0;

  always @(posedge clk_ch)
    if (rst_smp_n === 1'b0 && rst_ch_n === 1'b0 && test_mode === 1'b0 && scan_en === 1'b0)
      exit_ch_cycles++;
    else if (rst_smp_n === 1'b1 || rst_ch_n === 1'b1)
      exit_ch_cycles = 0;

  function automatic bit in_smp_quiet_time();
    return !rst_smp_n || (smp_cycle - smp_release_cycle <= CLEAR_PASS_CYCLES);
  endfunction

  always @(posedge tr_valid) begin
    if (checks_on && in_smp_quiet_time())
      fail($sformatf("tr_valid rose during rst_smp_n or its clear pass (%0d cycles after release)",
                     smp_cycle - smp_release_cycle));
  end

  // ==========================================================================
  // Register port monitors
  // ==========================================================================
  real         reg_req_rise_time  = 0.0;
  real         reg_req_fall_time  = 0.0;
  real         reg_ack_rise_time  = 0.0;
  real         reg_ack_fall_time  = 0.0;
  int          reg_ack_rises      = 0;
  bit          ack_seen_high      = 1'b0;
  logic [31:0] ack_seen_rdata     = '0;

  always @(posedge reg_ack) begin
    reg_ack_rise_time = $realtime;
    reg_ack_rises++;
    if (port_checks_on()) begin
      if (reg_req !== 1'b1)
        fail("reg_ack rose while reg_req was low");
      if (rst_smp_n !== 1'b1)
        fail("reg_ack rose while rst_smp_n was low");
      else if (smp_cycle - smp_release_cycle < CLEAR_PASS_CYCLES)
        fail($sformatf("reg_ack rose %0d cycles after rst_smp_n release, inside the clear pass",
                       smp_cycle - smp_release_cycle));
    end
  end

  always @(negedge reg_ack) begin
    reg_ack_fall_time = $realtime;
    if (port_checks_on() && reg_req === 1'b1 && rst_smp_n === 1'b1)
      fail("reg_ack fell while reg_req was still high");
  end

  always @(negedge clk_smp) begin
    if (port_checks_on() && reg_ack === 1'b1 && ack_seen_high && reg_rdata !== ack_seen_rdata)
      fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high",
                     ack_seen_rdata, reg_rdata));
    ack_seen_high  = (reg_ack === 1'b1);
    ack_seen_rdata = reg_rdata;
  end

  always @(reg_addr or reg_write or reg_wdata) begin
    if (port_checks_on() && (reg_req === 1'b1 || reg_ack === 1'b1))
      fail("testbench changed held register data during an access");
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  // Loops in this bench carry unroll_disable. Unrolled loops around the inlined
  // register tasks make the generated model too large to compile in time.
  real reg_setup_ns = 2.0;

  task automatic reg_raise(input bit write, input logic [7:0] address, input logic [31:0] data);
    if (reg_ack !== 1'b0 || reg_req !== 1'b0)
      wait (reg_ack === 1'b0 && reg_req === 1'b0);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    #(reg_setup_ns);
    reg_req           = 1'b1;
    reg_req_rise_time = $realtime;
  endtask

  // waits for reg_ack, checks the access time from reg_req
  task automatic reg_wait_ack(output logic [31:0] data, input int limit_cycles = ACCESS_MAX_CYCLES);
    bit timed_out;
    timed_out = 1'b0;
    while (reg_ack !== 1'b1 && !timed_out) begin
      @(posedge clk_smp or posedge reg_ack);
      if ($realtime - reg_req_rise_time > (limit_cycles + 4) * smp_period)
        timed_out = 1'b1;
    end
    if (timed_out) begin
      fail($sformatf("no reg_ack within %0d cycles of reg_req (address %02h)", limit_cycles, reg_addr));
      data = 'x;
    end else begin
      #0.01;
      data = reg_rdata;
      if (reg_ack_rise_time - reg_req_rise_time > limit_cycles * smp_period + 0.002)
        fail($sformatf("register access to %02h took %0.3f ns, over %0d clk_smp cycles",
                       reg_addr, reg_ack_rise_time - reg_req_rise_time, limit_cycles));
    end
  endtask

  // lowers reg_req, checks that reg_ack falls two or three cycles later
  task automatic reg_lower();
    real fall_start;
    reg_req           = 1'b0;
    reg_req_fall_time = $realtime;
    fall_start        = $realtime;
    while (reg_ack === 1'b1 && $realtime - fall_start < 8 * smp_period)
      @(posedge clk_smp or negedge reg_ack);
    #0.001;
    if (reg_ack === 1'b1)
      fail("reg_ack did not fall after reg_req fell");
    else if (rst_smp_n === 1'b1 && smp_stop == 1'b0) begin
      if (reg_ack_fall_time - fall_start <= smp_period - 0.002 ||
          reg_ack_fall_time - fall_start > 3.0 * smp_period + 0.002)
        fail($sformatf("reg_ack fell %0.3f ns after reg_req, not two or three cycles",
                       reg_ack_fall_time - fall_start));
    end
  endtask

  // One process performs the complete accesses, so that the access code is
  // built once and not inlined at every call.
  bit          access_start   = 1'b0;
  bit          access_done    = 1'b0;
  bit          access_write   = 1'b0;
  logic [7:0]  access_address = '0;
  logic [31:0] access_wdata   = '0;
  logic [31:0] access_rdata   = '0;

  initial begin
    forever begin
      wait (access_start);
      access_start = 1'b0;
      reg_raise(access_write, access_address, access_wdata);
      reg_wait_ack(access_rdata);
      reg_lower();
      access_done = 1'b1;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data_in,
                            output logic [31:0] data_out);
    access_write   = write;
    access_address = address;
    access_wdata   = data_in;
    access_done    = 1'b0;
    access_start   = 1'b1;
    wait (access_done);
    data_out = access_rdata;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  function automatic int status_state(input logic [31:0] value);
    return int'(value[2:0]);
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [47:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [47:0] expected [0:EXPECTED_DEPTH-1];
  logic [39:0] config_words [0:CONFIG_DEPTH-1];
  logic [63:0] final_words [0:31];
  int          stimulus_count = 0;
  int          expected_count = 0;
  int          config_count   = 0;
  int          expected_first [32];
  int          expected_total [32];
  bit          channel_active [32];
  string       case_loaded    = "";

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void print_summary(input string path);
    int    handle;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      return;
    while ($fgets(line, handle) != 0)
      $write("  summary: %s", line);
    $fclose(handle);
  endfunction

  // expected outputs by channel, and the channels that the stimulus uses
  function automatic bit index_expected(input string name);
    int previous_channel;
    /* verilator unroll_disable */
    foreach (expected_first[c]) begin
      expected_first[c] = 0;
      expected_total[c] = 0;
      channel_active[c] = 1'b0;
    end
    previous_channel = -1;
    /* verilator unroll_disable */
    for (int n = 0; n < expected_count; n++) begin
      int channel;
      channel = int'(expected[n][47:40]);
      if (channel > 31) begin
        fail($sformatf("case %s: expected.hex line %0d has channel %0d", name, n + 1, channel));
        return 1'b0;
      end
      if (channel != previous_channel) begin
        if (expected_total[channel] != 0) begin
          fail($sformatf("case %s: expected.hex is not grouped by channel (channel %0d at line %0d)",
                         name, channel, n + 1));
          return 1'b0;
        end
        expected_first[channel] = n;
        previous_channel        = channel;
      end
      expected_total[channel]++;
    end
    /* verilator unroll_disable */
    for (int n = 0; n < stimulus_count; n++)
      channel_active[stimulus[n][36:32]] = 1'b1;

    return 1'b1;
  endfunction

  // returns 0 when a file is missing or malformed
  function automatic bit load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};

    /* verilator unroll_disable */
    foreach (stimulus[n]) stimulus[n] = '1;
    /* verilator unroll_disable */
    foreach (expected[n]) expected[n] = '1;
    /* verilator unroll_disable */
    foreach (config_words[n]) config_words[n] = '1;
    /* verilator unroll_disable */
    foreach (final_words[n]) final_words[n] = '1;
    case_loaded = "";

    if (!file_exists({folder, "stimulus.hex"}) || !file_exists({folder, "expected.hex"}) ||
        !file_exists({folder, "final.hex"})) begin
      fail($sformatf("case %s is missing from %s (stimulus.hex, expected.hex and final.hex are needed)",
                     name, folder));
      return 1'b0;
    end

    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "expected.hex"}, expected);
    $readmemh({folder, "final.hex"}, final_words);
    if (file_exists({folder, "config.hex"}))
      $readmemh({folder, "config.hex"}, config_words);

    stimulus_count = 0;
    while (stimulus_count < STIMULUS_DEPTH && stimulus[stimulus_count] !== '1)
      stimulus_count++;
    expected_count = 0;
    while (expected_count < EXPECTED_DEPTH && expected[expected_count] !== '1)
      expected_count++;
    config_count = 0;
    while (config_count < CONFIG_DEPTH && config_words[config_count] !== '1)
      config_count++;
    if (stimulus_count == 0 || expected_count == 0) begin
      fail($sformatf("case %s has an empty stimulus.hex or expected.hex", name));
      return 1'b0;
    end
    /* verilator unroll_disable */
    foreach (final_words[c])
      if (final_words[c] === '1) begin
        fail($sformatf("case %s: final.hex has fewer than 32 lines", name));
        return 1'b0;
      end

    if (!index_expected(name))
      return 1'b0;

    case_loaded = name;
    note($sformatf("case %s: %0d input samples, %0d output samples, %0d register writes",
                   name, stimulus_count, expected_count, config_count));
    print_summary({folder, "summary.txt"});
    return 1'b1;
  endfunction

  // offsets of the acquiring channels, from the case's summary table
  bit  summary_has_offset [32];
  real summary_offset_hz  [32];
  int  summary_mode       [32];

  function automatic void load_summary_offsets(input string name, input bit keep = 1'b0);
    int    handle;
    string line;
    /* verilator unroll_disable */
    foreach (summary_has_offset[c]) if (!keep) summary_has_offset[c] = 1'b0;
    handle = $fopen({"tests/cases/", name, "/summary.txt"}, "r");
    if (handle == 0)
      return;
    while ($fgets(line, handle) != 0) begin
      int    channel, offset, step, shift, fields;
      string mode;
      fields = $sscanf(line, "%d %s %d %d %d", channel, mode, offset, step, shift);
      if (fields == 5 && channel >= 0 && channel < 32 && (mode == "PN945" || mode == "PN420")) begin
        summary_has_offset[channel] = 1'b1;
        summary_offset_hz[channel]  = real'(offset);
        summary_mode[channel]       = (mode == "PN945") ? 945 : 420;
      end
    end
    $fclose(handle);
  endfunction

  // the tracked NCO frequency lies within half a sweep step of the channel's offset
  task automatic check_offsets(input string label);
    /* verilator unroll_disable */
    for (int c = 0; c < 32; c++)
      if (summary_has_offset[c]) begin
        logic [31:0] value;
        real         step_hz, wanted, got;
        step_hz = 7.56e6 / ((summary_mode[c] == 945) ? 511.0 : 255.0);
        reg_read(ADDR_CH_FREQ + 8'(c), value);
        got    = real'($signed(value)) * 15.12e6 / 16777216.0;
        wanted = summary_offset_hz[c];
        if (got - wanted > step_hz / 2.0 || wanted - got > step_hz / 2.0)
          fail($sformatf("%s: channel %0d tracks %0.0f Hz against an offset of %0.0f Hz, more than half a step (%0.0f Hz) off",
                         label, c, got, wanted, step_hz / 2.0));
      end
  endtask

  task automatic apply_config();
    /* verilator unroll_disable */
    for (int n = 0; n < config_count; n++)
      reg_write_word(config_words[n][39:32], config_words[n][31:0]);
  endtask

  // ==========================================================================
  // Sample identities for traffic of channels in search
  // ==========================================================================
  // In SEARCH F = P = 0, so each component leaves as (x * 2047 + 512) >>> 10.
  // Values stay below the reset quantizer threshold, so no header is ever seen.
  int  next_id = 0;
  byte id_channel   [ID_DEPTH];
  bit  id_second    [ID_DEPTH];
  bit  id_free      [ID_DEPTH];
  bit  id_delivered [ID_DEPTH];
  real id_time      [ID_DEPTH];
  int  id_window    [ID_DEPTH];

  function automatic int derotate_zero(input int x);
    return (x * 2047 + 512) >>> 10;
  endfunction

  function automatic int id_i(input int id);
    return (id % 2048) - 1024;
  endfunction

  function automatic int id_q(input int id);
    return (id / 2048) - 1024;
  endfunction

  function automatic int undo_derotation(input int y, output bit found);
    found = 1'b0;
    /* verilator unroll_disable */
    for (int x = (y >>> 1) - 2; x <= (y >>> 1) + 2; x++)
      if (derotate_zero(x) == y) begin
        found = 1'b1;
        return x;
      end
    return 0;
  endfunction

  function automatic int new_id(input int channel, input bit second, input bit free_stream);
    int id;
    id = next_id;
    if (next_id < ID_DEPTH - 1)
      next_id++;
    else
      fail("sample identity space exhausted");
    id_channel[id]   = byte'(channel);
    id_second[id]    = second;
    id_free[id]      = free_stream;
    id_delivered[id] = 1'b0;
    id_time[id]      = $realtime;
    id_window[id]    = -1;
    return id;
  endfunction

  // ==========================================================================
  // Header observer for the sweep reference
  // ==========================================================================
  // The pair after the first frame start in DETECTED begins the frame whose
  // PN part is captured, and the second frame start is the pair that applies
  // the sweep result.
  bit          tie_watch        [32];
  int          tie_pairs        [32];
  int          tie_start_count  [32];
  int          tie_first_start  [32];
  int          tie_second_start [32];
  logic [1:0]  tie_mode         [32];
  int          header_i         [32][511];
  int          header_q         [32][511];

  function automatic int mode_pn_length(input logic [1:0] mode);
    return (mode == 2'b10) ? 511 : 255;
  endfunction

  function automatic int mode_preamble(input logic [1:0] mode);
    return (mode == 2'b10) ? 217 : 82;
  endfunction

  function automatic int mode_frame_length(input logic [1:0] mode);
    return (mode == 2'b10) ? 4725 : 4200;
  endfunction

  function automatic void tie_clear();
    /* verilator unroll_disable */
    foreach (tie_watch[c]) begin
      tie_watch[c]        = 1'b0;
      tie_pairs[c]        = 0;
      tie_start_count[c]  = 0;
      tie_first_start[c]  = 0;
      tie_second_start[c] = 0;
      tie_mode[c]         = 2'b00;
    end
  endfunction

  function automatic void tie_observe(input int channel);
    int index, n;
    index = tie_pairs[channel]++;
    if (tr_frame_start === 1'b1) begin
      if (tie_start_count[channel] == 0) begin
        tie_first_start[channel] = index;
        tie_mode[channel]        = tr_header_mode;
      end else if (tie_start_count[channel] == 1)
        tie_second_start[channel] = index;
      tie_start_count[channel]++;
    end
    if (tie_start_count[channel] == 1) begin
      n = index - tie_first_start[channel] - mode_preamble(tie_mode[channel]);
      if (n >= 0 && n < mode_pn_length(tie_mode[channel])) begin
        header_i[channel][n] = int'($signed(tr_i));
        header_q[channel][n] = int'($signed(tr_q));
      end
    end
  endfunction

  // ==========================================================================
  // Symbol tags for the pairing check
  // ==========================================================================
  // A tagged sample carries 2 x symbol + half - 1000 in I and 40 x channel - 620
  // in Q, both below the reset quantizer threshold, so its channel stays in
  // search and the tag survives the derotation with phase 0.
  localparam int TAG_SYMBOLS = 1000;

  real tag_time         [32][TAG_SYMBOLS][2];
  bit  tag_offered      [32][TAG_SYMBOLS][2];
  bit  tag_delivered    [32][TAG_SYMBOLS];
  int  tag_last         [32];
  int  tag_pending      [32];
  int  tag_bad_pairs    [32];
  real tag_first_bad    [32];
  real tag_closed_from  [$];
  real tag_closed_until [$];

  function automatic void tag_clear();
    /* verilator unroll_disable */
    for (int c = 0; c < 32; c++) begin
      tag_last[c]      = -1;
      tag_pending[c]   = -1;
      tag_bad_pairs[c] = 0;
      tag_first_bad[c] = 0.0;
      /* verilator unroll_disable */
      for (int n = 0; n < TAG_SYMBOLS; n++) begin
        tag_offered[c][n][0] = 1'b0;
        tag_offered[c][n][1] = 1'b0;
        tag_delivered[c][n]  = 1'b0;
      end
    end
  endfunction

  function automatic int tag_i(input int symbol, input int half);
    return 2 * symbol + half - 1000;
  endfunction

  function automatic int tag_q(input int channel);
    return 40 * channel - 620;
  endfunction

  function automatic void tag_compare(input int channel, input logic [15:0] yi, input logic [15:0] yq,
                                      input bit frame_start, input logic [1:0] mode, input bit lock,
                                      input bit second);
    bit found_i, found_q;
    int xi, xq, symbol, half;
    xi = undo_derotation(int'($signed(yi)), found_i);
    xq = undo_derotation(int'($signed(yq)), found_q);
    symbol = (xi + 1000) >>> 1;
    half   = (xi + 1000) & 1;
    if (!found_i || !found_q || xq != tag_q(channel) || symbol < 0 || symbol >= TAG_SYMBOLS ||
        !tag_offered[channel][symbol][half]) begin
      fail($sformatf("channel %0d delivered I %04h Q %04h, which no tagged sample of this channel gives",
                     channel, yi, yq));
      tag_pending[channel] = -1;
      return;
    end
    if (mode !== 2'b00 || lock !== 1'b0 || frame_start !== 1'b0)
      fail($sformatf("channel %0d in search left with mode %0b lock %0b frame start %0b",
                     channel, mode, lock, frame_start));

    // the first wrong pair of each channel is shown, the rest are counted
    if (!second) begin
      tag_pending[channel] = (half == 0) ? symbol : -1;
      if (half != 0) begin
        if (tag_bad_pairs[channel] == 0) begin
          tag_first_bad[channel] = $realtime;
          fail($sformatf("channel %0d: sample b of symbol %0d left as sample a", channel, symbol));
        end
        tag_bad_pairs[channel]++;
      end
      return;
    end

    if (half != 1 || tag_pending[channel] != symbol) begin
      if (tag_pending[channel] >= 0) begin
        if (tag_bad_pairs[channel] == 0) begin
          tag_first_bad[channel] = $realtime;
          fail($sformatf("channel %0d paired sample a of symbol %0d with sample %s of symbol %0d",
                         channel, tag_pending[channel], half ? "b" : "a", symbol));
        end
        tag_bad_pairs[channel]++;
      end
      tag_pending[channel] = -1;
      return;
    end
    tag_pending[channel] = -1;
    if (tag_delivered[channel][symbol])
      fail($sformatf("channel %0d delivered symbol %0d twice", channel, symbol));
    if (symbol <= tag_last[channel])
      fail($sformatf("channel %0d delivered symbol %0d after symbol %0d", channel, symbol, tag_last[channel]));
    tag_delivered[channel][symbol] = 1'b1;
    tag_last[channel]              = symbol;

    /* verilator unroll_disable */
    foreach (tag_closed_from[w])
      if ((tag_time[channel][symbol][0] >= tag_closed_from[w] && tag_time[channel][symbol][0] < tag_closed_until[w]) ||
          (tag_time[channel][symbol][1] >= tag_closed_from[w] && tag_time[channel][symbol][1] < tag_closed_until[w]))
        fail($sformatf("channel %0d delivered symbol %0d, of which a sample was offered during rst_smp_n or its clear pass",
                       channel, symbol));

    // pairs offered before a reset are discarded, the read lookahead aside
    if (tag_time[channel][symbol][0] < smp_reset_fall && $realtime > smp_reset_fall)
      fail($sformatf("channel %0d: symbol %0d offered before rst_smp_n fell was delivered after it",
                     channel, symbol));
    if (tag_time[channel][symbol][0] < ch_reset_fall && $realtime > stale_ch_limit && ch_reset_fall > 0.0)
      fail($sformatf("channel %0d: symbol %0d offered before rst_ch_n fell was delivered %0.1f ns after it",
                     channel, symbol, $realtime - ch_reset_fall));
  endfunction

  // ==========================================================================
  // Tracking-loop reference for LOOP writes
  // ==========================================================================
  // Follows one PN945 channel from a frame start whose P and F the case gives.
  // A history assigns the LOOP writes to the channel's pairs, and its KP and KI
  // shifts may switch at different pairs. A pair with e != 0 that takes KP of
  // one value and KI of another makes the history mixed for that write. Only
  // histories that reproduce every delivered sample are kept.
  localparam int LOOP_WRITES        = 16;
  localparam int LOOP_SETTLE_CYCLES = 16;
  localparam int PN945_HEADER       = 945;
  localparam int PN945_FIRST_PN     = 217;
  localparam int PN945_LAST_PN      = 727;
  localparam int PN945_FRAME        = 4725;
  localparam int PN945_PASS_COUNT   = 318;

  typedef struct {
    int phase;
    int frequency;
    int kp_writes;
    int ki_writes;
    int mixed_writes;
    int mixed_pair;
    int mixed_kp;
    int mixed_ki;
  } loop_history_t;

  int            cos10 [1024];
  int            sin10 [1024];
  bit            uniform_header_loop   = 1'b0;
  int            loop_channel          = -1;
  int            loop_first_pair       = 0;
  int            loop_start_phase      = 0;
  int            loop_start_frequency  = 0;
  int            loop_input [$];
  logic [31:0]   loop_values [LOOP_WRITES + 1];
  int            loop_requested        = 0;
  real           loop_ack_time [LOOP_WRITES];
  int            loop_acked            = 0;
  loop_history_t loop_histories [$];
  bit            loop_running          = 1'b0;
  int            loop_pairs            = 0;
  int            loop_frame_pos        = 0;
  int            loop_agree [3];
  bit            loop_judged           = 1'b0;
  int            loop_a_i, loop_a_q;
  real           loop_a_time;
  bit            loop_frame_start_seen = 1'b0;
  bit            loop_lost             = 1'b0;
  int            loop_most_histories   = 0;

  function automatic void build_derotator_tables();
    /* verilator unroll_disable */
    for (int p = 0; p < 1024; p++) begin
      cos10[p] = int'($floor(2047.0 * $cos(2.0 * 3.14159265358979323846 * p / 1024.0) + 0.5));
      sin10[p] = int'($floor(2047.0 * $sin(2.0 * 3.14159265358979323846 * p / 1024.0) + 0.5));
    end
  endfunction

  function automatic void derotate(input int xi, input int xq, input int phase, output int yi, output int yq);
    int p;
    p  = (phase >>> 14) & 1023;
    yi = (xi * cos10[p] + xq * sin10[p] + 512) >>> 10;
    yq = (xq * cos10[p] - xi * sin10[p] + 512) >>> 10;
  endfunction

  function automatic int loop_gain(input int shift);
    return (shift >= 24) ? 0 : (1 << shift);
  endfunction

  function automatic int chip945(input int position);
    return int'(chips945[((position - PN945_FIRST_PN) % 511 + 511) % 511]);
  endfunction

  // P and F after a pair with detector output e, for the given shifts
  function automatic loop_history_t loop_advance(input loop_history_t h, input int e, input int kp, input int ki);
    loop_history_t next;
    int            phase_gain, frequency_gain;
    next = h;
    if (uniform_header_loop) begin
      phase_gain     = loop_gain(kp);
      frequency_gain = loop_gain(ki);
    end else if (loop_frame_pos < 64) begin
      phase_gain     = loop_gain(kp + 3);
      frequency_gain = 0;
    end else begin
      phase_gain     = loop_gain(kp);
      frequency_gain = loop_gain(ki + 2);
    end
    next.phase     = (h.phase + 2 * h.frequency + e * phase_gain) & 32'h00FF_FFFF;
    next.frequency = ((h.frequency + e * frequency_gain) <<< 8) >>> 8;
    return next;
  endfunction

  // keeps one history per state, the one with the fewest mixed writes
  function automatic void loop_keep(ref loop_history_t kept [$], input loop_history_t h);
    /* verilator unroll_disable */
    foreach (kept[n])
      if (kept[n].phase == h.phase && kept[n].frequency == h.frequency &&
          kept[n].kp_writes == h.kp_writes && kept[n].ki_writes == h.ki_writes) begin
        if ($countones(h.mixed_writes) < $countones(kept[n].mixed_writes))
          kept[n] = h;
        return;
      end
    kept.push_back(h);
  endfunction

  function automatic void loop_pair(input int yi_b, input int yq_b, input bit frame_start);
    loop_history_t kept [$];
    loop_history_t grown [$];
    int            xa_i, xa_q, xb_i, xb_q, e, s, oldest, newest, change;
    xa_i = loop_input[4 * loop_pairs];
    xa_q = loop_input[4 * loop_pairs + 1];
    xb_i = loop_input[4 * loop_pairs + 2];
    xb_q = loop_input[4 * loop_pairs + 3];

    if (frame_start !== (loop_frame_pos == 0))
      fail($sformatf("loop reference: channel %0d pair %0d has frame start %0b at frame_pos %0d",
                     loop_channel, loop_first_pair + loop_pairs, frame_start, loop_frame_pos));

    // histories that give the delivered samples
    /* verilator unroll_disable */
    foreach (loop_histories[n]) begin
      int ai, aq, bi, bq;
      derotate(xa_i, xa_q, loop_histories[n].phase, ai, aq);
      derotate(xb_i, xb_q, (loop_histories[n].phase + loop_histories[n].frequency) & 32'h00FF_FFFF, bi, bq);
      if (ai == loop_a_i && aq == loop_a_q && bi == yi_b && bq == yq_b)
        kept.push_back(loop_histories[n]);
    end
    if (kept.size() == 0) begin
      loop_lost = 1'b1;
      fail($sformatf("loop reference: no history of the LOOP writes gives channel %0d pair %0d (frame_pos %0d, %0d writes requested)",
                     loop_channel, loop_first_pair + loop_pairs, loop_frame_pos, loop_requested));
      return;
    end

    // phase detector on the delivered sample a
    e = 0;
    if (loop_frame_pos < PN945_HEADER) begin
      s = 1 - 2 * chip945(loop_frame_pos);
      if (s * (loop_a_q - loop_a_i) > 0)
        e = 1;
      else if (s * (loop_a_q - loop_a_i) < 0)
        e = -1;
    end

    // writes this pair may have used: requested before it left, and all acknowledged well before
    newest = loop_requested;
    oldest = 0;
    /* verilator unroll_disable */
    for (int w = 0; w < loop_acked; w++)
      if (loop_ack_time[w] < loop_a_time - LOOP_SETTLE_CYCLES * smp_period)
        oldest = w + 1;
    /* verilator unroll_disable */
    foreach (kept[n]) begin
      int kp_first, ki_first;
      kp_first = (kept[n].kp_writes > oldest) ? kept[n].kp_writes : oldest;
      ki_first = (kept[n].ki_writes > oldest) ? kept[n].ki_writes : oldest;
      /* verilator unroll_disable */
      for (int kp_writes = kp_first; kp_writes <= newest; kp_writes++) begin
        /* verilator unroll_disable */
        for (int ki_writes = ki_first; ki_writes <= newest; ki_writes++) begin
          loop_history_t next;
          next = loop_advance(kept[n], e, int'(loop_values[kp_writes][4:0]), int'(loop_values[ki_writes][12:8]));
          next.kp_writes = kp_writes;
          next.ki_writes = ki_writes;
          if (e != 0 && loop_values[kp_writes] != loop_values[ki_writes]) begin
            next.mixed_writes |= 1 << ((kp_writes > ki_writes ? kp_writes : ki_writes) - 1);
            if (next.mixed_pair < 0) begin
              next.mixed_pair = loop_first_pair + loop_pairs;
              next.mixed_kp   = int'(loop_values[kp_writes][4:0]);
              next.mixed_ki   = int'(loop_values[ki_writes][12:8]);
            end
          end
          loop_keep(grown, next);
        end
      end
    end
    loop_histories = grown;
    if (loop_histories.size() > loop_most_histories)
      loop_most_histories = loop_histories.size();

    // agreement counts and the judged header, which may move frame_pos
    if (loop_frame_pos >= PN945_FIRST_PN && loop_frame_pos <= PN945_LAST_PN) begin
      if (loop_frame_pos == PN945_FIRST_PN) begin
        loop_agree  = '{0, 0, 0};
        loop_judged = 1'b0;
      end
      /* verilator unroll_disable */
      for (int k = 0; k < 3; k++)
        if ((1 - 2 * chip945(loop_frame_pos - 1 + k)) * (loop_a_i + loop_a_q) > 0)
          loop_agree[k]++;
    end
    change = 0;
    if (loop_frame_pos == PN945_LAST_PN && !loop_judged) begin
      loop_judged = 1'b1;
      if (loop_agree[0] >= PN945_PASS_COUNT && loop_agree[0] > loop_agree[1] + 16)
        change = -1;
      else if (loop_agree[2] >= PN945_PASS_COUNT && loop_agree[2] > loop_agree[1] + 16)
        change = 1;
    end
    loop_frame_pos = (loop_frame_pos + 1 + change) % PN945_FRAME;
    loop_pairs++;
  endfunction

  function automatic void loop_observe(input logic [15:0] yi, input logic [15:0] yq, input bit frame_start,
                                       input bit second);
    if (!second) begin
      if (!loop_running) begin
        if (frame_start !== 1'b1) begin
          fail($sformatf("loop reference: channel %0d pair %0d does not start a frame", loop_channel, loop_first_pair));
          loop_lost = 1'b1;
        end
        loop_running = 1'b1;
      end
      loop_a_i    = int'($signed(yi));
      loop_a_q    = int'($signed(yq));
      loop_a_time = $realtime;
      loop_frame_start_seen = frame_start;
    end else if (!loop_lost && 4 * loop_pairs + 3 < loop_input.size())
      loop_pair(int'($signed(yi)), int'($signed(yq)), loop_frame_start_seen);
  endfunction

  // ==========================================================================
  // Output scoreboard
  // ==========================================================================
  typedef enum int {CHECK_NONE, CHECK_MODEL, CHECK_IDS, CHECK_COUNT, CHECK_TAGS} check_kind_t;

  check_kind_t channel_check [32];
  int          model_limit   [32];
  int          out_count     [32];
  int          model_taken   [32];
  int          last_a_id     [32];
  int          last_id       [32];
  int          first_pair_a  [32];
  int          first_pair_b  [32];
  logic [3:0]  first_pair_flags [32];
  bit          first_pair_seen [32];
  logic [1:0]  last_mode     [32];
  bit          last_lock     [32];
  int          lock_drops    [32];
  int          first_lock_pair [32];
  int          frame_starts  [32];
  real         last_out_time [32];
  int          tag_seen [$];
  logic [1:0]  tag_mode [$];
  int          tag_channel = -1;
  longint      delivered_samples = 0;
  int          model_mismatches  = 0;
  int          pending_b_channel = -1;
  longint      pending_b_cycle   = 0;
  bit          sampling_by_clock = 1'b1;
  bit          sampling_by_change = 1'b0;
  real         quiet_from        = 1.0e18;
  real         quiet_until       = -1.0;
  real         stale_ch_limit    = 0.0;

  function automatic void scoreboard_clear(input check_kind_t kind);
    /* verilator unroll_disable */
    foreach (channel_check[c]) begin
      channel_check[c]   = kind;
      out_count[c]       = 0;
      model_taken[c]     = 0;
      last_a_id[c]       = -1;
      last_id[c]         = -1;
      first_pair_seen[c] = 1'b0;
      last_mode[c]       = 2'b00;
      last_lock[c]       = 1'b0;
      lock_drops[c]      = 0;
      first_lock_pair[c] = -1;
      frame_starts[c]    = 0;
      model_limit[c]     = EXPECTED_DEPTH;
      last_out_time[c]   = -1.0;
    end
    delivered_samples = 0;
    model_mismatches  = 0;
    pending_b_channel = -1;
    tie_clear();
  endfunction

  function automatic void model_compare(input int channel, input logic [15:0] yi, input logic [15:0] yq,
                                        input bit frame_start, input logic [1:0] mode, input bit lock);
    logic [47:0] want;
    int          index;
    if (model_taken[channel] >= expected_total[channel]) begin
      if (model_mismatches++ < 10)
        fail($sformatf("channel %0d delivered more than the %0d samples of the reference model",
                       channel, expected_total[channel]));
      return;
    end
    index = expected_first[channel] + model_taken[channel];
    want  = expected[index];
    if (want[39:24] !== yi || want[23:8] !== yq || want[4] !== frame_start ||
        want[3:2] !== mode || want[1] !== lock) begin
      if (model_mismatches++ < 10)
        fail($sformatf("channel %0d sample %0d: got I %04h Q %04h fs %0b mode %0b lock %0b, model I %04h Q %04h fs %0b mode %0b lock %0b",
                       channel, model_taken[channel], yi, yq, frame_start, mode, lock,
                       want[39:24], want[23:8], want[4], want[3:2], want[1]));
    end
    model_taken[channel]++;
  endfunction

  function automatic void id_compare(input int channel, input logic [15:0] yi, input logic [15:0] yq,
                                     input bit frame_start, input logic [1:0] mode, input bit lock,
                                     input bit second);
    bit found_i, found_q;
    int xi, xq, id;
    xi = undo_derotation(int'($signed(yi)), found_i);
    xq = undo_derotation(int'($signed(yq)), found_q);
    id = (xi + 1024) + 2048 * (xq + 1024);
    if (!found_i || !found_q || xi < -1024 || xi > 1023 || xq < -1024 || id >= next_id) begin
      fail($sformatf("channel %0d delivered I %04h Q %04h, which was never offered", channel, yi, yq));
      return;
    end
    if (id_channel[id] != channel) begin
      fail($sformatf("sample %0d of channel %0d left on channel %0d", id, id_channel[id], channel));
      return;
    end
    if (id_delivered[id])
      fail($sformatf("sample %0d of channel %0d delivered twice", id, channel));
    id_delivered[id] = 1'b1;
    if (mode !== 2'b00 || lock !== 1'b0 || frame_start !== 1'b0)
      fail($sformatf("channel %0d in search left with mode %0b lock %0b frame start %0b",
                     channel, mode, lock, frame_start));
    if (id <= last_id[channel])
      fail($sformatf("channel %0d delivered sample %0d after sample %0d", channel, id, last_id[channel]));
    last_id[channel] = id;
    if (!second) begin
      if (!id_free[id] && id_second[id])
        fail($sformatf("channel %0d: sample b %0d left as sample a", channel, id));
      last_a_id[channel] = id;
    end else if (id != last_a_id[channel] + 1) begin
      fail($sformatf("channel %0d paired samples %0d and %0d, which were not offered as a pair",
                     channel, last_a_id[channel], id));
    end

    // pairs buffered when a reset hit are discarded
    if (id_time[id] < smp_reset_fall && $realtime > smp_reset_fall)
      fail($sformatf("sample %0d offered before rst_smp_n fell was delivered after it", id));
    if (id_time[id] < ch_reset_fall && $realtime > stale_ch_limit && ch_reset_fall > 0.0)
      fail($sformatf("sample %0d offered before rst_ch_n fell was delivered %0.1f ns after it",
                     id, $realtime - ch_reset_fall));
  endfunction

  function automatic void take_sample();
    int  channel;
    bit  second;
    channel = int'(tr_chan);
    second  = out_count[channel][0];
    delivered_samples++;
    if ($realtime > quiet_from && $realtime < quiet_until)
      fail($sformatf("channel %0d delivered a sample while no pair could be in flight", channel));

    if (pending_b_channel >= 0 && channel != pending_b_channel)
      fail($sformatf("sample b of channel %0d did not follow its sample a", pending_b_channel));
    if (second && pending_b_channel != channel)
      fail($sformatf("sample b of channel %0d arrived without its sample a just before", channel));
    pending_b_channel = second ? -1 : channel;
    pending_b_cycle   = smp_cycle;

    if (!first_pair_seen[channel]) begin
      if (!second) begin
        first_pair_a[channel]     = {tr_i, tr_q};
        first_pair_flags[channel] = {tr_header_mode, tr_lock, tr_frame_start};
      end else begin
        first_pair_b[channel]    = {tr_i, tr_q};
        first_pair_seen[channel] = 1'b1;
      end
    end
    if (last_lock[channel] && tr_lock !== 1'b1)
      lock_drops[channel]++;
    if (tr_lock === 1'b1 && first_lock_pair[channel] < 0)
      first_lock_pair[channel] = out_count[channel] / 2;
    if (!second && tr_frame_start === 1'b1)
      frame_starts[channel]++;
    if (channel == tag_channel && !second) begin
      real magnitude;
      magnitude = $sqrt(real'($signed(tr_i)) ** 2 + real'($signed(tr_q)) ** 2) / (2047.0 / 1024.0) / $sqrt(2.0);
      tag_seen.push_back(int'((magnitude - 1100.0) / 1000.0));
      tag_mode.push_back(tr_header_mode);
    end
    if (tie_watch[channel] && !second)
      tie_observe(channel);
    last_mode[channel]     = tr_header_mode;
    last_lock[channel]     = tr_lock;
    last_out_time[channel] = $realtime;

    if (channel == loop_channel && out_count[channel] >= 2 * loop_first_pair)
      loop_observe(tr_i, tr_q, tr_frame_start, second);
    case (channel_check[channel])
      CHECK_MODEL: if (out_count[channel] < model_limit[channel])
                     model_compare(channel, tr_i, tr_q, tr_frame_start, tr_header_mode, tr_lock);
      CHECK_IDS:   id_compare(channel, tr_i, tr_q, tr_frame_start, tr_header_mode, tr_lock, second);
      CHECK_TAGS:  tag_compare(channel, tr_i, tr_q, tr_frame_start, tr_header_mode, tr_lock, second);
      default:     ;
    endcase
    out_count[channel]++;
  endfunction

  // a pair cut by rst_smp_n leaves its sample a alone
  always @(negedge rst_smp_n) begin
    if (pending_b_channel >= 0) begin
      out_count[pending_b_channel]++;
      pending_b_channel = -1;
    end
  end

  always @(negedge clk_smp) begin
    if (checks_on && sampling_by_clock) begin
      if (tr_valid === 1'b1)
        take_sample();
      else if (pending_b_channel >= 0) begin
        fail($sformatf("sample b of channel %0d missing in the cycle after its sample a", pending_b_channel));
        pending_b_channel = -1;
      end
    end
  end

  // ==========================================================================
  // Output change log for the capture-mode run
  // ==========================================================================
  real change_times [$];
  bit  change_pending = 1'b0;
  bit  change_logging = 1'b0;
  int  off_edge_changes = 0;

  always @(tr_valid or tr_chan or tr_i or tr_q or tr_header_mode or tr_lock or tr_frame_start) begin
    if (change_logging) begin
      if (change_times.size() == 0 || change_times[$] != $realtime)
        change_times.push_back($realtime);
    end
    if (sampling_by_change && !change_pending) begin
      change_pending = 1'b1;
      #0.01;
      change_pending = 1'b0;
      if (tr_valid === 1'b1)
        take_sample();
      else if (pending_b_channel >= 0) begin
        fail($sformatf("sample b of channel %0d did not follow its sample a at the next pulse",
                       pending_b_channel));
        pending_b_channel = -1;
      end
    end
  end

  // ==========================================================================
  // Channelizer drive
  // ==========================================================================
  real first_offer_time = -1.0;
  real last_offer_time  = -1.0;
  longint offered_samples = 0;

  task automatic drive_idle_cycle();
    @(posedge clk_ch);
    #0.2;
    ch_valid = 1'b0;
  endtask

  task automatic drive_sample(input int channel, input logic [13:0] i_value, input logic [13:0] q_value);
    @(posedge clk_ch);
    #0.2;
    ch_valid = 1'b1;
    ch_chan  = 5'(channel);
    ch_i     = i_value;
    ch_q     = q_value;
    if (first_offer_time < 0.0)
      first_offer_time = $realtime;
    last_offer_time = $realtime;
    offered_samples++;
  endtask

  task automatic send_id_pair(input int channel);
    int a, b;
    a = new_id(channel, 1'b0, 1'b0);
    drive_sample(channel, 14'(id_i(a)), 14'(id_q(a)));
    id_time[a] = $realtime;
    b = new_id(channel, 1'b1, 1'b0);
    drive_sample(channel, 14'(id_i(b)), 14'(id_q(b)));
    id_time[b] = $realtime;
  endtask

  // pairs on channels first..last in turn, rate in samples per clk_ch cycle
  task automatic send_id_burst(input int pairs, input int first_channel, input int last_channel,
                               input real rate, input bit trailing_idle = 1'b1);
    real credit;
    int  channel;
    credit  = 0.0;
    channel = first_channel;
    /* verilator unroll_disable */
    for (int n = 0; n < pairs; n++) begin
      /* verilator unroll_disable */
      for (int half = 0; half < 2; half++) begin
        credit += rate;
        while (credit < 1.0) begin
          drive_idle_cycle();
          credit += rate;
        end
        credit -= 1.0;
        if (half == 0) begin
          int a;
          a = new_id(channel, 1'b0, 1'b0);
          drive_sample(channel, 14'(id_i(a)), 14'(id_q(a)));
          id_time[a] = $realtime;
        end else begin
          int b;
          b = new_id(channel, 1'b1, 1'b0);
          drive_sample(channel, 14'(id_i(b)), 14'(id_q(b)));
          id_time[b] = $realtime;
        end
      end
      channel = (channel == last_channel) ? first_channel : channel + 1;
    end
    if (trailing_idle)
      drive_idle_cycle();
  endtask

  // whole pairs on all channels in turn, one sample every other clk_ch cycle
  bit id_stream_on  = 1'b0;
  bit id_streaming  = 1'b0;

  task automatic stream_id_pairs();
    int channel;
    channel      = 0;
    id_streaming = 1'b1;
    while (id_stream_on) begin
      int a, b;
      drive_idle_cycle();
      a = new_id(channel, 1'b0, 1'b0);
      drive_sample(channel, 14'(id_i(a)), 14'(id_q(a)));
      id_time[a] = $realtime;
      drive_idle_cycle();
      b = new_id(channel, 1'b1, 1'b0);
      drive_sample(channel, 14'(id_i(b)), 14'(id_q(b)));
      id_time[b] = $realtime;
      channel = (channel + 1) % 32;
    end
    drive_idle_cycle();
    id_streaming = 1'b0;
  endtask

  task automatic stop_id_stream();
    id_stream_on = 1'b0;
    wait (!id_streaming);
  endtask

  // A sample b whose sample a came before from_time may have lost its pair to
  // the closed port.
  function automatic int undelivered_since(input real from_time, input string what);
    int missing;
    missing = 0;
    /* verilator unroll_disable */
    for (int id = 0; id < next_id; id++)
      if (!id_free[id] && id_time[id] >= from_time && !id_delivered[id] &&
          !(id_second[id] && id > 0 && id_time[id - 1] < from_time)) begin
        if (missing < 5)
          fail($sformatf("%s: sample %0d of channel %0d offered at %0.3f ns was not delivered",
                         what, id, id_channel[id], id_time[id]));
        missing++;
      end
    return missing;
  endfunction

  // ==========================================================================
  // Case player
  // ==========================================================================
  bit  play_pause_request = 1'b0;
  bit  play_paused        = 1'b0;
  bit  play_stop_request  = 1'b0;
  bit  play_busy          = 1'b0;
  bit  play_retime        = 1'b0;
  real play_rate          = 0.0;
  int  play_index         = 0;
  int  line_parity   [32];
  int  odd_channels       = 0;
  bit  skip_to_a     [32];
  bit  watch_first_a [32];
  logic [27:0] first_a_offered [32];
  logic [27:0] first_b_offered [32];
  int  first_offered_count [32];
  real first_offered_time  [32];

  function automatic void player_clear();
    /* verilator unroll_disable */
    foreach (line_parity[c]) begin
      line_parity[c]         = 0;
      skip_to_a[c]           = 1'b0;
      watch_first_a[c]       = 1'b0;
      first_offered_count[c] = 0;
    end
    odd_channels       = 0;
    play_pause_request = 1'b0;
    play_stop_request  = 1'b0;
    first_offer_time   = -1.0;
    last_offer_time    = -1.0;
    offered_samples    = 0;
  endfunction

  function automatic void count_line(input int channel);
    line_parity[channel] ^= 1;
    if (line_parity[channel] != 0)
      odd_channels++;
    else
      odd_channels--;
  endfunction

  task automatic play_stimulus(input int first, input int last);
    real credit;
    credit    = 0.0;
    play_busy = 1'b1;
    /* verilator unroll_disable */
    for (int n = first; n < last && !play_stop_request; n++) begin
      logic [47:0] line;
      int          channel;
      line    = stimulus[n];
      channel = int'(line[36:32]);

      // pauses only where no channel holds half a pair
      if (play_pause_request && odd_channels == 0) begin
        drive_idle_cycle();
        play_paused = 1'b1;
        wait (!play_pause_request);
        play_paused = 1'b0;
        if (play_stop_request)
          break;
      end

      if (skip_to_a[channel]) begin
        skip_to_a[channel] = 1'b0;
        if (line_parity[channel] != 0) begin
          count_line(channel);
          play_index = n + 1;
          continue;
        end
      end

      if (play_retime) begin
        credit += play_rate;
        while (credit < 1.0) begin
          drive_idle_cycle();
          credit += play_rate;
        end
        credit -= 1.0;
      end else begin
        repeat (int'(line[47:40])) drive_idle_cycle();
      end
      drive_sample(channel, line[29:16], line[13:0]);

      if (watch_first_a[channel]) begin
        if (first_offered_count[channel] == 0) begin
          first_a_offered[channel]    = {line[29:16], line[13:0]};
          first_offered_time[channel] = $realtime;
        end else if (first_offered_count[channel] == 1)
          first_b_offered[channel] = {line[29:16], line[13:0]};
        first_offered_count[channel]++;
      end

      count_line(channel);
      play_index = n + 1;
    end
    drive_idle_cycle();
    play_busy = 1'b0;
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================
  task automatic wait_smp_cycles(input int cycles);
    repeat (cycles) @(posedge clk_smp);
  endtask

  task automatic wait_ch_cycles(input int cycles);
    repeat (cycles) @(posedge clk_ch);
  endtask

  // both resets, released at fixed phases, then the clear pass and the port reopening
  task automatic full_reset();
    rst_smp_n = 1'b0;
    rst_ch_n  = 1'b0;
    ch_valid  = 1'b0;
    #10.0;
    @(posedge clk_ch);
    #0.3;
    rst_ch_n = 1'b1;
    @(posedge clk_smp);
    #0.4;
    rst_smp_n = 1'b1;
    wait_smp_cycles(SMP_REOPEN_CYCLES + 5);
  endtask

  task automatic pulse_smp_reset(input real width);
    rst_smp_n = 1'b0;
    #(width);
    rst_smp_n = 1'b1;
  endtask

  // waits until no sample has left for the given number of cycles
  task automatic drain(input int quiet_cycles, input int limit_cycles);
    longint last_count;
    int     quiet;
    int     spent;
    quiet      = 0;
    spent      = 0;
    last_count = delivered_samples;
    while (quiet < quiet_cycles && spent < limit_cycles) begin
      @(posedge clk_smp);
      spent++;
      if (delivered_samples != last_count) begin
        quiet      = 0;
        last_count = delivered_samples;
      end else
        quiet++;
    end
    if (quiet < quiet_cycles)
      fail($sformatf("outputs still running %0d cycles after the last input", limit_cycles));
  endtask

  task automatic read_channel_status(input int channel, output logic [31:0] value);
    reg_read(ADDR_CH_STATUS + 8'(channel), value);
  endtask

  // per-channel count, final registers and error counters after a case
  task automatic check_case_end(input string label, input bit check_counters);
    logic [31:0] value;
    /* verilator unroll_disable */
    for (int c = 0; c < 32; c++)
      if (model_taken[c] != expected_total[c])
        fail($sformatf("%s: channel %0d delivered %0d of the model's %0d samples",
                       label, c, model_taken[c], expected_total[c]));
    /* verilator unroll_disable */
    for (int c = 0; c < 32; c++) begin
      reg_read(ADDR_CH_STATUS + 8'(c), value);
      if (value !== final_words[c][63:32])
        fail($sformatf("%s: CH_STATUS of channel %0d is %08h, model %08h",
                       label, c, value, final_words[c][63:32]));
      reg_read(ADDR_CH_FREQ + 8'(c), value);
      if (value !== final_words[c][31:0])
        fail($sformatf("%s: CH_FREQ of channel %0d is %08h, model %08h",
                       label, c, value, final_words[c][31:0]));
    end
    if (check_counters) begin
      reg_read(ADDR_STATUS, value);
      if (value[0] !== 1'b0)
        fail($sformatf("%s: STATUS overflow bit set", label));
      expect_reg(ADDR_LOST, 32'd0, {label, ": LOST"});
      expect_reg(ADDR_PAIRS, 32'(expected_count / 2), {label, ": PAIRS"});
    end
  endtask

  // every channel of the case ends in TRACK with lock, as the model says
  task automatic check_case_locked(input string label);
    /* verilator unroll_disable */
    for (int c = 0; c < 32; c++)
      if (channel_active[c]) begin
        logic [31:0] word;
        word = final_words[c][63:32];
        if (status_state(word) != STATE_TRACK || word[5] !== 1'b1)
          fail($sformatf("%s: channel %0d does not end in TRACK with lock in the model (CH_STATUS %08h)",
                         label, c, word));
      end
  endtask

  // plays a loaded case from a clean start and compares it with the model
  task automatic run_case(input string label, input bit retime, input real rate);
    full_reset();
    scoreboard_clear(CHECK_MODEL);
    player_clear();
    apply_config();
    play_retime = retime;
    play_rate   = rate;
    play_stimulus(0, stimulus_count);
    drain(400, 20000);
    check_case_end(label, 1'b1);
  endtask

  // ==========================================================================
  // Header slot ownership
  // ==========================================================================
  // Two reads of one owner bracket the reads of the others, so a slot seen
  // twice in one round is owned twice and not handed over in between.
  task automatic check_slot_owners(input string label, output int capture_count, output int sweep_count);
    logic [31:0] first_read  [32];
    logic [31:0] second_read [32];
    int          order [$];
    capture_count = 0;
    sweep_count   = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < 32; c++)
      if (channel_active[c]) begin
        order.push_back(c);
        read_channel_status(c, first_read[c]);
      end
    /* verilator unroll_disable */
    foreach (order[n])
      read_channel_status(order[n], second_read[order[n]]);
    /* verilator unroll_disable */
    foreach (order[n]) begin
      int owner, owner_state;
      owner       = order[n];
      owner_state = status_state(first_read[owner]);
      if (owner_state == STATE_CAPTURE)
        capture_count++;
      if (owner_state == STATE_SWEEP)
        sweep_count++;
      if ((owner_state == STATE_CAPTURE || owner_state == STATE_SWEEP) &&
          (status_state(second_read[owner]) == STATE_CAPTURE || status_state(second_read[owner]) == STATE_SWEEP) &&
          first_read[owner][8:7] == second_read[owner][8:7]) begin
        /* verilator unroll_disable */
        foreach (order[m]) begin
          int other;
          logic [31:0] seen;
          other = order[m];
          if (other == owner)
            continue;
          seen = (m > n) ? first_read[other] : second_read[other];
          if ((status_state(seen) == STATE_CAPTURE || status_state(seen) == STATE_SWEEP) &&
              seen[8:7] == first_read[owner][8:7])
            fail($sformatf("%s: header slot %0d owned by channels %0d and %0d at once",
                           label, first_read[owner][8:7], owner, other));
        end
      end
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    longint window_start_cycle, window_end_cycle, window_start_samples, window_samples;
    real    figure;
    if (!load_case("workload"))
      return;
    full_reset();
    scoreboard_clear(CHECK_MODEL);
    player_clear();
    apply_config();
    play_retime = 1'b0;

    fork
      play_stimulus(0, stimulus_count);
      begin
        wait (first_offer_time >= 0.0);
        window_start_cycle   = smp_cycle;
        window_start_samples = delivered_samples;
        wait (!play_busy);
        window_end_cycle = smp_cycle;
        window_samples   = delivered_samples - window_start_samples;
      end
    join

    drain(400, 20000);
    check_case_end("workload", 1'b1);
    note($sformatf("offered %0d samples over %0d clk_smp cycles (%0.1f per 1000)", offered_samples,
                   window_end_cycle - window_start_cycle,
                   1000.0 * offered_samples / (window_end_cycle - window_start_cycle)));
    figure = 1000.0 * window_samples / (window_end_cycle - window_start_cycle);
    if (model_mismatches == 0 && error_count == 0)
      $display("FIGURE samples_per_kcycle %0.1f", figure);
    else
      fail("samples lost or wrong, so no throughput figure is given");
  endtask

  // ==========================================================================
  // Sweep of near ties
  // ==========================================================================
  // Periodic random QPSK makes the autocorrelator detect a header of that
  // period, and its captured PN part correlates about equally with every
  // hypothesis. A constant input gives steps k and -k metrics that differ by
  // rounding alone. The bench computes the sweep of the captured samples
  // itself, so a small error in any lane or in the header store changes the
  // chosen step or phase.
  localparam real PI = 3.14159265358979323846;
  localparam int  TIE_CHANNELS = 4;

  int  cos8 [256];
  int  sin8 [256];
  bit  chips420 [255];
  bit  chips945 [511];
  int  tie_channel   [TIE_CHANNELS];
  int  tie_period    [TIE_CHANNELS];
  real tie_amplitude [TIE_CHANNELS];
  real tie_rotation  [TIE_CHANNELS];
  int  tie_symbol    [TIE_CHANNELS];
  int  tie_sign_i    [TIE_CHANNELS][511];
  int  tie_sign_q    [TIE_CHANNELS][511];
  bit  tie_sending   = 1'b0;

  function automatic void build_sweep_tables();
    logic [8:0] state;
    /* verilator unroll_disable */
    for (int a = 0; a < 256; a++) begin
      cos8[a] = int'($floor(255.0 * $cos(2.0 * PI * a / 256.0) + 0.5));
      sin8[a] = int'($floor(255.0 * $sin(2.0 * PI * a / 256.0) + 0.5));
    end
    state = 9'd1;
    /* verilator unroll_disable */
    for (int n = 0; n < 255; n++) begin
      chips420[n] = state[0];
      state       = {1'b0, state[0] ^ state[2] ^ state[3] ^ state[4], state[7:1]};
    end
    state = 9'd1;
    /* verilator unroll_disable */
    for (int n = 0; n < 511; n++) begin
      chips945[n] = state[0];
      state       = {state[0] ^ state[4], state[8:1]};
    end
  endfunction

  function automatic int floor_divide(input int numerator, input int denominator);
    if (numerator >= 0)
      return numerator / denominator;
    return -((-numerator + denominator - 1) / denominator);
  endfunction

  // one hypothesis over the captured samples of a channel
  function automatic longint tie_metric(input int channel, input int k, input int d, input bit long_header);
    int     pn_length, step, phase, a, chip_sign;
    longint u, v, acc_i, acc_q;
    pn_length = long_header ? 511 : 255;
    step      = floor_divide(2 * k * 65536 + pn_length, 2 * pn_length);
    phase     = 0;
    acc_i     = 0;
    acc_q     = 0;
    /* verilator unroll_disable */
    for (int n = 0; n < pn_length; n++) begin
      a         = (phase >> 8) & 255;
      chip_sign = (long_header ? chips945[(n + d + pn_length) % pn_length]
                               : chips420[(n + d + pn_length) % pn_length]) ? -1 : 1;
      u         = chip_sign * (header_i[channel][n] + header_q[channel][n]);
      v         = chip_sign * (header_q[channel][n] - header_i[channel][n]);
      acc_i    += (u * cos8[a] + v * sin8[a]) >>> 8;
      acc_q    += (v * cos8[a] - u * sin8[a]) >>> 8;
      phase     = (phase + step) & 32'h0000_FFFF;
    end
    return ((acc_i < 0) ? -acc_i : acc_i) + ((acc_q < 0) ? -acc_q : acc_q);
  endfunction

  // first greatest metric in the order (d, k)
  function automatic void tie_sweep(input int channel, input bit long_header, output int best_k, output int best_d);
    int     limit;
    longint metric, best_metric;
    limit       = long_header ? 21 : 11;
    best_metric = -1;
    best_k      = 0;
    best_d      = 0;
    /* verilator unroll_disable */
    for (int d = -2; d <= 2; d++) begin
      /* verilator unroll_disable */
      for (int k = -limit; k <= limit; k++) begin
        metric = tie_metric(channel, k, d, long_header);
        if (metric > best_metric) begin
          best_metric = metric;
          best_k      = k;
          best_d      = d;
        end
      end
    end
  endfunction

  function automatic void tie_stream(input int index, input int channel, input int period, input real amplitude,
                                     input real rotation, input int seed, input bit constant);
    logic [31:0] state;
    tie_channel[index]   = channel;
    tie_period[index]    = period;
    tie_amplitude[index] = amplitude;
    tie_rotation[index]  = rotation;
    tie_symbol[index]    = 0;
    state                = 32'(seed);
    /* verilator unroll_disable */
    for (int n = 0; n < period; n++) begin
      state                = state * 32'd1103515245 + 32'd12345;
      tie_sign_i[index][n] = (state[16] && !constant) ? -1 : 1;
      tie_sign_q[index][n] = (state[17] && !constant) ? -1 : 1;
    end
  endfunction

  function automatic logic [27:0] tie_sample(input int index, input real time_in_symbols);
    int  n;
    real angle, value_i, value_q;
    n       = int'($floor(time_in_symbols)) % tie_period[index];
    angle   = 2.0 * PI * tie_rotation[index] * time_in_symbols;
    value_i = tie_amplitude[index] * (tie_sign_i[index][n] * $cos(angle) - tie_sign_q[index][n] * $sin(angle));
    value_q = tie_amplitude[index] * (tie_sign_i[index][n] * $sin(angle) + tie_sign_q[index][n] * $cos(angle));
    return {14'(int'($floor(value_i + 0.5))), 14'(int'($floor(value_q + 0.5)))};
  endfunction

  function automatic bit tie_running(input int index);
    return tie_start_count[tie_channel[index]] < 2 && tie_symbol[index] < 3 * 4725;
  endfunction

  // each channel runs until the pair that applies its sweep result has left
  task automatic send_tie_traffic();
    real credit, rate;
    int  active;
    credit = 0.0;
    do begin
      active = 0;
      /* verilator unroll_disable */
      for (int j = 0; j < TIE_CHANNELS; j++)
        if (tie_running(j))
          active++;
      // one channel alone may use only every second slot
      rate = (active >= 2) ? 0.62 : 0.3;
      /* verilator unroll_disable */
      for (int j = 0; j < TIE_CHANNELS; j++)
        if (tie_running(j)) begin
          logic [27:0] value;
          /* verilator unroll_disable */
          for (int half = 0; half < 2; half++) begin
            credit += rate;
            while (credit < 1.0) begin
              drive_idle_cycle();
              credit += rate;
            end
            credit -= 1.0;
            value = tie_sample(j, real'(tie_symbol[j]) + 0.5 * half);
            drive_sample(tie_channel[j], value[27:14], value[13:0]);
          end
          tie_symbol[j]++;
        end
    end while (active > 0);
    drive_idle_cycle();
    tie_sending = 1'b0;
  endtask

  task automatic run_sweep_ties();
    logic [31:0] frequency_before [TIE_CHANNELS];
    logic [31:0] slot_before      [TIE_CHANNELS];
    logic [31:0] word;

    full_reset();
    scoreboard_clear(CHECK_NONE);
    player_clear();
    build_sweep_tables();
    tie_stream(0, 3,  255, 3000.0,  0.0,   11, 1'b0);
    tie_stream(1, 10, 255, 2000.0,  0.0,   22, 1'b1);
    tie_stream(2, 17, 511, 3400.0, -0.021, 33, 1'b0);
    tie_stream(3, 28, 255, 2150.0,  0.0,   44, 1'b1);
    /* verilator unroll_disable */
    for (int j = 0; j < TIE_CHANNELS; j++)
      tie_watch[tie_channel[j]] = 1'b1;

    tie_sending = 1'b1;
    fork
      send_tie_traffic();
      begin
        // frequency and slot while the sweep is pending
        /* verilator unroll_disable */
        for (int j = 0; j < TIE_CHANNELS; j++) begin
          int channel;
          channel = tie_channel[j];
          while (tie_sending && (tie_start_count[channel] < 1 ||
                                 tie_pairs[channel] < tie_first_start[channel] + mode_preamble(tie_mode[channel]) +
                                                      mode_pn_length(tie_mode[channel]) + 8))
            @(posedge clk_smp);
          read_channel_status(channel, slot_before[j]);
          reg_read(ADDR_CH_FREQ + 8'(channel), frequency_before[j]);
          if (status_state(slot_before[j]) != STATE_SWEEP || slot_before[j][4:3] !== tie_mode[channel])
            fail($sformatf("sweep ties: channel %0d reads CH_STATUS %08h after its capture, not SWEEP in mode %0b",
                           channel, slot_before[j], tie_mode[channel]));
        end
      end
    join
    drain(200, 5000);

    /* verilator unroll_disable */
    for (int j = 0; j < TIE_CHANNELS; j++) begin
      int          channel, best_k, best_d, frame_length, after, expected_pos;
      int          multiplier, difference;
      bit          long_header;
      logic [31:0] frequency;
      channel      = tie_channel[j];
      long_header  = (tie_mode[channel] == 2'b10);
      frame_length = mode_frame_length(tie_mode[channel]);
      if (tie_mode[channel] !== ((tie_period[j] == 511) ? 2'b10 : 2'b01))
        fail($sformatf("sweep ties: channel %0d with period %0d detected mode %0b", channel, tie_period[j],
                       tie_mode[channel]));
      if (tie_start_count[channel] < 2) begin
        fail($sformatf("sweep ties: channel %0d showed %0d frame starts, not two", channel, tie_start_count[channel]));
        continue;
      end
      if (tie_second_start[channel] - tie_first_start[channel] != frame_length)
        fail($sformatf("sweep ties: channel %0d frame starts %0d pairs apart, not %0d", channel,
                       tie_second_start[channel] - tie_first_start[channel], frame_length));

      // Without rotation every product x(t) x*(t - 255) is |x|^2, so C420
      // grows until symbol 419, the peak stays there and the first frame
      // start falls one frame after symbol 0.
      if (!long_header && tie_rotation[j] == 0.0 && tie_first_start[channel] != frame_length)
        fail($sformatf("sweep ties: channel %0d without rotation showed its first frame start at pair %0d, not %0d",
                       channel, tie_first_start[channel], frame_length));

      tie_sweep(channel, long_header, best_k, best_d);
      after        = tie_pairs[channel] - tie_second_start[channel] - 1;
      expected_pos = (best_d + 1 + after + frame_length) % frame_length;
      read_channel_status(channel, word);
      reg_read(ADDR_CH_FREQ + 8'(channel), frequency);
      note($sformatf("sweep ties: channel %0d %s, bench sweep k %0d d %0d, CH_STATUS %08h CH_FREQ %08h",
                     channel, long_header ? "PN945" : "PN420", best_k, best_d, word, frequency));
      if (status_state(word) != STATE_TRACK || word[4:3] !== tie_mode[channel] || word[6:5] !== 2'b00 ||
          word[8:7] !== slot_before[j][8:7] || int'(word[21:9]) != expected_pos)
        fail($sformatf("sweep ties: channel %0d CH_STATUS %08h, expected TRACK, slot %0d, frame_pos %0d from d %0d",
                       channel, word, slot_before[j][8:7], expected_pos, best_d));

      // each header pair in TRACK moves F by at most one
      multiplier = long_header ? 16416 : 32896;
      difference = int'($signed(24'(frequency - frequency_before[j] - 32'(best_k * multiplier))));
      if (difference > after || difference < -after)
        fail($sformatf("sweep ties: channel %0d went from F %0d to %0d, not step k %0d (%0d per step)", channel,
                       int'($signed(frequency_before[j])), int'($signed(frequency)), best_k, multiplier));
    end
    expect_reg(ADDR_STATUS, 32'd0, "sweep ties: STATUS with the slots freed");
  endtask

  // ==========================================================================
  // Sweep result on the frame start
  // ==========================================================================
  // The target's sweep waits behind the lead's and ends as the target reaches
  // frame_pos 0. The target's frame_pos 0 pair is then held back and offered
  // at a fixed cycle after the reset release, found in simulation, so that it
  // is decided in the very cycle in which its sweep result is written. The
  // acq420 run starts with this part so that nothing before it moves that
  // cycle; a change to the traffic below needs the cycle found again.
  localparam int RACE_LEAD_PAIRS  = 2600;
  localparam int RACE_OFFER_CYCLE = 76246;

  // pairs of streams first..last in turn, rate in samples per clk_ch cycle
  task automatic send_stream_pairs(input int first, input int last, input real rate, inout real credit);
    logic [27:0] value;
    /* verilator unroll_disable */
    for (int j = first; j <= last; j++) begin
      /* verilator unroll_disable */
      for (int half = 0; half < 2; half++) begin
        credit += rate;
        while (credit < 1.0) begin
          drive_idle_cycle();
          credit += rate;
        end
        credit -= 1.0;
        value = tie_sample(j, real'(tie_symbol[j]) + 0.5 * half);
        drive_sample(tie_channel[j], value[27:14], value[13:0]);
      end
      tie_symbol[j]++;
    end
  endtask

  task automatic run_sweep_race();
    int          lead, target, frame_length, best_k, best_d, difference;
    real         credit;
    logic [31:0] word, frequency_before, frequency;

    full_reset();
    scoreboard_clear(CHECK_NONE);
    player_clear();
    build_sweep_tables();
    tie_stream(0, 9,  511, 3400.0, -0.021, 55, 1'b0);
    tie_stream(1, 22, 511, 3000.0,  0.013, 66, 1'b0);
    lead   = tie_channel[0];
    target = tie_channel[1];
    tie_watch[target] = 1'b1;
    frame_length      = mode_frame_length(2'b10);

    // lead alone, then both up to the target's frame_pos 0
    credit = 0.0;
    /* verilator unroll_disable */
    for (int n = 0; n < RACE_LEAD_PAIRS; n++)
      send_stream_pairs(0, 0, 0.3, credit);
    while (tie_start_count[target] < 1 || tie_symbol[1] < tie_first_start[target] + frame_length)
      send_stream_pairs(0, 1, 0.62, credit);
    drive_idle_cycle();

    // frequency in SWEEP
    read_channel_status(target, word);
    reg_read(ADDR_CH_FREQ + 8'(target), frequency_before);
    if (status_state(word) != STATE_SWEEP || word[4:3] !== 2'b10)
      fail($sformatf("sweep race: channel %0d reads CH_STATUS %08h before its frame_pos 0 pair, not SWEEP in PN945",
                     target, word));
    if (smp_cycle - smp_release_cycle >= RACE_OFFER_CYCLE)
      fail($sformatf("sweep race: channel %0d was ready for its frame_pos 0 pair at cycle %0d, after the offer cycle %0d",
                     target, smp_cycle - smp_release_cycle, RACE_OFFER_CYCLE));

    // frame_pos 0 pair
    while (smp_cycle - smp_release_cycle < RACE_OFFER_CYCLE)
      @(posedge clk_smp);
    credit = 0.0;
    send_stream_pairs(1, 1, 1.0, credit);
    drive_idle_cycle();
    drain(200, 5000);

    // step k of the captured header, applied in full
    tie_sweep(target, 1'b1, best_k, best_d);
    read_channel_status(target, word);
    reg_read(ADDR_CH_FREQ + 8'(target), frequency);
    note($sformatf("sweep race: channel %0d after lead channel %0d, bench sweep k %0d d %0d, CH_STATUS %08h, CH_FREQ %08h from %08h",
                   target, lead, best_k, best_d, word, frequency, frequency_before));
    if (best_k == 0)
      fail($sformatf("sweep race: channel %0d sweeps to step 0, which leaves the frequency as it was", target));
    if (status_state(word) != STATE_TRACK || int'(word[21:9]) != (best_d + 1 + frame_length) % frame_length)
      fail($sformatf("sweep race: channel %0d CH_STATUS %08h after its frame_pos 0 pair, expected TRACK at frame_pos %0d",
                     target, word, (best_d + 1 + frame_length) % frame_length));
    difference = int'($signed(24'(frequency - frequency_before - 32'(best_k * 16416))));
    if (difference != 0)
      fail($sformatf("sweep race: channel %0d went from F %0d in SWEEP to %0d in TRACK, %0d off step k %0d (16416 per step)",
                     target, int'($signed(frequency_before)), int'($signed(frequency)), difference, best_k));
  endtask

  // ==========================================================================
  // Runs: acquisition and slip
  // ==========================================================================
  // With +same_channel_runs the case is played in runs of two pairs per
  // channel at 1% above nominal, an order in which no channel has more than
  // two of any four consecutive pairs, which the block sustains. The model
  // holds because each channel keeps its own order and the header slots are
  // claimed hundreds of pairs apart.
  bit same_channel_runs = 1'b0;

  function automatic bit arrange_same_channel_runs(input string name);
    logic [47:0] lines [32][$];
    bit          seen [32];
    int          order [$];
    int          taken, run_length, longest_run, behind_own, previous_channel;
    bit          left;

    // lines by channel
    /* verilator unroll_disable */
    for (int n = 0; n < stimulus_count; n++) begin
      int channel;
      channel = int'(stimulus[n][36:32]);
      if (!seen[channel]) begin
        seen[channel] = 1'b1;
        order.push_back(channel);
      end
      lines[channel].push_back(stimulus[n]);
    end
    /* verilator unroll_disable */
    foreach (order[k])
      if (lines[order[k]].size() % 2 != 0) begin
        fail($sformatf("case %s: channel %0d has an odd number of samples and cannot be played in pairs",
                       name, order[k]));
        return 1'b0;
      end

    // two pairs of each channel in turn
    taken = 0;
    do begin
      left = 1'b0;
      /* verilator unroll_disable */
      foreach (order[k]) begin
        /* verilator unroll_disable */
        for (int line = 0; line < 4 && lines[order[k]].size() > 0; line++)
          stimulus[taken++] = lines[order[k]].pop_front();
        if (lines[order[k]].size() > 0)
          left = 1'b1;
      end
    end while (left);

    // runs as played
    run_length       = 0;
    longest_run      = 0;
    behind_own       = 0;
    previous_channel = -1;
    /* verilator unroll_disable */
    for (int n = 0; n < taken; n += 2) begin
      int channel;
      channel = int'(stimulus[n][36:32]);
      if (channel == previous_channel) begin
        run_length++;
        behind_own++;
      end else
        run_length = 1;
      if (run_length > longest_run)
        longest_run = run_length;
      previous_channel = channel;
    end
    if (taken != stimulus_count || longest_run != 2) begin
      fail($sformatf("case %s: arranged %0d of %0d samples with a longest same-channel run of %0d pairs, not 2",
                     name, taken, stimulus_count, longest_run));
      return 1'b0;
    end
    note($sformatf("case %s in same-channel runs: %0d of %0d pairs right behind a pair of their channel",
                   name, behind_own, taken / 2));
    return 1'b1;
  endfunction

  task automatic run_model_case(input string name, input bit need_lock);
    if (!load_case(name))
      return;
    load_summary_offsets(name);
    if (need_lock)
      check_case_locked(name);
    if (same_channel_runs) begin
      if (!arrange_same_channel_runs(name))
        return;
      run_case({name, " in same-channel runs"}, 1'b1, NOMINAL_PER_CH_CYCLE * 1.01);
    end else
      run_case(name, 1'b0, 0.0);
    if (need_lock) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 32; c++)
        if (channel_active[c] && last_lock[c] !== 1'b1)
          fail($sformatf("%s: channel %0d last left without tr_lock", name, c));
      check_offsets(name);
    end
  endtask

  // Two cases on disjoint channels in one stream. Each channel of the lead
  // case sends lead_pairs pairs before the other case joins pair by pair, so
  // that no channel waits for a header slot and the model holds for both.
  // Channels of both header modes then follow each other slot by slot.
  function automatic bit merge_cases(input string lead, input string other, input int lead_pairs);
    logic [47:0] lead_lines     [$];
    logic [47:0] other_lines    [$];
    logic [47:0] lead_expected  [$];
    logic [63:0] lead_final     [32];
    bit          lead_active    [32];
    int          lead_channels, taken;
    if (!load_case(lead))
      return 1'b0;
    if (config_count != 0) begin
      fail($sformatf("case %s writes registers and cannot be merged", lead));
      return 1'b0;
    end
    /* verilator unroll_disable */
    for (int n = 0; n < stimulus_count; n++)
      lead_lines.push_back(stimulus[n]);
    /* verilator unroll_disable */
    for (int n = 0; n < expected_count; n++)
      lead_expected.push_back(expected[n]);
    lead_channels = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < 32; c++) begin
      lead_final[c]  = final_words[c];
      lead_active[c] = channel_active[c];
      if (channel_active[c])
        lead_channels++;
    end
    load_summary_offsets(lead);

    if (!load_case(other))
      return 1'b0;
    load_summary_offsets(other, 1'b1);
    /* verilator unroll_disable */
    for (int c = 0; c < 32; c++)
      if (lead_active[c] && channel_active[c]) begin
        fail($sformatf("cases %s and %s share channel %0d", lead, other, c));
        return 1'b0;
      end
    /* verilator unroll_disable */
    for (int n = 0; n < stimulus_count; n++)
      other_lines.push_back(stimulus[n]);

    // stimulus, lines of one pair stay together
    taken = 0;
    /* verilator unroll_disable */
    for (int n = 0; n < 2 * lead_channels * lead_pairs && lead_lines.size() > 0; n++)
      stimulus[taken++] = lead_lines.pop_front();
    while (lead_lines.size() > 0 || other_lines.size() > 0) begin
      if (other_lines.size() > 0) begin
        stimulus[taken++] = other_lines.pop_front();
        stimulus[taken++] = other_lines.pop_front();
      end
      if (lead_lines.size() > 0) begin
        stimulus[taken++] = lead_lines.pop_front();
        stimulus[taken++] = lead_lines.pop_front();
      end
    end
    stimulus_count = taken;

    // expected outputs and final state, channel by channel
    /* verilator unroll_disable */
    for (int n = expected_count - 1; n >= 0; n--)
      expected[n + lead_expected.size()] = expected[n];
    /* verilator unroll_disable */
    foreach (lead_expected[n])
      expected[n] = lead_expected[n];
    expected_count += lead_expected.size();
    /* verilator unroll_disable */
    for (int c = 0; c < 32; c++)
      if (lead_active[c])
        final_words[c] = lead_final[c];
    if (!index_expected({lead, " with ", other}))
      return 1'b0;
    note($sformatf("cases %s and %s merged: %0d input samples, %0d output samples", lead, other,
                   stimulus_count, expected_count));
    return 1'b1;
  endfunction

  task automatic run_merged_cases(input string lead, input string other, input int lead_pairs);
    string label;
    label = {lead, " with ", other};
    if (!merge_cases(lead, other, lead_pairs))
      return;
    check_case_locked(label);
    run_case(label, 1'b1, 0.6);
    /* verilator unroll_disable */
    for (int c = 0; c < 32; c++)
      if (channel_active[c] && last_lock[c] !== 1'b1)
        fail($sformatf("%s: channel %0d last left without tr_lock", label, c));
    check_offsets(label);
  endtask

  task automatic run_slip();
    if (!load_case("slip"))
      return;
    check_case_locked("slip");
    run_case("slip", 1'b0, 0.0);
    /* verilator unroll_disable */
    for (int c = 0; c < 32; c++)
      if (channel_active[c] && (lock_drops[c] != 0 || last_lock[c] !== 1'b1))
        fail($sformatf("slip: tr_lock of channel %0d fell %0d times after it first rose", c, lock_drops[c]));
    run_slip_behind();
  endtask

  task automatic invert_pair(input int pair);
    stimulus[2 * pair][29:16]     = -stimulus[2 * pair][29:16];
    stimulus[2 * pair][13:0]      = -stimulus[2 * pair][13:0];
    stimulus[2 * pair + 1][29:16] = -stimulus[2 * pair + 1][29:16];
    stimulus[2 * pair + 1][13:0]  = -stimulus[2 * pair + 1][13:0];
  endtask

  // PN part of the header judged at judged_pair, every nth symbol inverted
  task automatic invert_every(input int judged_pair, input int pn_length, input int every);
    /* verilator unroll_disable */
    for (int pair = judged_pair - pn_length + 1; pair <= judged_pair; pair++)
      if (pair % every == 0)
        invert_pair(pair);
  endtask

  // PN part of a header that arrives one symbol late, with symbols inverted
  // until the early count is the pass count. Half are taken where the early
  // and on-time chips agree and half where they differ, so the phase detector
  // stays balanced.
  task automatic invert_to_pass(input int judged_pair, input int pn_length);
    int same_left, differ_left;
    bit early_chip, ontime_chip;
    same_left   = (pn_length - ((pn_length == 511) ? 318 : 158)) / 2;
    differ_left = pn_length - ((pn_length == 511) ? 318 : 158) - same_left;
    /* verilator unroll_disable */
    for (int n = 0; n < pn_length; n++) begin
      early_chip  = (pn_length == 511) ? chips945[(n + pn_length - 1) % pn_length]
                                       : chips420[(n + pn_length - 1) % pn_length];
      ontime_chip = (pn_length == 511) ? chips945[n] : chips420[n];
      if (early_chip == ontime_chip && same_left > 0) begin
        invert_pair(judged_pair - pn_length + 1 + n);
        same_left--;
      end else if (early_chip != ontime_chip && differ_left > 0) begin
        invert_pair(judged_pair - pn_length + 1 + n);
        differ_left--;
      end
    end
  endtask

  // The same case with one pair sent three times in the body after the lost
  // symbol, so that the input ends one symbol behind the frame count. The next
  // header passes on its early count and holds the position, which brings
  // frame_pos back to the model's final value of the original case. Every
  // fifth PN symbol of the first tracked header is inverted, so that it passes
  // on its on-time count alone (409 of 511), and the next header holds with an
  // early count of exactly the pass count. Only the outputs before the first
  // inverted symbol follow the model.
  localparam int SLIP_REPEAT_PAIR = 12000;

  task automatic run_slip_behind();
    int first_line, judged_pair, lock_pair, channel, pn_length;
    channel = -1;
    /* verilator unroll_disable */
    for (int c = 0; c < 32; c++)
      if (channel_active[c])
        channel = c;
    if (channel < 0 || first_lock_pair[channel] < 512) begin
      fail("slip behind: the slip case showed no locked single channel");
      return;
    end

    // the header judged by the pair before lock rose
    lock_pair   = first_lock_pair[channel];
    judged_pair = lock_pair - 1;
    pn_length   = mode_pn_length(last_mode[channel]);
    invert_every(judged_pair, pn_length, 5);

    first_line = 2 * SLIP_REPEAT_PAIR;
    /* verilator unroll_disable */
    for (int n = stimulus_count - 1; n >= first_line; n--)
      stimulus[n + 4] = stimulus[n];
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++)
      stimulus[first_line + n] = stimulus[first_line + 4 + n % 2];
    stimulus_count += 4;
    build_sweep_tables();
    invert_to_pass(judged_pair + mode_frame_length(last_mode[channel]), pn_length);

    full_reset();
    scoreboard_clear(CHECK_MODEL);
    player_clear();
    apply_config();
    model_limit[channel] = 2 * (judged_pair - pn_length + 1);
    play_retime = 1'b0;
    play_stimulus(0, stimulus_count);
    drain(400, 20000);

    /* verilator unroll_disable */
    for (int c = 0; c < 32; c++)
      if (channel_active[c]) begin
        logic [31:0] word;
        if (out_count[c] != expected_total[c] + 4)
          fail($sformatf("slip behind: channel %0d delivered %0d samples, sent %0d", c, out_count[c],
                         expected_total[c] + 4));
        if (lock_drops[c] != 0 || last_lock[c] !== 1'b1)
          fail($sformatf("slip behind: tr_lock of channel %0d fell %0d times after it first rose", c, lock_drops[c]));
        if (first_lock_pair[c] != lock_pair)
          fail($sformatf("slip behind: tr_lock of channel %0d rose at pair %0d, not %0d after the on-time count",
                         c, first_lock_pair[c], lock_pair));
        read_channel_status(c, word);
        if (word !== final_words[c][63:32])
          fail($sformatf("slip behind: CH_STATUS of channel %0d is %08h, expected %08h after a held position",
                         c, word, final_words[c][63:32]));
      end
  endtask

  // ==========================================================================
  // Run: tracking
  // ==========================================================================
  // Residual frequency error of the loop after the given number of frames in
  // TRACK, from the reset LOOP value and a noise-free input.
  localparam int  PULL_IN_FRAMES_PN420 = 30;
  localparam int  PULL_IN_FRAMES_PN945 = 15;
  localparam real PULL_IN_HZ_PN420     = 150.0;
  localparam real PULL_IN_HZ_PN945     = 40.0;

  // The first two frame starts of a channel are those of DETECTED and of the
  // SWEEP pair that enters TRACK.
  task automatic check_pull_in(input string label);
    /* verilator unroll_disable */
    for (int c = 0; c < 32; c++)
      if (summary_has_offset[c]) begin
        logic [31:0] status_word, frequency_word;
        int          frames, frames_needed;
        real         bound_hz, got_hz, error_hz, frame_rate_hz;
        frames_needed = (summary_mode[c] == 945) ? PULL_IN_FRAMES_PN945 : PULL_IN_FRAMES_PN420;
        bound_hz      = (summary_mode[c] == 945) ? PULL_IN_HZ_PN945 : PULL_IN_HZ_PN420;
        frame_rate_hz = 7.56e6 / ((summary_mode[c] == 945) ? 4725.0 : 4200.0);
        frames        = frame_starts[c] - 2;
        read_channel_status(c, status_word);
        reg_read(ADDR_CH_FREQ + 8'(c), frequency_word);
        got_hz   = real'($signed(frequency_word)) * 15.12e6 / 16777216.0;
        error_hz = got_hz - summary_offset_hz[c];
        note($sformatf("%s: channel %0d PN%0d tracks %0.1f Hz against %0.0f Hz after %0d frames in TRACK",
                       label, c, summary_mode[c], got_hz, summary_offset_hz[c], frames));
        if (status_state(status_word) != STATE_TRACK || status_word[5] !== 1'b1)
          fail($sformatf("%s: channel %0d is not locked in TRACK (CH_STATUS %08h)", label, c, status_word));
        if (frames < frames_needed)
          fail($sformatf("%s: channel %0d tracked %0d frames, fewer than the %0d that the pull-in bound needs",
                         label, c, frames, frames_needed));
        if (error_hz > bound_hz || -error_hz > bound_hz)
          fail($sformatf("%s: channel %0d CH_FREQ is %0.1f Hz off its carrier of %0.0f Hz (bound %0.0f Hz, frame rate %0.0f Hz)",
                         label, c, error_hz, summary_offset_hz[c], bound_hz, frame_rate_hz));
      end
  endtask

  task automatic run_tracking();
    run_model_case("tracking", 1'b1);
    check_pull_in("tracking");
  endtask

  // ==========================================================================
  // Run: orders
  // ==========================================================================
  task automatic run_orders();
    string names [2];
    names[0] = "order_pairs";
    names[1] = "order_roundrobin";
    /* verilator unroll_disable */
    foreach (names[n]) begin
      if (!load_case(names[n]))
        continue;
      run_case({names[n], " at 1% above nominal"}, 1'b1, NOMINAL_PER_CH_CYCLE * 1.01);
      run_case({names[n], " at nominal"}, 1'b1, NOMINAL_PER_CH_CYCLE);
    end
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================
  task automatic run_registers();
    logic [31:0] value;
    logic [7:0]  rw_address [3];
    logic [31:0] rw_mask    [3];
    logic [31:0] rw_reset   [3];
    logic [31:0] patterns   [4];
    longint      pairs_before;

    full_reset();
    scoreboard_clear(CHECK_IDS);

    // reset values
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    expect_reg(ADDR_DETECT, DETECT_RESET, "DETECT reset");
    expect_reg(ADDR_QUANT, QUANT_RESET, "QUANT reset");
    expect_reg(ADDR_LOOP, LOOP_RESET, "LOOP reset");
    expect_reg(ADDR_STATUS, 32'd0, "STATUS reset");
    expect_reg(ADDR_LOST, 32'd0, "LOST reset");
    expect_reg(ADDR_PAIRS, 32'd0, "PAIRS reset");
    /* verilator unroll_disable */
    for (int c = 0; c < 32; c++) begin
      expect_reg(ADDR_CH_STATUS + 8'(c), 32'd0, "CH_STATUS reset");
      expect_reg(ADDR_CH_FREQ + 8'(c), 32'd0, "CH_FREQ reset");
    end

    // unmapped addresses
    /* verilator unroll_disable */
    for (int a = 8'h07; a < 8'h40; a++)
      expect_reg(8'(a), 32'd0, "unmapped read");
    /* verilator unroll_disable */
    for (int a = 8'h80; a <= 8'hFF; a++)
      expect_reg(8'(a), 32'd0, "unmapped read");

    // read-write fields
    rw_address[0] = ADDR_DETECT; rw_mask[0] = DETECT_MASK; rw_reset[0] = DETECT_RESET;
    rw_address[1] = ADDR_QUANT;  rw_mask[1] = QUANT_MASK;  rw_reset[1] = QUANT_RESET;
    rw_address[2] = ADDR_LOOP;   rw_mask[2] = LOOP_MASK;   rw_reset[2] = LOOP_RESET;
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5A5_A5A5;
    patterns[3] = 32'h5A5A_5A5A;
    /* verilator unroll_disable */
    foreach (patterns[p])
      foreach (rw_address[r]) begin
        reg_write_word(rw_address[r], patterns[p] ^ (32'h0101_0101 << r));
        /* verilator unroll_disable */
        for (int check = 0; check < 3; check++)
          expect_reg(rw_address[check], (check <= r) ? ((patterns[p] ^ (32'h0101_0101 << check)) & rw_mask[check])
                                                     : (p == 0 ? rw_reset[check]
                                                               : ((patterns[p - 1] ^ (32'h0101_0101 << check)) & rw_mask[check])),
                     "read-write register");
      end

    // writes to read-only and unmapped addresses are ignored
    /* verilator unroll_disable */
    foreach (rw_address[r])
      reg_write_word(rw_address[r], rw_reset[r]);
    reg_write_word(ADDR_ID, 32'hFFFF_FFFF);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_LOST, 32'hFFFF_FFFF);
    reg_write_word(ADDR_PAIRS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_CH_STATUS + 8'd5, 32'hFFFF_FFFF);
    reg_write_word(ADDR_CH_FREQ + 8'd31, 32'hFFFF_FFFF);
    reg_write_word(8'h07, 32'hFFFF_FFFF);
    reg_write_word(8'h3F, 32'hFFFF_FFFF);
    reg_write_word(8'h81, 32'hFFFF_FFFF);
    reg_write_word(8'hC2, 32'hFFFF_FFFF);
    reg_write_word(8'hFF, 32'hFFFF_FFFF);
    expect_reg(ADDR_ID, ID_VALUE, "ID after write");
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after write");
    expect_reg(ADDR_LOST, 32'd0, "LOST after write");
    expect_reg(ADDR_PAIRS, 32'd0, "PAIRS after write");
    expect_reg(ADDR_CH_STATUS + 8'd5, 32'd0, "CH_STATUS after write");
    expect_reg(ADDR_CH_FREQ + 8'd31, 32'd0, "CH_FREQ after write");
    /* verilator unroll_disable */
    foreach (rw_address[r])
      expect_reg(rw_address[r], rw_reset[r], "read-write register after unmapped writes");
    expect_reg(8'h07, 32'd0, "unmapped after write");
    expect_reg(8'h81, 32'd0, "unmapped after write");
    expect_reg(8'hFF, 32'd0, "unmapped after write");

    // slow master: reg_ack and reg_rdata hold while reg_req stays high
    reg_raise(1'b0, ADDR_ID, 32'h0);
    reg_wait_ack(value);
    #50.0;
    if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE)
      fail("reg_ack or reg_rdata did not hold while reg_req stayed high");
    reg_lower();

    // no acknowledge without a request
    #100.0;
    if (reg_ack !== 1'b0)
      fail("reg_ack high without reg_req");

    // fastest legal master: new address as soon as reg_ack is low, 2 ns before reg_req
    /* verilator unroll_disable */
    for (int n = 0; n < 8; n++) begin
      logic [7:0] address;
      address = (n % 2 == 0) ? ADDR_ID : ADDR_LOOP;
      reg_raise(1'b0, address, 32'h0);
      reg_wait_ack(value);
      if (value !== ((n % 2 == 0) ? ID_VALUE : LOOP_RESET))
        fail($sformatf("back-to-back read of %02h returned %08h", address, value));
      reg_lower();
    end

    // req raised at every phase of clk_smp
    /* verilator unroll_disable */
    for (int step = 0; step < 21; step++) begin
      @(posedge clk_smp);
      #(0.05 * step);
      reg_write = 1'b0;
      reg_addr  = ADDR_DETECT;
      #2.0;
      reg_req           = 1'b1;
      reg_req_rise_time = $realtime;
      reg_wait_ack(value);
      if (value !== DETECT_RESET)
        fail($sformatf("read at phase step %0d returned %08h", step, value));
      reg_lower();
    end

    // per-channel reads and counters while pairs flow
    fork
      send_id_burst(1200, 0, 31, NOMINAL_PER_CH_CYCLE * 1.3);
      begin
        wait_smp_cycles(200);
        /* verilator unroll_disable */
        for (int n = 0; n < 64; n++) begin
          int channel;
          channel = (n * 7) % 32;
          reg_read(ADDR_CH_STATUS + 8'(channel), value);
          if (value[8:0] !== 9'd0 || value[31:22] !== 10'd0)
            fail($sformatf("CH_STATUS of channel %0d in search reads %08h", channel, value));
          reg_read(ADDR_CH_FREQ + 8'(channel), value);
          if (value !== 32'd0)
            fail($sformatf("CH_FREQ of channel %0d in search reads %08h", channel, value));
        end
      end
    join
    drain(200, 5000);
    pairs_before = delivered_samples / 2;
    if (undelivered_since(0.0, "registers traffic") != 0)
      fail("registers: pairs lost under register traffic");
    expect_reg(ADDR_PAIRS, 32'(pairs_before), "PAIRS after traffic");
    expect_reg(ADDR_LOST, 32'd0, "LOST after traffic");
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after traffic");

    // rst_smp_n clears the counters and the read-write registers
    reg_write_word(ADDR_DETECT, 32'd3);
    reg_write_word(ADDR_QUANT, 32'd77);
    reg_write_word(ADDR_LOOP, 32'h0000_0203);
    @(posedge clk_smp);
    #0.3;
    pulse_smp_reset(5.0);
    wait_smp_cycles(SMP_REOPEN_CYCLES);
    expect_reg(ADDR_PAIRS, 32'd0, "PAIRS after rst_smp_n");
    expect_reg(ADDR_DETECT, DETECT_RESET, "DETECT after rst_smp_n");
    expect_reg(ADDR_QUANT, QUANT_RESET, "QUANT after rst_smp_n");
    expect_reg(ADDR_LOOP, LOOP_RESET, "LOOP after rst_smp_n");

    // LOOP written while a channel tracks
    run_loop_writes();
  endtask

  // ==========================================================================
  // Run: registers, LOOP writes against the tracking loop
  // ==========================================================================
  // Sixteen writes alternate between LOOP_ALTERNATE and the reset value during
  // frame_pos 100 to 800 of the tracked channel's header, 43 symbols apart.
  localparam logic [31:0] LOOP_ALTERNATE = 32'h0000_0A11;

  function automatic bit load_loop_reference(input string name);
    logic [31:0] words [0:3];
    int          lines;
    /* verilator unroll_disable */
    foreach (words[n]) words[n] = 'x;
    if (!file_exists({"tests/cases/", name, "/loop.hex"})) begin
      fail($sformatf("case %s has no loop.hex", name));
      return 1'b0;
    end
    $readmemh({"tests/cases/", name, "/loop.hex"}, words);
    if ($isunknown(words[3])) begin
      fail($sformatf("case %s: loop.hex has fewer than four words", name));
      return 1'b0;
    end
    loop_channel         = int'(words[0]);
    loop_first_pair      = int'(words[1]);
    loop_start_phase     = int'(words[2]);
    loop_start_frequency = (int'(words[3]) <<< 8) >>> 8;
    loop_input.delete();
    lines = 0;
    /* verilator unroll_disable */
    for (int n = 0; n < stimulus_count; n++)
      if (int'(stimulus[n][36:32]) == loop_channel) begin
        if (lines >= 2 * loop_first_pair) begin
          loop_input.push_back(int'($signed(stimulus[n][29:16])));
          loop_input.push_back(int'($signed(stimulus[n][13:0])));
        end
        lines++;
      end
    return 1'b1;
  endfunction

  task automatic write_loop_during_header();
    wait (loop_running || !play_busy);
    /* verilator unroll_disable */
    for (int w = 0; w < LOOP_WRITES && play_busy; w++) begin
      while (loop_frame_pos < 100 + 43 * w && play_busy && !loop_lost)
        @(posedge clk_smp);
      if (!play_busy || loop_lost)
        break;

      // The trigger follows the channel's own outputs, so each write is moved
      // by a few more cycles to meet every cycle of the slot grid.
      repeat ((3 * w) % 8) @(posedge clk_smp);
      loop_requested = w + 1;
      reg_write_word(ADDR_LOOP, loop_values[w + 1]);
      loop_ack_time[w] = reg_ack_rise_time;
      loop_acked       = w + 1;
    end
    if (loop_acked != LOOP_WRITES)
      fail($sformatf("LOOP writes: %0d of %0d writes made during the header", loop_acked, LOOP_WRITES));
    else if (loop_frame_pos > 800)
      fail($sformatf("LOOP writes: the last write ended at frame_pos %0d, past 800", loop_frame_pos));
  endtask

  task automatic run_loop_writes();
    string       name;
    logic [31:0] value;
    int          best;
    name = "loop_write";
    if (!load_case(name) || !load_loop_reference(name))
      return;
    build_sweep_tables();
    build_derotator_tables();
    loop_values[0] = LOOP_RESET;
    /* verilator unroll_disable */
    for (int w = 1; w <= LOOP_WRITES; w++)
      loop_values[w] = (w % 2 == 1) ? LOOP_ALTERNATE : LOOP_RESET;
    loop_histories.delete();
    loop_histories.push_back('{loop_start_phase, loop_start_frequency, 0, 0, 0, -1, 0, 0});
    loop_requested = 0;
    loop_acked     = 0;
    loop_running   = 1'b0;
    loop_pairs     = 0;
    loop_frame_pos = 0;
    loop_lost      = 1'b0;

    full_reset();
    scoreboard_clear(CHECK_MODEL);
    model_limit[loop_channel] = 2 * loop_first_pair;
    player_clear();
    apply_config();
    play_retime = 1'b0;
    fork
      play_stimulus(0, stimulus_count);
      write_loop_during_header();
    join
    drain(400, 20000);

    // the other channel and the tracked channel's pairs before the writes follow the model
    /* verilator unroll_disable */
    for (int c = 0; c < 32; c++) begin
      int wanted;
      wanted = (c == loop_channel) ? 2 * loop_first_pair : expected_total[c];
      if (model_taken[c] != wanted)
        fail($sformatf("%s: channel %0d matched %0d of the model's %0d samples", name, c, model_taken[c], wanted));
      if (c != loop_channel && channel_active[c]) begin
        read_channel_status(c, value);
        if (value !== final_words[c][63:32])
          fail($sformatf("%s: CH_STATUS of channel %0d is %08h, model %08h", name, c, value, final_words[c][63:32]));
      end
    end
    if (out_count[loop_channel] != 2 * (loop_first_pair + loop_input.size() / 4))
      fail($sformatf("%s: channel %0d delivered %0d samples, %0d were offered", name, loop_channel,
                     out_count[loop_channel], 2 * (loop_first_pair + loop_input.size() / 4)));
    if (loop_lost)
      return;

    // a history with every pair on one whole LOOP value must remain
    best = 0;
    /* verilator unroll_disable */
    foreach (loop_histories[n])
      if ($countones(loop_histories[n].mixed_writes) < $countones(loop_histories[best].mixed_writes))
        best = n;
    note($sformatf("%s: %0d pairs of channel %0d followed through %0d LOOP writes, %0d histories at most, %0d at the end",
                   name, loop_pairs, loop_channel, loop_acked, loop_most_histories, loop_histories.size()));
    if (loop_histories[best].mixed_writes != 0)
      fail($sformatf("%s: only histories that mix two LOOP values in one pair fit, for %0d of %0d writes (mask %04h); the first is pair %0d of channel %0d with KP %0d and KI %0d",
                     name, $countones(loop_histories[best].mixed_writes), LOOP_WRITES,
                     loop_histories[best].mixed_writes, loop_histories[best].mixed_pair, loop_channel,
                     loop_histories[best].mixed_kp, loop_histories[best].mixed_ki));
    if (loop_histories[best].kp_writes != LOOP_WRITES || loop_histories[best].ki_writes != LOOP_WRITES)
      fail($sformatf("%s: the last LOOP write was not taken by the channel's last pairs", name));

    read_channel_status(loop_channel, value);
    if (status_state(value) != STATE_TRACK || value[4:3] != 2'b10 || int'(value[21:9]) != loop_frame_pos)
      fail($sformatf("%s: CH_STATUS of channel %0d is %08h, expected TRACK, PN945, frame_pos %0d",
                     name, loop_channel, value, loop_frame_pos));
    reg_read(ADDR_CH_FREQ + 8'(loop_channel), value);
    if (int'(value) != loop_histories[best].frequency)
      fail($sformatf("%s: CH_FREQ of channel %0d is %08h, the reference gives %08h", name, loop_channel,
                     value, loop_histories[best].frequency));
    expect_reg(ADDR_LOOP, LOOP_RESET, "LOOP after the writes");
  endtask

  // ==========================================================================
  // Run: reset_sweep
  // ==========================================================================
  int sweep_trials = 0;

  // one reset pulse while about 20 pairs wait in the buffer, the channelizer
  // streaming on through rst_smp_n
  task automatic reset_trial(input bit on_smp, input real phase, input real width);
    real reopen_time;
    int  missing;
    send_id_burst(57, 0, 31, 1.0);
    if (on_smp) begin
      id_stream_on = 1'b1;
      fork
        stream_id_pairs();
      join_none
      @(posedge clk_smp);
      #(phase);
      rst_smp_n = 1'b0;
      #(width);
      rst_smp_n = 1'b1;
      reopen_time = $realtime + SMP_REOPEN_CYCLES * smp_period;
      wait_smp_cycles(SMP_REOPEN_CYCLES + 1);
      stop_id_stream();
    end else begin
      @(posedge clk_ch);
      #(phase);
      rst_ch_n = 1'b0;
      stale_ch_limit = $realtime + LATENCY_MAX_CYCLES * smp_period;
      #(width);
      rst_ch_n = 1'b1;
      reopen_time = $realtime + CH_REOPEN_CYCLES * ch_period;
      wait_ch_cycles(CH_REOPEN_CYCLES + 1);
    end
    send_id_burst(8, 0, 31, 1.0);
    drain(80, 2000);
    missing = undelivered_since(reopen_time, $sformatf("%s reset of %0.2f ns at phase %0.2f ns",
                                                       on_smp ? "rst_smp_n" : "rst_ch_n", width, phase));
    sweep_trials++;
  endtask

  task automatic run_reset_sweep();
    real widths [$];
    full_reset();
    scoreboard_clear(CHECK_IDS);

    // every width at four phases a quarter period apart, and every phase at three widths
    /* verilator unroll_disable */
    for (int w = 1; w <= 60; w++)
      widths.push_back(0.05 * w);
    /* verilator unroll_disable */
    foreach (widths[n])
      for (int quarter = 0; quarter < 4; quarter++) begin
        reset_trial(1'b1, 0.05 * ((n + 5 * quarter) % 21), widths[n]);
        reset_trial(1'b0, 0.05 * ((n + 5 * quarter) % 20), widths[n]);
      end
    /* verilator unroll_disable */
    for (int p = 0; p < 21; p++) begin
      reset_trial(1'b1, 0.05 * p, 0.05);
      reset_trial(1'b1, 0.05 * p, 1.0);
      reset_trial(1'b1, 0.05 * p, 3.0);
    end
    /* verilator unroll_disable */
    for (int p = 0; p < 20; p++) begin
      reset_trial(1'b0, 0.05 * p, 0.05);
      reset_trial(1'b0, 0.05 * p, 1.0);
      reset_trial(1'b0, 0.05 * p, 3.0);
    end
    note($sformatf("reset_sweep: %0d trials, %0d samples offered", sweep_trials, next_id));
  endtask

  // ==========================================================================
  // Run: reset_smp
  // ==========================================================================
  // releases rst_smp_n at a fixed phase, so that every trial sees the same slot grid
  task automatic smp_reset_at(input real fall_time, input real hold);
    if (fall_time > $realtime)
      #(fall_time - $realtime);
    rst_smp_n = 1'b0;
    #(hold);
    @(posedge clk_smp);
    #0.25;
    rst_smp_n = 1'b1;
    #0.001;
  endtask

  // reg_req held across a reset is served once, after the clear pass
  task automatic expect_held_access(input string label, input logic [31:0] written);
    logic [31:0] value;
    int          rises_before;
    real         release_time;
    rises_before = reg_ack_rises;
    release_time = smp_reset_rise;
    while (reg_ack !== 1'b1 && $realtime - release_time < (CLEAR_PASS_CYCLES + 40) * smp_period)
      @(posedge clk_smp or posedge reg_ack);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("%s: reg_req held across rst_smp_n was not served after the clear pass", label));
      reg_req = 1'b0;
      return;
    end
    if (reg_ack_rise_time - release_time > (CLEAR_PASS_CYCLES + 2 + ACCESS_MAX_CYCLES + 2) * smp_period)
      fail($sformatf("%s: held access acknowledged %0.1f cycles after release", label,
                     (reg_ack_rise_time - release_time) / smp_period));
    #5.0;
    if (reg_ack_rises - rises_before != 1)
      fail($sformatf("%s: held access acknowledged %0d times", label, reg_ack_rises - rises_before));
    reg_lower();
    reg_read(ADDR_DETECT, value);
    if (value !== written)
      fail($sformatf("%s: DETECT reads %08h after the held write of %08h", label, value, written));
  endtask

  task automatic run_reset_smp_handshake();
    logic [31:0] value;
    real         latency;
    real         raise_time;

    // calibrate the access time with a fixed slot grid
    smp_reset_at($realtime, 5.0);
    wait_smp_cycles(CLEAR_PASS_CYCLES + 40);
    @(posedge clk_smp);
    #0.3;
    reg_raise(1'b1, ADDR_DETECT, 32'd17);
    reg_wait_ack(value);
    latency = reg_ack_rise_time - reg_req_rise_time;
    reg_lower();
    note($sformatf("register write acknowledged %0.3f ns after reg_req", latency));

    // rst_smp_n in 50 ps steps across the cycle in which reg_ack rises
    /* verilator unroll_disable */
    for (int step = 0; step < 42; step++) begin
      logic [31:0] written;
      written = 32'(step % 30 + 1);
      smp_reset_at($realtime, 5.0);
      wait_smp_cycles(CLEAR_PASS_CYCLES + 40);
      @(posedge clk_smp);
      #0.3;
      reg_raise(1'b1, ADDR_DETECT, written);
      raise_time = reg_req_rise_time;
      smp_reset_at(raise_time + latency - smp_period + 0.05 * step, 3.0);
      expect_held_access($sformatf("reset step %0d", step), written);
    end

    // request raised while rst_smp_n is low
    rst_smp_n = 1'b0;
    #4.0;
    reg_raise(1'b1, ADDR_DETECT, 32'd21);
    #4.0;
    @(posedge clk_smp);
    #0.25;
    rst_smp_n = 1'b1;
    #0.001;
    expect_held_access("request raised in reset", 32'd21);

    // request raised during the clear pass
    smp_reset_at($realtime, 3.0);
    wait_smp_cycles(100);
    reg_raise(1'b1, ADDR_DETECT, 32'd22);
    expect_held_access("request raised in the clear pass", 32'd22);
  endtask

  // rst_smp_n with clk_smp stopped while reg_ack and tr_valid are high, the
  // channelizer streaming on
  task automatic run_reset_smp_stopped_clock();
    logic [31:0] value;
    int          attempts;
    scoreboard_clear(CHECK_IDS);
    fork
      send_id_burst(120, 0, 31, 1.0);
      begin
        wait_smp_cycles(60);
        reg_raise(1'b0, ADDR_ID, 32'h0);
        reg_wait_ack(value);
      end
    join
    id_stream_on = 1'b1;
    fork
      stream_id_pairs();
    join_none
    attempts = 0;
    do begin
      smp_stop = 1'b1;
      wait (smp_parked);
      #0.1;
      if (tr_valid !== 1'b1) begin
        smp_stop = 1'b0;
        wait (!smp_parked);
        @(posedge clk_smp);
      end
      attempts++;
    end while (tr_valid !== 1'b1 && attempts < 10);
    if (tr_valid !== 1'b1 || reg_ack !== 1'b1)
      fail("could not stop clk_smp with tr_valid and reg_ack high");
    if (debug_trace)
      note("clk_smp stopped with reg_ack and tr_valid high, rst_smp_n falls");
    rst_smp_n = 1'b0;
    #0.002;
    if (reg_ack !== 1'b0 || tr_valid !== 1'b0)
      fail("reg_ack or tr_valid stayed high at rst_smp_n with clk_smp stopped");
    #20.0;
    smp_stop = 1'b0;
    #10.0;
    @(posedge clk_smp);
    #0.25;
    rst_smp_n = 1'b1;
    #0.001;

    // the read held across the reset is served again
    while (reg_ack !== 1'b1 && $realtime - smp_reset_rise < (CLEAR_PASS_CYCLES + 40) * smp_period)
      @(posedge clk_smp or posedge reg_ack);
    #0.01;
    if (debug_trace)
      note("held read after the stopped-clock reset acknowledged");
    if (reg_ack !== 1'b1)
      fail("read held across rst_smp_n with clk_smp stopped was not served");
    else if (reg_rdata !== ID_VALUE)
      fail($sformatf("read held across the reset returned %08h", reg_rdata));
    reg_lower();
    wait_smp_cycles(SMP_REOPEN_CYCLES);
    stop_id_stream();
    send_id_burst(40, 0, 31, NOMINAL_PER_CH_CYCLE);
    drain(100, 3000);
    void'(undelivered_since(smp_reset_rise + SMP_REOPEN_CYCLES * smp_period, "after stopped-clock reset"));
  endtask

  // rst_smp_n during a capture and during a sweep, then a clean replay of the case
  task automatic run_reset_smp_traffic(input string name);
    int captures, sweeps;
    bit hit_capture, hit_sweep;
    if (!load_case(name))
      return;
    hit_capture = 1'b0;
    hit_sweep   = 1'b0;
    full_reset();

    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      scoreboard_clear(CHECK_MODEL);
      player_clear();
      apply_config();
      play_retime = 1'b0;
      fork
        play_stimulus(0, stimulus_count);
        begin
          bit done;
          done = 1'b0;
          while (!done && play_busy) begin
            wait_smp_cycles(1500);
            check_slot_owners(name, captures, sweeps);
            if (round == 0 && captures > 0)
              done = 1'b1;
            if (round == 1 && sweeps > 0)
              done = 1'b1;
          end
          if (done) begin
            if (round == 0)
              note($sformatf("rst_smp_n during a capture (%0d captures, %0d sweeps)", captures, sweeps));
            else
              note($sformatf("rst_smp_n during a sweep (%0d captures, %0d sweeps)", captures, sweeps));
            if (round == 0) hit_capture = 1'b1;
            if (round == 1) hit_sweep   = 1'b1;
            /* verilator unroll_disable */
            foreach (channel_check[c]) channel_check[c] = CHECK_COUNT;

            // The player runs on through rst_smp_n and pauses at a pair boundary in
            // the clear pass, so that the replay that follows starts from clean state.
            #0.6;
            smp_reset_at($realtime, 4.0);
            play_pause_request = 1'b1;
            wait (play_paused);
            if (smp_cycle - smp_release_cycle >= CLEAR_PASS_CYCLES)
              fail($sformatf("%s: the player paused only %0d cycles after rst_smp_n rose", name,
                             smp_cycle - smp_release_cycle));
            wait_smp_cycles(CLEAR_PASS_CYCLES + 5 - int'(smp_cycle - smp_release_cycle));
            expect_reg(ADDR_STATUS, 32'd0, "STATUS after the clear pass");
            /* verilator unroll_disable */
            for (int c = 0; c < 32; c++)
              if (channel_active[c])
                expect_reg(ADDR_CH_STATUS + 8'(c), 32'd0, "CH_STATUS after the clear pass");
            wait_smp_cycles(SMP_REOPEN_CYCLES - CLEAR_PASS_CYCLES);
            play_stop_request  = 1'b1;
            play_pause_request = 1'b0;
          end
        end
      join
      if (round < 2 && !(round == 0 ? hit_capture : hit_sweep)) begin
        fail($sformatf("%s: the case never showed a %s to reset in", name, round == 0 ? "capture" : "sweep"));
        return;
      end
      if (round == 2) begin
        drain(400, 20000);
        check_case_end({name, " replayed after rst_smp_n"}, 1'b1);
      end
    end
  endtask

  // ==========================================================================
  // Pairing through resets of the other domain
  // ==========================================================================
  // The channelizer sends one sample every other clk_ch cycle, sample a of
  // every channel, then sample b of every channel. It runs on through
  // rst_smp_n, which does not reset it, and restarts its alternation with
  // sample a at the second clk_ch edge after rst_ch_n is released.
  localparam int TAG_CHANNELS = 12;

  bit  tag_stream_on = 1'b0;
  int  tag_symbol     [32];
  real tag_open_from  [$];
  real tag_open_until [$];

  task automatic drive_tagged_sample(input int channel, input int half);
    int symbol;
    symbol = tag_symbol[channel];
    if (symbol >= TAG_SYMBOLS) begin
      fail($sformatf("channel %0d ran out of symbol tags", channel));
      symbol = TAG_SYMBOLS - 1;
    end
    drive_sample(channel, 14'(tag_i(symbol, half)), 14'(tag_q(channel)));
    tag_time[channel][symbol][half]    = $realtime;
    tag_offered[channel][symbol][half] = 1'b1;
  endtask

  // stops only after a complete round, so that every channel expects sample a next
  task automatic stream_tagged_symbols();
    int  channel, half;
    bit  a_sent [32];
    channel = 0;
    half    = 0;
    /* verilator unroll_disable */
    foreach (a_sent[c]) a_sent[c] = 1'b0;
    while (tag_stream_on || channel != 0 || half != 0) begin
      if (rst_ch_n !== 1'b1) begin
        ch_valid = 1'b0;
        wait (rst_ch_n === 1'b1);

        // symbols cut by the reset are abandoned
        /* verilator unroll_disable */
        for (int c = 0; c < TAG_CHANNELS; c++)
          if (a_sent[c]) begin
            a_sent[c] = 1'b0;
            tag_symbol[c]++;
          end
        channel = 0;
        half    = 0;
      end else
        drive_idle_cycle();
      drive_tagged_sample(channel, half);
      if (half == 0)
        a_sent[channel] = 1'b1;
      else begin
        a_sent[channel] = 1'b0;
        tag_symbol[channel]++;
      end
      if (channel < TAG_CHANNELS - 1)
        channel++;
      else begin
        channel = 0;
        half    = 1 - half;
      end
    end
    drive_idle_cycle();
  endtask

  // every pair offered inside an open window must be delivered
  task automatic check_tag_windows(input string label);
    int missing, expected_pairs;
    missing        = 0;
    expected_pairs = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < TAG_CHANNELS; c++) begin
      /* verilator unroll_disable */
      for (int n = 0; n < tag_symbol[c] && n < TAG_SYMBOLS; n++) begin
        bit in_window;
        if (!tag_offered[c][n][0] || !tag_offered[c][n][1])
          continue;
        in_window = 1'b0;
        /* verilator unroll_disable */
        foreach (tag_open_from[w])
          if (tag_time[c][n][0] >= tag_open_from[w] && tag_time[c][n][1] <= tag_open_until[w])
            in_window = 1'b1;
        if (!in_window)
          continue;
        expected_pairs++;
        if (!tag_delivered[c][n]) begin
          if (missing < 5)
            fail($sformatf("%s: channel %0d symbol %0d offered at %0.1f ns with the port open was not delivered",
                           label, c, n, tag_time[c][n][0]));
          missing++;
        end
      end
    end
    /* verilator unroll_disable */
    for (int c = 0; c < TAG_CHANNELS; c++)
      if (tag_bad_pairs[c] != 0)
        fail($sformatf("%s: channel %0d delivered %0d pairs that were not sample a and sample b of one symbol, the first at %0.1f ns",
                       label, c, tag_bad_pairs[c], tag_first_bad[c]));
    note($sformatf("%s: %0d pairs offered with the port open, %0d of them missing", label, expected_pairs, missing));
  endtask

  // rst_smp_n alone six times, then rst_ch_n alone three times, while the channelizer streams
  task automatic run_reset_smp_pairing();
    real smp_widths [6];
    real ch_widths  [3];
    smp_widths = '{1.0, 7.3, 13.1, 19.6, 25.2, 31.0};
    ch_widths  = '{2.6, 11.0, 20.4};
    scoreboard_clear(CHECK_TAGS);
    tag_clear();
    tag_open_from.delete();
    tag_open_until.delete();
    tag_closed_from.delete();
    tag_closed_until.delete();
    /* verilator unroll_disable */
    foreach (tag_symbol[c]) tag_symbol[c] = 0;
    tag_open_from.push_back($realtime);
    tag_stream_on = 1'b1;

    fork
      stream_tagged_symbols();
      begin
        wait_smp_cycles(1000);
        /* verilator unroll_disable */
        foreach (smp_widths[n]) begin
          tag_open_until.push_back($realtime - 150.0);
          note($sformatf("rst_smp_n low for %0.1f ns", smp_widths[n]));
          tag_closed_from.push_back($realtime + 5.0);
          pulse_smp_reset(smp_widths[n]);
          tag_closed_until.push_back($realtime + CLEAR_PASS_CYCLES * smp_period);
          tag_open_from.push_back($realtime + SMP_REOPEN_CYCLES * smp_period);
          wait_smp_cycles(3000 + 37 * n);
          #(0.11 * n);
        end
        /* verilator unroll_disable */
        foreach (ch_widths[n]) begin
          tag_open_until.push_back($realtime - 150.0);
          note($sformatf("rst_ch_n low for %0.1f ns", ch_widths[n]));
          rst_ch_n       = 1'b0;
          stale_ch_limit = $realtime + LATENCY_MAX_CYCLES * smp_period;
          #(ch_widths[n]);
          rst_ch_n = 1'b1;
          tag_open_from.push_back($realtime + CH_REOPEN_CYCLES * ch_period);
          wait_smp_cycles(1500 + 53 * n);
          #(0.13 * n);
        end
        tag_open_until.push_back($realtime);
        tag_stream_on = 1'b0;
      end
    join
    drain(100, 2000);
    check_tag_windows("pairing through resets");
  endtask

  task automatic run_reset_smp();
    full_reset();
    run_reset_smp_pairing();
    scoreboard_clear(CHECK_IDS);
    run_reset_smp_handshake();
    run_reset_smp_stopped_clock();
    run_reset_smp_traffic("acq420");
  endtask

  // ==========================================================================
  // Staggered channels
  // ==========================================================================
  // The first two channels of the case run alone for lead_pairs pairs each,
  // then all channels alternate pair by pair, so that the late channels
  // capture while the early ones are locked. Order within a channel is kept.
  function automatic bit stagger_stimulus(input int lead_pairs);
    logic [47:0] lead [$];
    logic [47:0] rest [$];
    int          leaders [$];
    int          taken;
    /* verilator unroll_disable */
    for (int c = 0; c < 32 && leaders.size() < 2; c++)
      if (channel_active[c])
        leaders.push_back(c);
    /* verilator unroll_disable */
    for (int n = 0; n + 1 < stimulus_count; n += 2) begin
      if (stimulus[n][36:32] != stimulus[n + 1][36:32]) begin
        fail("reset_ch: stimulus lines do not come in pairs of one channel");
        return 1'b0;
      end
      if (int'(stimulus[n][36:32]) == leaders[0] || int'(stimulus[n][36:32]) == leaders[1]) begin
        lead.push_back(stimulus[n]);
        lead.push_back(stimulus[n + 1]);
      end else begin
        rest.push_back(stimulus[n]);
        rest.push_back(stimulus[n + 1]);
      end
    end
    taken = 0;
    /* verilator unroll_disable */
    for (int n = 0; n < 2 * 2 * lead_pairs && lead.size() > 0; n++)
      stimulus[taken++] = lead.pop_front();
    while (lead.size() > 0 || rest.size() > 0) begin
      if (lead.size() > 0) begin
        stimulus[taken++] = lead.pop_front();
        stimulus[taken++] = lead.pop_front();
      end
      if (rest.size() > 0) begin
        stimulus[taken++] = rest.pop_front();
        stimulus[taken++] = rest.pop_front();
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Run: reset_ch
  // ==========================================================================
  task automatic run_reset_ch();
    string       name;
    int          captures, sweeps, locked_count;
    bit          hit;
    logic [31:0] word;
    real         reset_fall, reset_rise, reopen_time;
    name = "acq945";
    if (!load_case(name))
      return;
    if (!stagger_stimulus(5200))
      return;
    full_reset();
    scoreboard_clear(CHECK_MODEL);
    player_clear();
    apply_config();
    play_retime = 1'b1;
    play_rate   = 0.6;
    hit = 1'b0;

    fork
      play_stimulus(0, stimulus_count);
      begin
        // wait for a capture while another channel is locked
        while (!hit && play_busy) begin
          wait_smp_cycles(1500);
          check_slot_owners(name, captures, sweeps);
          locked_count = 0;
          captures     = 0;
          /* verilator unroll_disable */
          for (int c = 0; c < 32; c++)
            if (channel_active[c]) begin
              read_channel_status(c, word);
              if (debug_trace)
                note($sformatf("  channel %0d CH_STATUS %08h, %0d samples out", c, word, out_count[c]));
              if (status_state(word) == STATE_CAPTURE) begin
                captures++;
                if (word[4:3] != 2'b10)
                  note($sformatf("channel %0d captures with mode %0b, not PN945", c, word[4:3]));
              end
              if (status_state(word) == STATE_TRACK && word[5])
                locked_count++;
            end
          hit = (captures > 0 && locked_count > 0);
          if (debug_trace)
            note($sformatf("reset_ch poll: %0d PN945 captures, %0d locked", captures, locked_count));
        end
        if (hit) begin
          note($sformatf("rst_ch_n for 1 us with %0d captures and %0d locked channels",
                         captures, locked_count));
          /* verilator unroll_disable */
          foreach (channel_check[c]) channel_check[c] = CHECK_COUNT;
          @(posedge clk_ch);
          #0.43;
          reset_fall = $realtime;
          rst_ch_n   = 1'b0;
          stale_ch_limit = $realtime + LATENCY_MAX_CYCLES * smp_period;
          quiet_from     = $realtime + LATENCY_MAX_CYCLES * smp_period;
          quiet_until    = 1.0e18;

          // traffic goes on into the closed port, and stops at a pair boundary just before release
          #970.0;
          play_pause_request = 1'b1;
          wait (play_paused);
          if (reset_fall + 1000.0 > $realtime)
            #(reset_fall + 1000.0 - $realtime);
          rst_ch_n   = 1'b1;
          reset_rise = $realtime;
          /* verilator unroll_disable */
          foreach (first_pair_seen[c]) first_pair_seen[c] = 1'b0;
          reopen_time = reset_rise + CH_REOPEN_CYCLES * ch_period;
          #(reopen_time - $realtime);
          quiet_until = $realtime;
          /* verilator unroll_disable */
          foreach (skip_to_a[c]) begin
            skip_to_a[c]     = 1'b1;
            watch_first_a[c] = 1'b1;
          end
          play_pause_request = 1'b0;

          // first pair of every channel after the reset
          /* verilator unroll_disable */
          for (int c = 0; c < 32; c++)
            if (channel_active[c]) begin
              real limit;
              limit = $realtime + 200000.0;
              while (!first_pair_seen[c] && $realtime < limit && (play_busy || first_offered_count[c] > 0))
                @(posedge clk_smp);
              if (!first_pair_seen[c]) begin
                fail($sformatf("channel %0d delivered nothing after rst_ch_n", c));
                continue;
              end
              read_channel_status(c, word);
              if (status_state(word) != STATE_SEARCH || word[5] !== 1'b0)
                fail($sformatf("channel %0d not back in SEARCH after its first pair (CH_STATUS %08h)", c, word));
              if (first_pair_flags[c] !== 4'b0000)
                fail($sformatf("channel %0d: first pair after rst_ch_n left with mode %0b lock %0b frame start %0b",
                               c, first_pair_flags[c][3:2], first_pair_flags[c][1], first_pair_flags[c][0]));
              if (first_pair_a[c] !== {16'(derotate_zero(int'($signed(first_a_offered[c][27:14])))),
                                       16'(derotate_zero(int'($signed(first_a_offered[c][13:0]))))} ||
                  first_pair_b[c] !== {16'(derotate_zero(int'($signed(first_b_offered[c][27:14])))),
                                       16'(derotate_zero(int'($signed(first_b_offered[c][13:0]))))})
                fail($sformatf("channel %0d: first pair after rst_ch_n is not the first offered sample a with its b in search",
                               c));
            end
          play_stop_request = 1'b1;
        end
      end
    join
    quiet_from  = 1.0e18;
    quiet_until = -1.0;
    if (!hit) begin
      fail($sformatf("%s never showed a capture while another channel was locked", name));
      return;
    end
    drain(200, 5000);
  endtask

  // ==========================================================================
  // Run: overflow
  // ==========================================================================
  // quantizes to +1 +j, so PN420 is found after about 452 symbols
  task automatic send_constant_pairs(input int pairs, input int first_channel, input int last_channel,
                                     input real rate);
    real credit;
    int  channel;
    credit  = 0.0;
    channel = first_channel;
    /* verilator unroll_disable */
    for (int n = 0; n < 2 * pairs; n++) begin
      credit += rate;
      while (credit < 1.0) begin
        drive_idle_cycle();
        credit += rate;
      end
      credit -= 1.0;
      drive_sample(channel, 14'sd1500 + 14'(n % 64), 14'sd1500 + 14'(n % 32));
      if (n % 2 == 1)
        channel = (channel == last_channel) ? first_channel : channel + 1;
    end
    drive_idle_cycle();
  endtask

  // I = Q = 1100 + 1000 * tag, which any derotation leaves readable in the magnitude
  task automatic send_tagged_pair(input int channel, input int tag, input bit trailing_idle = 1'b1);
    drive_sample(channel, 14'(1100 + 1000 * tag), 14'(1100 + 1000 * tag));
    drive_sample(channel, 14'(1100 + 1000 * tag), 14'(1100 + 1000 * tag));
    if (trailing_idle)
      drive_idle_cycle();
  endtask

  task automatic run_overflow();
    logic [31:0] word, status_word, lost_before, pairs_before;
    int          slot_of [4];
    int          captures;
    real         last_pair_time;
    int          constant_sent [4];
    int          lost_expected;
    real         burst_start;

    full_reset();
    scoreboard_clear(CHECK_IDS);
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++)
      channel_check[c] = CHECK_COUNT;
    /* verilator unroll_disable */
    foreach (constant_sent[c]) constant_sent[c] = 0;

    // four channels into CAPTURE
    captures = 0;
    /* verilator unroll_disable */
    for (int block = 0; block < 40 && captures < 4; block++) begin
      send_constant_pairs(1000, 0, 3, 0.62);
      /* verilator unroll_disable */
      foreach (constant_sent[c]) constant_sent[c] += 250;
      if (block >= 14) begin
        captures = 0;
        /* verilator unroll_disable */
        for (int c = 0; c < 4; c++) begin
          read_channel_status(c, word);
          if (status_state(word) == STATE_CAPTURE)
            captures++;
        end
      end
    end
    if (captures < 4) begin
      fail("overflow: four channels with a steady input did not all reach CAPTURE");
      return;
    end
    expect_reg(ADDR_STATUS, 32'h0000_00F0, "STATUS with four slots busy");
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      read_channel_status(c, word);
      slot_of[c] = int'(word[8:7]);
      /* verilator unroll_disable */
      for (int other = 0; other < c; other++)
        if (slot_of[other] == slot_of[c])
          fail($sformatf("channels %0d and %0d both own header slot %0d", other, c, slot_of[c]));
    end

    // channel 0 stops during its capture
    send_constant_pairs(3, 1, 3, 0.62);
    /* verilator unroll_disable */
    foreach (constant_sent[c]) if (c > 0) constant_sent[c] += 1;
    drain(40, 1000);
    last_pair_time = last_out_time[0];
    fork
      send_constant_pairs(1200, 1, 3, 0.62);
      begin
        bit freed;
        real freed_time;
        freed = 1'b0;
        while (!freed && $realtime - last_pair_time < (WATCHDOG_CYCLES + 300) * smp_period) begin
          reg_read(ADDR_STATUS, status_word);
          if (status_word[4 + slot_of[0]] == 1'b0) begin
            freed      = 1'b1;
            freed_time = $realtime;
          end
        end
        if (!freed)
          fail("overflow: the slot of a channel that stopped sending was not freed");
        else if (freed_time - last_pair_time < (WATCHDOG_CYCLES - 40) * smp_period ||
                 freed_time - last_pair_time > (WATCHDOG_CYCLES + 100) * smp_period)
          fail($sformatf("overflow: slot of the stopped channel freed %0.0f cycles after its last pair",
                         (freed_time - last_pair_time) / smp_period));
        else
          note($sformatf("slot of the stopped channel freed %0.0f cycles after its last output",
                         (freed_time - last_pair_time) / smp_period));
      end
    join
    /* verilator unroll_disable */
    foreach (constant_sent[c]) if (c > 0) constant_sent[c] += 400;
    drain(40, 2000);

    // the stopped channel returns to search at its next pair
    send_constant_pairs(1, 0, 0, 0.5);
    constant_sent[0] += 1;
    drain(40, 1000);
    read_channel_status(0, word);
    if (status_state(word) != STATE_SEARCH)
      fail($sformatf("overflow: channel 0 not in SEARCH after the watchdog freed its slot (CH_STATUS %08h)", word));
    if (last_mode[0] !== 2'b00)
      fail("overflow: channel 0's pair after the watchdog left with a header mode");

    // burst beyond the buffer, with six tagged pairs of channel 1 deep in it
    read_channel_status(1, word);
    note($sformatf("channel 1 before the burst: CH_STATUS %08h", word));
    if (status_state(word) == STATE_SEARCH)
      fail("overflow: channel 1 fell back to search before the burst");
    reg_read(ADDR_LOST, lost_before);
    tag_channel = 1;
    tag_seen.delete();
    tag_mode.delete();
    // The burst has no idle cycle. A slot frees a place at most every third
    // clk_ch cycle, so of three pairs arriving two cycles apart into the full
    // buffer at least one is dropped.
    burst_start = $realtime;
    send_id_burst(220, 4, 31, 1.0, 1'b0);
    /* verilator unroll_disable */
    for (int tag = 1; tag <= 6; tag++) begin
      send_tagged_pair(1, tag, 1'b0);
      if (tag % 3 == 0)
        send_id_burst(9, 4, 31, 1.0, 1'b0);
    end
    send_id_burst(60, 4, 31, 1.0);
    drain(60, 3000);
    reg_read(ADDR_STATUS, word);
    if (word[0] !== 1'b1)
      fail("overflow: STATUS[0] not set after the burst");

    // pairs carrying the lost bit
    send_id_burst(28, 4, 31, 0.5);
    send_tagged_pair(1, 7);
    drain(60, 2000);
    lost_expected = 0;
    begin
      bit delivered_tag [8];
      bit dropped;
      int first_after_drop;
      /* verilator unroll_disable */
      foreach (delivered_tag[t]) delivered_tag[t] = 1'b0;
      /* verilator unroll_disable */
      foreach (tag_seen[n])
        if (tag_seen[n] >= 1 && tag_seen[n] <= 7)
          delivered_tag[tag_seen[n]] = 1'b1;
      dropped          = 1'b0;
      first_after_drop = 0;
      /* verilator unroll_disable */
      for (int t = 1; t <= 7; t++) begin
        if (!delivered_tag[t])
          dropped = 1'b1;
        else if (dropped) begin
          lost_expected++;
          dropped = 1'b0;
          if (first_after_drop == 0)
            first_after_drop = t;
        end
      end
      if (!delivered_tag[7])
        fail("overflow: channel 1's pair after the burst was not delivered");
      if (first_after_drop == 0)
        fail("overflow: none of channel 1's six pairs in the burst was dropped");
      note($sformatf("channel 1 tagged pairs delivered: %0b%0b%0b%0b%0b%0b%0b (tags 1 to 7)",
                     delivered_tag[1], delivered_tag[2], delivered_tag[3], delivered_tag[4],
                     delivered_tag[5], delivered_tag[6], delivered_tag[7]));
      /* verilator unroll_disable */
      foreach (tag_seen[n])
        if (tag_seen[n] >= 1 && tag_seen[n] <= 7) begin
          if (tag_seen[n] < first_after_drop && tag_mode[n] !== 2'b01)
            fail($sformatf("overflow: channel 1's tagged pair %0d before any drop left with mode %0b",
                           tag_seen[n], tag_mode[n]));
          if (first_after_drop != 0 && tag_seen[n] >= first_after_drop && tag_mode[n] !== 2'b00)
            fail($sformatf("overflow: channel 1's pair %0d after a dropped pair left with mode %0b, not in search",
                           tag_seen[n], tag_mode[n]));
        end
    end
    tag_channel = -1;
    /* verilator unroll_disable */
    for (int c = 4; c < 32; c++) begin
      bit dropped;
      dropped = 1'b0;
      /* verilator unroll_disable */
      for (int id = 0; id < next_id; id++)
        if (id_channel[id] == c && !id_second[id] && id_time[id] >= burst_start) begin
          if (!id_delivered[id])
            dropped = 1'b1;
          else if (dropped) begin
            lost_expected++;
            dropped = 1'b0;
          end
        end
    end
    expect_reg(ADDR_LOST, lost_before + 32'(lost_expected), "LOST after the burst");
    read_channel_status(1, word);
    if (status_state(word) != STATE_SEARCH)
      fail($sformatf("overflow: channel 1 not back in SEARCH after its lost pair (CH_STATUS %08h)", word));
    reg_read(ADDR_STATUS, word);
    if (word[4 + slot_of[1]] !== 1'b0)
      fail($sformatf("overflow: slot %0d of channel 1 still busy after it returned to search", slot_of[1]));

    // rst_ch_n clears the overflow bit, not the counters
    reg_read(ADDR_LOST, lost_before);
    reg_read(ADDR_PAIRS, pairs_before);
    @(posedge clk_ch);
    #0.6;
    rst_ch_n = 1'b0;
    stale_ch_limit = $realtime + LATENCY_MAX_CYCLES * smp_period;
    #5.0;
    rst_ch_n = 1'b1;
    wait_ch_cycles(CH_REOPEN_CYCLES + 2);
    reg_read(ADDR_STATUS, word);
    if (word[0] !== 1'b0)
      fail("overflow: STATUS[0] not cleared by rst_ch_n");
    expect_reg(ADDR_LOST, lost_before, "LOST after rst_ch_n");
    expect_reg(ADDR_PAIRS, pairs_before, "PAIRS after rst_ch_n");

    // remaining constant channels return to search after rst_ch_n
    send_constant_pairs(2, 2, 3, 0.5);
    drain(40, 1000);
    /* verilator unroll_disable */
    for (int c = 2; c < 4; c++) begin
      read_channel_status(c, word);
      if (status_state(word) != STATE_SEARCH)
        fail($sformatf("overflow: channel %0d not in SEARCH after rst_ch_n (CH_STATUS %08h)", c, word));
      if (last_mode[c] !== 2'b00)
        fail($sformatf("overflow: channel %0d's first pair after rst_ch_n left with a header mode", c));
    end
    expect_reg(ADDR_STATUS, 32'd0, "STATUS with all channels in search");

    // fifth channel waiting for a header slot
    if (file_exists("tests/cases/contention/stimulus.hex")) begin
      if (load_case("contention"))
        run_case("contention", 1'b0, 0.0);
    end else
      fail("overflow: case contention is missing");
  endtask

  // ==========================================================================
  // Run: clock_controllers
  // ==========================================================================
  int  window_channel = 0;
  int  window_index   = -1;
  bit  stream_on      = 1'b0;
  int  window_first_id [64];
  int  window_last_id  [64];

  // one new sample per clk_ch cycle, whatever the mode
  task automatic drive_stream();
    while (stream_on) begin
      int id;
      @(posedge clk_ch);
      #0.2;
      id = new_id(window_channel, 1'b0, 1'b1);
      id_window[id] = scan_en ? -1 : window_index;
      ch_valid = 1'b1;
      ch_chan  = 5'(window_channel);
      ch_i     = 14'(id_i(id));
      ch_q     = 14'(id_q(id));
    end
    @(posedge clk_ch);
    #0.2;
    ch_valid = 1'b0;
  endtask

  // switches with both fast clocks low, so no clock sees an extra edge
  task automatic set_test_pins(input bit test, input bit shift);
    do begin
      @(negedge clk_smp);
      #0.02;
    end while (clk_ch !== 1'b0);
    test_mode = test;
    scan_en   = shift;
  endtask

  // both resets held after test mode, per clock (specification, 9.2)
  localparam int EXIT_RESET_CYCLES = 4;

  task automatic run_clock_controllers();
    real exit_start;
    int  windows;
    int  samples_in_windows;
    int  two_pulse_windows;
    int  window_pairs [64];
    real window_start;
    longint samples_before;

    full_reset();
    scoreboard_clear(CHECK_IDS);
    windows = 30;

    // queue pairs, then freeze both domains in shift with scan_clk low
    send_id_burst(100, 0, 31, 1.0);
    set_test_pins(1'b1, 1'b1);
    sampling_by_clock  = 1'b0;
    sampling_by_change = 1'b1;
    change_times.delete();
    change_logging = 1'b1;
    window_channel = 31;
    stream_on      = 1'b1;
    fork
      drive_stream();
    join_none
    #60.0;
    if (change_times.size() != 0)
      fail($sformatf("shift with scan_clk low: outputs changed %0d times", change_times.size()));

    // capture windows, each channel used by two windows in a row
    samples_before    = delivered_samples;
    two_pulse_windows = 0;
    /* verilator unroll_disable */
    for (int m = 0; m < windows; m++) begin
      window_channel = (m / 2) % 32;
      #(1.0 + 0.037 * m);
      change_times.delete();
      window_index = m;
      scan_en      = 1'b0;
      window_start = $realtime;
      #16.0;
      scan_en      = 1'b1;
      window_index = -1;
      #4.0;
      /* verilator unroll_disable */
      foreach (change_times[n])
        if (change_times[n] != smp_rise_time && change_times[n] < window_start)
          fail($sformatf("window %0d: output changed before scan_en fell", m));
      if (change_times.size() > 2)
        fail($sformatf("window %0d: outputs changed at %0d instants, more than two pulses", m, change_times.size()));
      if (change_times.size() == 2) begin
        if (change_times[1] - change_times[0] < smp_period - 0.002 ||
            change_times[1] - change_times[0] > smp_period + 0.002)
          fail($sformatf("window %0d: pulses %0.3f ns apart, not one clk_smp period", m,
                         change_times[1] - change_times[0]));
        else
          two_pulse_windows++;
      end
    end
    samples_in_windows = int'(delivered_samples - samples_before);
    if (samples_in_windows < (4 * windows) / 3 - 2 || samples_in_windows > (4 * windows) / 3 + 2)
      fail($sformatf("%0d capture windows delivered %0d samples, expected %0d for two pulses each",
                     windows, samples_in_windows, (4 * windows) / 3));
    if (two_pulse_windows < windows / 4)
      fail($sformatf("only %0d windows showed two output changes one period apart", two_pulse_windows));
    note($sformatf("capture: %0d samples in %0d windows, %0d windows with two changes %0.4f ns apart",
                   samples_in_windows, windows, two_pulse_windows, smp_period));

    // back to func, drain and check what each window captured
    window_channel = 31;
    #30.0;
    stream_on = 1'b0;
    #3.0;
    change_logging = 1'b0;
    set_test_pins(1'b0, 1'b0);
    sampling_by_change = 1'b0;
    sampling_by_clock  = 1'b1;
    drain(100, 3000);
    void'(undelivered_since(0.0, "pairs queued before the capture windows"));
    /* verilator unroll_disable */
    foreach (window_pairs[m]) window_pairs[m] = 0;
    /* verilator unroll_disable */
    for (int id = 0; id < next_id; id++)
      if (id_free[id] && id_delivered[id]) begin
        if (id_window[id] < 0)
          fail($sformatf("sample %0d driven while scan_en was high was captured", id));
        else if (id + 1 < next_id && id_delivered[id + 1] && id_window[id + 1] == id_window[id] &&
                 id_channel[id] == id_channel[id + 1]) begin
          window_pairs[id_window[id]]++;
          id++;
        end
      end
    /* verilator unroll_disable */
    for (int m = 0; m < windows; m++)
      if (window_pairs[m] != 1)
        fail($sformatf("capture window %0d gave %0d pairs of consecutive clk_ch cycles, expected one",
                       m, window_pairs[m]));

    // shift selects scan_clk: outputs move only on scan_clk edges
    send_id_burst(60, 0, 31, 1.0);
    set_test_pins(1'b1, 1'b1);
    sampling_by_clock = 1'b0;
    change_times.delete();
    change_logging = 1'b1;
    begin
      real scan_edges [$];
      int  unmatched;
      /* verilator unroll_disable */
      for (int n = 0; n < 12; n++) begin
        #5.0;
        scan_clk = 1'b1;
        scan_edges.push_back($realtime);
        #5.0;
        scan_clk = 1'b0;
      end
      #5.0;
      change_logging = 1'b0;
      unmatched = 0;
      /* verilator unroll_disable */
      foreach (change_times[n]) begin
        bit on_edge;
        on_edge = 1'b0;
        /* verilator unroll_disable */
        foreach (scan_edges[e])
          if (change_times[n] == scan_edges[e])
            on_edge = 1'b1;
        if (!on_edge)
          unmatched++;
      end
      if (unmatched != 0)
        fail($sformatf("shift: %0d output changes away from scan_clk edges", unmatched));
      if (change_times.size() == 0)
        fail("shift: outputs never moved with scan_clk pulses");
      note($sformatf("shift: %0d output changes, all on scan_clk rising edges", change_times.size()));
    end

    // exit sequence of the specification, 9.2
    set_test_pins(1'b0, 1'b0);
    if (!chain_data)
      fail("shift: scan_clk pulses left no chain data to clear");
    rst_smp_n = 1'b0;
    rst_ch_n  = 1'b0;
    scoreboard_clear(CHECK_NONE);
    wait_smp_cycles(EXIT_RESET_CYCLES);
    wait_ch_cycles(EXIT_RESET_CYCLES);
    if (exit_smp_cycles < EXIT_RESET_CYCLES || exit_ch_cycles < EXIT_RESET_CYCLES)
      fail($sformatf("exit reset held for %0d clk_smp and %0d clk_ch cycles, under %0d",
                     exit_smp_cycles, exit_ch_cycles, EXIT_RESET_CYCLES));
    if (chain_data)
      fail("exit reset did not end the chain-data window");
    full_reset();
    sampling_by_clock = 1'b1;

    // mission behaviour after the exit sequence
    expect_reg(ADDR_ID, ID_VALUE, "ID after the scan test");
    expect_reg(ADDR_DETECT, DETECT_RESET, "DETECT after the scan test");
    expect_reg(ADDR_QUANT, QUANT_RESET, "QUANT after the scan test");
    expect_reg(ADDR_LOOP, LOOP_RESET, "LOOP after the scan test");
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after the scan test");
    expect_reg(ADDR_LOST, 32'd0, "LOST after the scan test");
    expect_reg(ADDR_PAIRS, 32'd0, "PAIRS after the scan test");
    /* verilator unroll_disable */
    for (int c = 0; c < 32; c++) begin
      expect_reg(ADDR_CH_STATUS + 8'(c), 32'd0, $sformatf("CH_STATUS %0d after the scan test", c));
      expect_reg(ADDR_CH_FREQ + 8'(c), 32'd0, $sformatf("CH_FREQ %0d after the scan test", c));
    end

    // traffic after the exit sequence
    scoreboard_clear(CHECK_IDS);
    exit_start = $realtime;
    send_id_burst(64, 0, 31, NOMINAL_PER_CH_CYCLE);
    drain(100, 3000);
    void'(undelivered_since(exit_start, "pairs sent after the exit sequence"));
    expect_reg(ADDR_PAIRS, 32'd64, "PAIRS after traffic following the scan test");
  endtask

  // ==========================================================================
  // Forwarding around the state RAM
  // ==========================================================================
  // The probes reach into the RTL and are left out of netlist runs, where
  // these names are gone. A pair's new phase and frequency must be the ones
  // the next pair of its channel derotates with, at most eight cycles after
  // the state read (specification, section 8). The tight cases that a
  // minimum asks for are those whose pair came right behind the previous pair
  // of its channel on the input.
`ifdef GISMONDINE_PROBES
  localparam int FORWARD_LIMIT_CYCLES = 8;
  localparam int STATE_FIELD          = 48;

  logic [23:0] loop_phase      [32];
  logic [23:0] loop_frequency  [32];
  bit          loop_known      [32];
  bit          loop_corrected  [32];
  logic [23:0] used_phase      [32];
  logic [23:0] used_frequency  [32];
  bit          used_tracking   [32];
  longint      used_cycle      [32];
  bit          behind_own      [32][$];
  int          entry_channel   = -1;
  longint      forward_checks  = 0;
  longint      forward_tight   = 0;
  longint      forward_runs    = 0;
  int          forward_minimum = 0;

  always @(posedge clk_smp) begin
    if (rst_smp_n !== 1'b1 || test_mode !== 1'b0 || dut.pipeline.clear_active === 1'b1) begin
      /* verilator unroll_disable */
      foreach (loop_known[c]) begin
        loop_known[c] = 1'b0;
        used_cycle[c] = -1000;
        behind_own[c].delete();
      end
      entry_channel = -1;
    end else begin
      int channel;

      // Pairs enter the lookahead in their input order, so an entry whose
      // channel matches the entry before it came right behind that pair.
      if (dut.pipeline.pair_valid === 1'b1 && dut.pipeline.pair_ready === 1'b1) begin
        channel = int'(dut.pipeline.pair_data[60:56]);
        behind_own[channel].push_back(channel == entry_channel);
        entry_channel = channel;
      end

      // write-back of a pair, slot cycle 1 of the slot after next
      if (dut.pipeline.phase1 === 1'b1 && dut.pipeline.valid7 === 1'b1) begin
        channel                 = int'(dut.pipeline.channel7);
        loop_phase[channel]     = dut.pipeline.state_next[23:0];
        loop_frequency[channel] = dut.pipeline.state_next[47:24];
        loop_corrected[channel] = used_tracking[channel] &&
                                  loop_phase[channel] != 24'(used_phase[channel] + 2 * used_frequency[channel]);
        loop_known[channel]     = 1'b1;
      end

      // NCO stage of a pair, two cycles after its state read
      if (dut.pipeline.phase2 === 1'b1 && dut.pipeline.valid1 === 1'b1) begin
        longint distance;
        logic [23:0] phase_in;
        logic [23:0] frequency_in;
        bit          follows;
        channel      = int'(dut.pipeline.channel1);
        follows      = 1'b0;
        if (behind_own[channel].size() == 0)
          fail($sformatf("forwarding: a pair of channel %0d reached the NCO stage without entering the lookahead",
                         channel));
        else
          follows = behind_own[channel].pop_front();
        phase_in     = dut.pipeline.state_forwarded[23:0];
        frequency_in = dut.pipeline.state_forwarded[47:24];
        distance     = smp_cycle - (used_cycle[channel] - 2);
        if (distance < FORWARD_LIMIT_CYCLES)
          fail($sformatf("forwarding: channel %0d derotates %0d cycles after its previous state read, under two slots",
                         channel, distance));
        if (loop_known[channel] && dut.pipeline.restart2 !== 1'b1) begin
          forward_checks++;
          if (phase_in !== loop_phase[channel] || frequency_in !== loop_frequency[channel])
            fail($sformatf("forwarding: channel %0d derotates with phase %06h and frequency %06h, not %06h and %06h from its pair whose state was read %0d cycles earlier",
                           channel, phase_in, frequency_in, loop_phase[channel], loop_frequency[channel],
                           distance));
          else if (distance == FORWARD_LIMIT_CYCLES && loop_corrected[channel]) begin
            forward_tight++;
            if (follows)
              forward_runs++;
          end
        end
        used_phase[channel]     = phase_in;
        used_frequency[channel] = frequency_in;
        used_tracking[channel]  = dut.pipeline.restart2 !== 1'b1 &&
                                  dut.pipeline.state_forwarded[STATE_FIELD +: 3] == 3'(STATE_TRACK);
        used_cycle[channel]     = smp_cycle;
      end
    end
  end

  // A run asked for a minimum fails when the tight case did not occur
  function automatic void check_forwarding();
    note($sformatf("forwarding: %0d pairs checked, %0d of them %0d cycles after a tracked pair of their channel with a phase error, %0d of those right behind that pair on the input",
                   forward_checks, forward_tight, FORWARD_LIMIT_CYCLES, forward_runs));
    if (forward_runs < forward_minimum)
      fail($sformatf("forwarding: %0d tight cases right behind a pair of their channel, fewer than the %0d asked for",
                     forward_runs, forward_minimum));
  endfunction
`endif

  // ==========================================================================
  // Test selection
  // ==========================================================================
  task automatic run_selected();
    case (test_name)
      "workload":          run_workload();
      "acq945":            run_merged_cases("acq420", "acq945", 3700);
      "acq420":            begin
                             run_sweep_race();
                             run_model_case("acq420", 1'b1);
                             run_sweep_ties();
                           end
      "orders":            run_orders();
      "reset_smp":         run_reset_smp();
      "reset_ch":          run_reset_ch();
      "reset_sweep":       run_reset_sweep();
      "registers":         run_registers();
      "overflow":          run_overflow();
      "clock_controllers": run_clock_controllers();
      "slip":              run_slip();
      "tracking":          run_tracking();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  function automatic real watchdog_ns();
    case (test_name)
      "registers":         return 250000.0;
      "clock_controllers": return 20000.0;
      "reset_sweep":       return 400000.0;
      default:             return 3000000.0;
    endcase
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    debug_trace = $test$plusargs("trace");
    void'($value$plusargs("max_fail=%d", print_limit));
    same_channel_runs = $test$plusargs("same_channel_runs");
    uniform_header_loop = $test$plusargs("uniform_header_loop");
`ifdef GISMONDINE_PROBES
    void'($value$plusargs("forward_minimum=%d", forward_minimum));
`endif
    void'($urandom(seed));
    scoreboard_clear(CHECK_NONE);
    player_clear();
    #1.0;
    checks_on = 1'b1;
    if (same_channel_runs && test_name != "acq420")
      fail($sformatf("+same_channel_runs applies to the acq420 run only, not to %s", test_name));
    else
      run_selected();
    end_run();
  end

  initial begin
    #2.0;
    #(watchdog_ns());
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns()));
    end_run();
  end

endmodule
