// ---------------------------------------------------------------
// fitter_tb.sv : self-checking top-level testbench of the fitter
// ---------------------------------------------------------------

module fitter_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------

  localparam int LATENCY        = 18500;
  localparam int RESULT_SPACING = 256;
  localparam int PIXEL_BEATS    = 128;
  localparam int LANE_CYCLES    = 8400;
  localparam int BIST_LATENCY   = 6;
  localparam int CORE_RESET_MIN = 8;
  localparam int AXIL_RESET_MIN = 4;
  localparam int ANSWER_LIMIT   = 16;
  localparam int ACCESS_LIMIT   = 256;
  localparam int MAX_BEATS      = 32768;
  localparam int MAX_PIXELS     = 256;
  localparam int MAX_CONFIG     = 64;
  localparam int MAX_FAILURES   = 10;
  localparam int HOLD_LIMIT     = 8000;
  localparam int RELEASE_PIXELS = 32;

  // Outputs registered after a port register may follow an input one or
  // two cycles late, so reset and blocking rules are judged two edges on.
  localparam int OUTPUT_LAG     = 2;

  // Inputs driven from tasks land this long after the edge. Without it one
  // simulator lets the flops of that same edge take the new value.
  localparam real DRIVE_DELAY   = 0.5;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_LANES      = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_PIXELS     = 12'h010;
  localparam logic [11:0] REG_RESULTS    = 12'h014;
  localparam logic [11:0] REG_LATE       = 12'h018;
  localparam logic [11:0] REG_FRAMING    = 12'h01C;
  localparam logic [11:0] REG_CLAMPED    = 12'h020;
  localparam logic [11:0] REG_REFUSED    = 12'h024;
  localparam logic [11:0] REG_SEED_A1    = 12'h040;
  localparam logic [11:0] REG_SEED_D1    = 12'h044;
  localparam logic [11:0] REG_SEED_A2    = 12'h048;
  localparam logic [11:0] REG_SEED_D2    = 12'h04C;
  localparam logic [11:0] REG_SEED_B     = 12'h050;
  localparam logic [11:0] REG_A_MAX      = 12'h054;
  localparam logic [11:0] REG_B_MAX      = 12'h058;
  localparam logic [11:0] REG_D_MIN      = 12'h05C;
  localparam logic [11:0] REG_D_MAX      = 12'h060;
  localparam logic [11:0] REG_DAMPING    = 12'h064;
  localparam logic [11:0] REG_DAMP_FLOOR = 12'h068;
  localparam logic [11:0] REG_RESPONSE   = 12'h400;

  localparam logic [31:0] ID_VALUE       = 32'h4C46_0001;
  localparam logic [31:0] STATUS_BUSY    = 32'h1;
  localparam logic [31:0] STATUS_BIST    = 32'h2;
  localparam logic [31:0] STATUS_RELOAD  = 32'h4;
  localparam logic [31:0] STATUS_OVERDUE = 32'h8;

  localparam logic [1:0]  OKAY           = 2'b00;
  localparam logic [1:0]  SLVERR         = 2'b10;

  localparam int          LATE_BIT       = 124;
  localparam int          FRAMING_BIT    = 125;
  localparam longint      NEVER          = 64'sh3FFF_FFFF_FFFF_FFFF;

  // ---------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------

  logic        clk      = 1'b0;
  logic        axil_clk = 1'b0;
  logic        rst_n;
  logic        axil_rst_n;

  logic [31:0] hist_tdata;
  logic        hist_tvalid;
  logic        hist_tlast;
  logic        hist_tready;

  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tready;

  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;

  logic        bist_en;
  logic [4:0]  bist_sel;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [63:0] bist_rdata;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;

  fitter dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ('0),
    .scan_out       (),
    .hist_tdata     (hist_tdata),
    .hist_tvalid    (hist_tvalid),
    .hist_tlast     (hist_tlast),
    .hist_tready    (hist_tready),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tlast      (res_tlast),
    .res_tready     (res_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .bist_en        (bist_en),
    .bist_sel       (bist_sel),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_rdata     (bist_rdata)
  );

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------

  real period_ns;

  // axil_clk toggles on every rising edge of clk, so both rise together.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.451;
    forever begin
      #(period_ns / 2.0);
      clk      = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk      = 1'b0;
    end
  end

  // Every rising edge is named by the value of cycle at that edge. The
  // counters advance on the falling edge, so that processes resumed before
  // and after the edge's register updates read the same number.
  longint cycle      = 0;
  longint axil_cycle = 0;

  always @(negedge clk)
    cycle <= cycle + 1;

  always @(negedge axil_clk)
    axil_cycle <= axil_cycle + 1;

  // ---------------------------------------------------------------
  // Test mode in the reset from time 0
  // ---------------------------------------------------------------

  // Every clock gate must pass clk while test_mode is high, which the
  // checks at the clock gate cells judge in cycles 3 to 6. test_mode falls
  // two cycles before rst_n, so the cycles after the reset are functional.
  initial begin : test_mode_window
    repeat (2) @(posedge clk);
    test_mode <= #DRIVE_DELAY 1'b1;
    repeat (4) @(posedge clk);
    test_mode <= #DRIVE_DELAY 1'b0;
  end

  // ---------------------------------------------------------------
  // Failures and random numbers
  // ---------------------------------------------------------------

  int     failures       = 0;
  longint watchdog_limit = 600000;
  string  test_name      = "workload";

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk) begin
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL [%s] stopped after %0d failures", test_name, failures);
      $fatal(1, "fitter_tb failed");
    end
    if (cycle > watchdog_limit) begin
      $display("BENCH FAIL [%s] watchdog at cycle %0d", test_name, cycle);
      $fatal(1, "fitter_tb watchdog");
    end
  end

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  logic [31:0] source_random = 32'h1234_5677;
  logic [31:0] sink_random   = 32'h8765_4323;

  // ---------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------

  string        case_name      = "";
  string        case_root;
  logic [31:0]  info_words     [0:2];
  logic [43:0]  config_words   [0:MAX_CONFIG-1];
  logic [16:0]  response_words [0:255];
  logic [35:0]  beat_words     [0:MAX_BEATS-1];
  logic [127:0] expected_words [0:MAX_PIXELS-1];
  logic [3:0]   clamp_words    [0:MAX_PIXELS-1];
  int           config_count   = 0;
  int           beat_count     = 0;
  int           pixel_count    = 0;
  int           beat_pixel     [0:MAX_BEATS-1];
  bit           beat_last      [0:MAX_BEATS-1];
  int           pixel_first    [0:MAX_PIXELS];

  // Unread entries keep the all-ones fill, which no legal line can hold.
  task automatic load_case(input string name);
    string folder;
    int    in_pixel;
    int    pixel;
    bit    dropping;

    folder    = {case_root, "/", name, "/"};
    case_name = name;

    for (int i = 0; i < 3; i++)
      info_words[i] = '1;
    for (int i = 0; i < MAX_CONFIG; i++)
      config_words[i] = '1;
    for (int i = 0; i < 256; i++)
      response_words[i] = '1;
    for (int i = 0; i < MAX_BEATS; i++)
      beat_words[i] = '1;
    for (int i = 0; i < MAX_PIXELS; i++) begin
      expected_words[i] = '1;
      clamp_words[i]    = '1;
    end

    $readmemh({folder, "info.hex"}, info_words);
    if (info_words[2] === '1 || $isunknown(info_words[0]) || $isunknown(info_words[1])) begin
      fail($sformatf("case %s: info.hex missing or short", name));
      return;
    end
    config_count = int'(info_words[0]);
    beat_count   = int'(info_words[1]);
    pixel_count  = int'(info_words[2]);
    if (config_count > MAX_CONFIG || beat_count > MAX_BEATS || pixel_count > MAX_PIXELS || pixel_count < 1) begin
      fail($sformatf("case %s: %0d config writes, %0d beats, %0d pixels exceed the bench's arrays",
                     name, config_count, beat_count, pixel_count));
      return;
    end

    if (config_count > 0)
      $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "response.hex"}, response_words);
    $readmemh({folder, "beats.hex"}, beat_words);
    $readmemh({folder, "expected.hex"}, expected_words);
    $readmemh({folder, "clamped.hex"}, clamp_words);

    // file checks
    for (int i = 0; i < config_count; i++)
      if ($isunknown(config_words[i]) || config_words[i] === '1)
        fail($sformatf("case %s: config.hex line %0d missing", name, i));
    for (int i = 0; i < 256; i++)
      if ($isunknown(response_words[i]) || response_words[i][16] !== 1'b0)
        fail($sformatf("case %s: response.hex line %0d missing", name, i));
    for (int i = 0; i < beat_count; i++)
      if ($isunknown(beat_words[i]) || beat_words[i][35:33] !== 3'b000)
        fail($sformatf("case %s: beats.hex line %0d missing", name, i));
    for (int i = 0; i < pixel_count; i++)
      if ($isunknown(expected_words[i]) || expected_words[i][127:126] !== 2'b00
          || expected_words[i][LATE_BIT] !== 1'b0)
        fail($sformatf("case %s: expected.hex line %0d missing or not a result", name, i));
    for (int i = 0; i < pixel_count; i++)
      if ($isunknown(clamp_words[i]) || clamp_words[i] > 4'd1)
        fail($sformatf("case %s: clamped.hex line %0d missing or not a flag", name, i));

    // framing of the beat list
    in_pixel = 0;
    pixel    = 0;
    dropping = 1'b0;
    for (int i = 0; i < beat_count; i++) begin
      beat_last[i] = 1'b0;
      if (dropping) begin
        beat_pixel[i] = -1;
        if (beat_words[i][32])
          dropping = 1'b0;
      end else begin
        if (in_pixel == 0 && pixel < MAX_PIXELS)
          pixel_first[pixel] = i;
        beat_pixel[i] = pixel;
        if (beat_words[i][32] || in_pixel == PIXEL_BEATS - 1) begin
          beat_last[i] = 1'b1;
          dropping     = !beat_words[i][32];
          in_pixel     = 0;
          pixel++;
        end else begin
          in_pixel++;
        end
      end
    end
    if (pixel != pixel_count || in_pixel != 0)
      fail($sformatf("case %s: beats.hex frames %0d pixels, info.hex gives %0d", name, pixel, pixel_count));
    pixel_first[pixel_count] = beat_count;
  endtask

  // ---------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------

  function automatic logic [11:0] word_address(input logic [11:0] address);
    return {address[11:2], 2'b00};
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    case (word_address(address))
      REG_SEED_A1, REG_SEED_A2, REG_A_MAX:             return 32'h003F_FFFF;
      REG_SEED_D1, REG_SEED_D2, REG_D_MIN, REG_D_MAX:  return 32'h0000_FFFF;
      REG_SEED_B, REG_B_MAX:                           return 32'h000F_FFFF;
      REG_DAMPING:                                     return 32'hFF7F_7F7F;
      REG_DAMP_FLOOR:                                  return 32'hFFFF_FFFF;
      default:                                         return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(input logic [11:0] address);
    case (word_address(address))
      REG_SEED_A1:    return 32'h0000_3E80;
      REG_SEED_D1:    return 32'h0000_E7A2;
      REG_SEED_A2:    return 32'h0000_3E80;
      REG_SEED_D2:    return 32'h0000_F9AE;
      REG_SEED_B:     return 32'h0000_0000;
      REG_A_MAX:      return 32'h003F_FFFF;
      REG_B_MAX:      return 32'h000F_FFFF;
      REG_D_MIN:      return 32'h0000_1000;
      REG_D_MAX:      return 32'h0000_FF00;
      REG_DAMPING:    return 32'h331E_6276;
      REG_DAMP_FLOOR: return 32'h3580_0000;
      default:        return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit is_config(input logic [11:0] address);
    return register_mask(address) != 32'h0;
  endfunction

  function automatic bit is_response(input logic [11:0] address);
    return address[11:10] == 2'b01;
  endfunction

  function automatic bit is_readonly(input logic [11:0] address);
    case (word_address(address))
      REG_ID, REG_LANES, REG_STATUS, REG_PIXELS, REG_RESULTS,
      REG_LATE, REG_FRAMING, REG_CLAMPED, REG_REFUSED: return 1'b1;
      default:                                         return 1'b0;
    endcase
  endfunction

  function automatic int config_index(input logic [11:0] address);
    return int'((word_address(address) - REG_SEED_A1) >> 2);
  endfunction

  // ---------------------------------------------------------------
  // Models of registers and counters
  // ---------------------------------------------------------------

  // Set at run time, so that loops over the registers are not unrolled.
  int          register_count;
  int          counter_count;
  logic [31:0] config_model [0:10];
  int          model_pixels      = 0;
  int          model_results     = 0;
  int          model_late        = 0;
  int          model_framing     = 0;
  int          model_clamped     = 0;
  int          model_refused     = 0;
  bit          reload_model      = 1'b1;
  int          response_progress = -1;
  int          lanes             = 0;

  function automatic void reset_models();
    for (int i = 0; i < register_count; i++)
      config_model[i] = register_reset(REG_SEED_A1 + 12'(4 * i));
    model_pixels      = 0;
    model_results     = 0;
    model_late        = 0;
    model_framing     = 0;
    model_clamped     = 0;
    model_refused     = 0;
    reload_model      = 1'b1;
    response_progress = -1;
  endfunction

  // A refused write changes nothing, the response load's progress included.
  function automatic void note_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] resp);
    int word;
    if (resp == SLVERR) begin
      model_refused++;
    end else if (resp == OKAY) begin
      if (is_config(address))
        config_model[config_index(address)] = data & register_mask(address);
      if (is_response(address)) begin
        word = int'(address[9:2]);
        if (word == 0)
          response_progress = 1;
        else if (response_progress == word)
          response_progress++;
        else
          response_progress = -1;
        if (response_progress == 256) begin
          reload_model      = 1'b0;
          response_progress = -1;
        end
      end
    end
  endfunction

  function automatic logic [31:0] expected_status();
    return reload_model ? STATUS_RELOAD : 32'h0;
  endfunction

  // ---------------------------------------------------------------
  // Reset state of the bench
  // ---------------------------------------------------------------

  int  core_low_run = 0;
  int  axil_low_run = 0;
  bit  core_armed   = 1'b0;
  bit  axil_armed   = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_low_run <= core_low_run + 1;
      core_armed   <= 1'b1;
    end else begin
      core_low_run <= 0;
    end
  end

  always @(posedge axil_clk) begin
    if (axil_rst_n === 1'b0) begin
      axil_low_run <= axil_low_run + 1;
      axil_armed   <= 1'b1;
    end else begin
      axil_low_run <= 0;
    end
  end

  // ---------------------------------------------------------------
  // Histogram source
  // ---------------------------------------------------------------

  int     source_next  = 0;
  int     source_end   = 0;
  int     source_jump  = -1;
  longint source_start = 0;
  bit     source_gaps  = 1'b0;
  bit     source_drop  = 1'b0;
  bit     source_idle  = 1'b1;

  // A presented beat is held until taken, except when dropped for a reset.
  always @(posedge clk) begin
    int next;
    bit gap;

    next = source_next;
    if (hist_tvalid === 1'b1 && hist_tready === 1'b1 && rst_n === 1'b1)
      next = next + 1;
    if (source_jump >= 0) begin
      next        = source_jump;
      source_jump = -1;
    end
    if (source_drop) begin
      source_end  = next;
      source_drop = 1'b0;
    end
    source_next <= next;

    gap = 1'b0;
    if (source_gaps) begin
      source_random = xorshift(source_random);
      gap = source_random[1:0] == 2'b00;
    end

    if (hist_tvalid === 1'b1 && hist_tready !== 1'b1 && next < source_end) begin
      hist_tvalid <= 1'b1;
    end else if (next < source_end && cycle >= source_start && !gap) begin
      hist_tvalid <= 1'b1;
      hist_tdata  <= beat_words[next][31:0];
      hist_tlast  <= beat_words[next][32];
    end else begin
      hist_tvalid <= 1'b0;
      hist_tdata  <= '0;
      hist_tlast  <= 1'b0;
    end

    // idle one edge after the last transfer, once the monitor has seen it
    if (hist_tvalid !== 1'b1 && next >= source_end && source_jump < 0)
      source_idle = 1'b1;
  end

  // Beats of pixels first .. first + count - 1, presented from the next cycle.
  task automatic send_pixels(input int first, input int count);
    source_idle  = 1'b0;
    source_jump  = pixel_first[first];
    source_end   = pixel_first[first + count];
    source_start = cycle + 1;
  endtask

  task automatic wait_source_done(input longint limit);
    longint deadline;
    deadline = cycle + limit;
    wait (source_idle || cycle > deadline);
    if (cycle > deadline)
      fail($sformatf("histogram source stuck at beat %0d of %0d", source_next, source_end));
  endtask

  task automatic wait_beat(input int index, input longint limit);
    longint deadline;
    deadline = cycle + limit;
    wait (source_next >= index || cycle > deadline);
    if (cycle > deadline)
      fail($sformatf("histogram beat %0d not reached, source at %0d", index, source_next));
  endtask

  // ---------------------------------------------------------------
  // Result sink
  // ---------------------------------------------------------------

  typedef struct packed {
    longint       stamp;
    int           pixel;
    logic [127:0] expected;
    logic         clamp;
  } pending_t;

  pending_t pending [$];
  int       pending_count = 0;

  bit     sink_stalls   = 1'b0;
  bit     sink_pattern  = 1'b0;
  longint sink_low_from = NEVER;
  longint sink_low_to   = NEVER;

  // Random stalls keep res_tready high in every release cycle.
  always @(posedge clk) begin
    bit     ready;
    bit     second_next;
    longint next_release;
    ready = 1'b1;

    // release pattern
    // Every first beat is refused in its release cycle, so every result is
    // late by one cycle. Every second beat is held until the cycle before
    // the next release, so that the port frees as the next beat is loaded.
    if (sink_pattern) begin
      second_next  = res_tvalid === 1'b1 && (res_tlast === 1'b1 ? res_tready !== 1'b1 : res_tready === 1'b1);
      next_release = NEVER;
      for (int i = 0; i < pending.size() && next_release == NEVER; i++)
        if (pending[i].stamp + LATENCY > cycle)
          next_release = pending[i].stamp + LATENCY;
      if (second_next && next_release - (cycle + 1) > 1 && next_release - (cycle + 1) <= HOLD_LIMIT)
        ready = 1'b0;
      for (int i = 0; i < pending.size() && i < 2; i++)
        if (pending[i].stamp + LATENCY == cycle + 1)
          ready = 1'b0;
    end

    if (sink_stalls) begin
      sink_random = xorshift(sink_random);
      ready = sink_random[2:0] > 3'd2;
      for (int i = 0; i < pending.size() && i < 2; i++)
        if (pending[i].stamp + LATENCY == cycle + 1)
          ready = 1'b1;
    end
    if (cycle + 1 >= sink_low_from && cycle + 1 <= sink_low_to)
      ready = 1'b0;
    res_tready <= ready;
  end

  // ---------------------------------------------------------------
  // Core monitor: stamps, results, BIST read-back, reset outputs
  // ---------------------------------------------------------------

  longint last_beat_edge   = -10;
  longint last_stamp_edge  = -NEVER;
  bit     reload_block     = 1'b1;
  longint bist_block_from  = NEVER;
  bit     overdue_1        = 1'b0;
  bit     overdue_2        = 1'b0;
  int     blocked_beats    = 0;

  int           result_state     = 0;
  pending_t     current;
  bit           current_late     = 1'b0;
  logic [63:0]  current_beat0;
  longint       last_beat1_edge  = -1;
  longint       last_ontime_edge = -NEVER;
  bit           last_was_ontime  = 1'b0;
  bit           hold_valid       = 1'b0;
  logic [63:0]  hold_data;
  logic         hold_last;
  int           results_done     = 0;
  int           late_seen        = 0;
  longint       result_edges[$];
  longint       latency_min      = NEVER;
  longint       latency_max      = 0;
  int           loads_on_free    = 0;
  int           close_releases   = 0;
  longint       last_release     = -NEVER;

  typedef struct packed {
    longint      due;
    logic [63:0] data;
  } bist_read_t;

  bist_read_t  bist_reads [$];
  logic [63:0] bist_model [0:31][0:255];
  logic [63:0] bist_expect = '0;
  bit          bist_live   = 1'b0;

  function automatic string result_text(input logic [127:0] r);
    return $sformatf("A1=%0d D1=%0d A2=%0d ACCEPTED=%0d D2=%0d B=%0d CHI2=%0d RETRIES=%0d LATE=%0d FRAMING=%0d RSV=%0d",
                     r[21:0], r[37:22], r[59:38], r[63:60], r[79:64], r[99:80],
                     r[119:100], r[123:120], r[124], r[125], r[127:126]);
  endfunction

  function automatic void core_reset_seen();
    pending.delete();
    pending_count = 0;
    bist_reads.delete();
    result_state    = 0;
    hold_valid      = 1'b0;
    overdue_1       = 1'b0;
    overdue_2       = 1'b0;
    last_beat_edge  = -10;
    last_stamp_edge = -NEVER;
    last_was_ontime = 1'b0;
    bist_expect     = '0;
    bist_live       = 1'b0;
    reload_block    = 1'b1;
    reset_models();
  endfunction

  function automatic void histogram_transfer();
    int index;
    int pixel;
    index = source_next;
    if (cycle == last_beat_edge + 1)
      fail("histogram beats accepted in two consecutive cycles");
    last_beat_edge = cycle;
    if (reload_block)
      fail("histogram beat accepted while the response must be reloaded");
    if (cycle >= bist_block_from)
      fail("histogram beat accepted after bist_en was raised");
    if (overdue_1 && overdue_2)
      fail("histogram beat accepted while a result is overdue");
    if (index >= beat_count || hist_tdata !== beat_words[index][31:0] || hist_tlast !== beat_words[index][32]) begin
      fail($sformatf("histogram source out of step at beat %0d", index));
      return;
    end
    if (beat_last[index]) begin
      pixel = beat_pixel[index];
      if (cycle - last_stamp_edge < RESULT_SPACING)
        fail($sformatf("pixel %0d: last beat %0d cycles after the previous pixel's", pixel, cycle - last_stamp_edge));
      last_stamp_edge = cycle;
      pending.push_back('{stamp: cycle, pixel: pixel, expected: expected_words[pixel], clamp: clamp_words[pixel][0]});
      pending_count = pending.size();
      model_pixels++;
      if (expected_words[pixel][FRAMING_BIT])
        model_framing++;
    end
  endfunction

  function automatic void first_beat(input longint release_edge);
    longint latency;
    current       = pending.pop_front();
    pending_count = pending.size();
    current_late  = cycle > release_edge;
    current_beat0 = res_tdata;
    latency       = cycle - current.stamp;
    if (res_tdata !== current.expected[63:0])
      fail($sformatf("pixel %0d beat 0: got %s, expected %s", current.pixel,
                     result_text({64'h0, res_tdata}), result_text({64'h0, current.expected[63:0]})));
    if (current_late) begin
      late_seen++;
    end else begin
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (last_was_ontime && cycle - last_ontime_edge < RESULT_SPACING)
        fail($sformatf("pixel %0d: result %0d cycles after the previous one", current.pixel, cycle - last_ontime_edge));
      last_ontime_edge = cycle;
    end
    last_was_ontime = !current_late;
    if (release_edge == last_beat1_edge + 1)
      loads_on_free++;
    if (release_edge - last_release <= HOLD_LIMIT)
      close_releases++;
    last_release = release_edge;
    result_edges.push_back(cycle);
    model_results++;
    if (current_late)
      model_late++;
    if (current.clamp)
      model_clamped++;
    result_state = 1;
  endfunction

  function automatic void second_beat();
    logic [127:0] expected;
    logic [127:0] seen;
    logic [15:0]  d1;
    logic [15:0]  d2;
    logic [15:0]  d_min;
    logic [15:0]  d_max;
    expected           = current.expected;
    expected[LATE_BIT] = current_late;
    seen               = {res_tdata, current_beat0};
    if (res_tdata !== expected[127:64])
      fail($sformatf("pixel %0d beat 1: got %s, expected %s", current.pixel, result_text(seen), result_text(expected)));
    if (32'(seen[63:60]) + 32'(seen[123:120]) != 12)
      fail($sformatf("pixel %0d: ACCEPTED %0d + RETRIES %0d is not 12", current.pixel, seen[63:60], seen[123:120]));
    d1    = seen[37:22];
    d2    = seen[79:64];
    d_min = config_model[config_index(REG_D_MIN)][15:0];
    d_max = config_model[config_index(REG_D_MAX)][15:0];
    if ((d1 == d_min || d1 == d_max || d2 == d_min || d2 == d_max) != current.clamp)
      fail($sformatf("pixel %0d: clamp flag %0d of the case disagrees with D1 %0d and D2 %0d", current.pixel,
                     current.clamp, d1, d2));
    result_state    = 0;
    last_beat1_edge = cycle;
    results_done++;
  endfunction

  // A result whose release cycle found the port free must be on the port
  // from that cycle deadline it leaves. One queued behind a late result is
  // only held to order and flags.
  function automatic void result_check();
    longint release_edge;
    bit     overdue;
    bit     taken;

    if ($isunknown(res_tvalid))
      fail("res_tvalid unknown");
    if (res_tvalid === 1'b1 && ($isunknown(res_tdata) || $isunknown(res_tlast)))
      fail("result beat unknown");
    if (hold_valid && !(res_tvalid === 1'b1 && res_tdata === hold_data && res_tlast === hold_last))
      fail("result beat changed or withdrawn before it was taken");
    hold_valid = res_tvalid === 1'b1 && res_tready == 1'b0;
    hold_data  = res_tdata;
    hold_last  = res_tlast;

    overdue      = 1'b0;
    taken        = 1'b0;
    release_edge = NEVER;
    if (result_state == 0) begin
      if (pending.size() > 0) begin
        release_edge = pending[0].stamp + LATENCY;
        if (cycle >= release_edge && release_edge > last_beat1_edge && res_tvalid !== 1'b1)
          fail($sformatf("pixel %0d: no result on the port %0d cycles after its release cycle",
                         pending[0].pixel, cycle - release_edge));
      end
      if (res_tvalid === 1'b1) begin
        if (res_tlast === 1'b1)
          fail("result beat with res_tlast high where a first beat was due");
        else if (pending.size() == 0)
          fail("result beat with no pixel in fit");
        else if (cycle < release_edge)
          fail($sformatf("pixel %0d: result presented %0d cycles before its release cycle",
                         pending[0].pixel, release_edge - cycle));
        else if (res_tready == 1'b1) begin
          first_beat(release_edge);
          taken = 1'b1;
        end
      end
      if (!taken && pending.size() > 0 && cycle >= release_edge)
        overdue = 1'b1;
    end else begin
      if (res_tvalid !== 1'b1 || res_tlast !== 1'b1)
        fail($sformatf("pixel %0d: second beat not on the port after the first", current.pixel));
      else if (res_tready == 1'b1)
        second_beat();
      if (pending.size() > 0 && cycle >= pending[0].stamp + LATENCY)
        overdue = 1'b1;
    end
    overdue_2 = overdue_1;
    overdue_1 = overdue;
  endfunction

  function automatic void bist_check();
    int         sel;
    int         address;
    bist_read_t due_read;
    if ($isunknown(bist_rdata))
      fail("bist_rdata unknown");
    if (bist_reads.size() > 0 && bist_reads[0].due == cycle) begin
      due_read    = bist_reads.pop_front();
      bist_expect = due_read.data;
    end
    if (bist_rdata !== bist_expect)
      fail($sformatf("bist_rdata %h, expected %h", bist_rdata, bist_expect));
    if (bist_live && bist_men === 1'b1 && (bist_wen ^ bist_ren) === 1'b1) begin
      sel     = int'(bist_sel);
      address = int'(bist_addr);
      if (bist_wen) begin
        if (sel < 6 * lanes)
          bist_model[sel][address] = (sel % 6 < 4) ? {48'h0, bist_wdata[15:0]} : bist_wdata;
      end else begin
        bist_reads.push_back('{due: cycle + BIST_LATENCY, data: (sel < 6 * lanes) ? bist_model[sel][address] : 64'h0});
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      core_reset_seen();
    if (core_armed && core_low_run >= OUTPUT_LAG) begin
      if (hist_tready !== 1'b0)
        fail("hist_tready not low during core reset");
      if (res_tvalid !== 1'b0)
        fail("res_tvalid not low during core reset");
      if (bist_rdata !== '0)
        fail("bist_rdata not zero during core reset");
    end else if (core_armed && rst_n === 1'b1) begin
      if ($isunknown(hist_tready))
        fail("hist_tready unknown");
      if (hist_tvalid === 1'b1 && overdue_1 && overdue_2)
        blocked_beats++;
      if (hist_tvalid === 1'b1 && hist_tready === 1'b1)
        histogram_transfer();
      result_check();
      bist_check();
    end
  end

  // ---------------------------------------------------------------
  // Edge probe
  // ---------------------------------------------------------------

  // Once armed, the probe keeps the port as sampled at the first edge with
  // bist_en high or rst_n low, and counts the beats taken at later edges
  // while bist_en stays high. The single-edge tests judge from it, with no
  // output lag allowed.
  bit     probe_armed       = 1'b0;
  longint probe_edge        = NEVER;
  logic   probe_valid;
  logic   probe_ready;
  int     probe_beat;
  int     probe_taken       = 0;
  longint probe_taken_edge;
  int     probe_taken_first;
  int     probe_taken_last;

  always @(posedge clk) begin
    if (probe_armed && probe_edge == NEVER) begin
      if (bist_en === 1'b1 || rst_n === 1'b0) begin
        probe_edge  = cycle;
        probe_valid = hist_tvalid;
        probe_ready = hist_tready;
        probe_beat  = source_next;
      end
    end else if (probe_armed && bist_en === 1'b1 && rst_n === 1'b1 && hist_tvalid === 1'b1 && hist_tready === 1'b1) begin
      if (probe_taken == 0) begin
        probe_taken_edge  = cycle;
        probe_taken_first = source_next;
      end
      probe_taken++;
      probe_taken_last = source_next;
    end
  end

  task automatic arm_probe();
    probe_edge  = NEVER;
    probe_taken = 0;
    probe_armed = 1'b1;
  endtask

  task automatic wait_probe_edge(input string what);
    longint deadline;
    deadline = cycle + 16;
    wait (probe_edge != NEVER || cycle > deadline);
    if (probe_edge == NEVER)
      fail({what, ": no edge seen by the probe"});
  endtask

  // ---------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------

  typedef struct packed {
    logic        taken;
    logic        answered;
    logic        aborted;
    logic [1:0]  resp;
    logic [31:0] data;
    longint      taken_edge;
    int          cycles;
  } access_t;

  // Handshakes are seen by the AXI4-Lite monitor alone. Tasks drive the
  // channels and wait for its counts, because a task resumed at an edge may
  // run before or after the design's registers update.
  int          aw_count         = 0;
  int          ar_count         = 0;
  int          b_count          = 0;
  int          r_count          = 0;
  int          axil_reset_count = 0;
  longint      aw_edge;
  longint      ar_edge;
  longint      b_edge;
  longint      r_edge;
  logic [1:0]  b_resp_seen;
  logic [1:0]  r_resp_seen;
  logic [31:0] r_data_seen;
  bit          clear_reload_on_take = 1'b0;

  // axil_clk rises at even edge numbers.
  function automatic int axil_edges(input longint from_edge, input longint to_edge);
    return int'((to_edge >> 1) - (from_edge >> 1));
  endfunction

  task automatic axil_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, input int limit, output access_t result);
    int     handshakes;
    int     responses;
    int     resets;
    longint start_edge;
    longint deadline;

    result     = '0;
    resets     = axil_reset_count;
    start_edge = cycle;
    deadline   = axil_cycle + limit;
    if (write) begin
      handshakes     = aw_count;
      responses      = b_count;
      s_axil_awaddr  <= #DRIVE_DELAY address;
      s_axil_wdata   <= #DRIVE_DELAY data;
      s_axil_wstrb   <= #DRIVE_DELAY strobe;
      s_axil_awvalid <= #DRIVE_DELAY 1'b1;
      s_axil_wvalid  <= #DRIVE_DELAY 1'b1;
      wait (aw_count != handshakes || axil_reset_count != resets || axil_cycle > deadline);
      s_axil_awvalid <= #DRIVE_DELAY 1'b0;
      s_axil_wvalid  <= #DRIVE_DELAY 1'b0;
    end else begin
      handshakes     = ar_count;
      responses      = r_count;
      s_axil_araddr  <= #DRIVE_DELAY address;
      s_axil_arvalid <= #DRIVE_DELAY 1'b1;
      wait (ar_count != handshakes || axil_reset_count != resets || axil_cycle > deadline);
      s_axil_arvalid <= #DRIVE_DELAY 1'b0;
    end
    if (axil_reset_count != resets) begin
      result.aborted = 1'b1;
      return;
    end
    if (axil_cycle > deadline) begin
      fail($sformatf("%s of %h not taken in %0d axil_clk cycles", write ? "write" : "read", address, limit));
      result.aborted = 1'b1;
      return;
    end
    result.taken      = 1'b1;
    result.taken_edge = write ? aw_edge : ar_edge;

    // response phase
    if (write) begin
      s_axil_bready <= #DRIVE_DELAY 1'b1;
      wait (b_count != responses || axil_reset_count != resets || axil_cycle > deadline);
      s_axil_bready <= #DRIVE_DELAY 1'b0;
    end else begin
      s_axil_rready <= #DRIVE_DELAY 1'b1;
      wait (r_count != responses || axil_reset_count != resets || axil_cycle > deadline);
      s_axil_rready <= #DRIVE_DELAY 1'b0;
    end
    if (axil_reset_count != resets) begin
      result.aborted = 1'b1;
      return;
    end
    if (axil_cycle > deadline) begin
      fail($sformatf("%s of %h not answered in %0d axil_clk cycles", write ? "write" : "read", address, limit));
      result.aborted = 1'b1;
      return;
    end
    result.answered = 1'b1;
    result.resp     = write ? b_resp_seen : r_resp_seen;
    result.data     = write ? 32'h0 : r_data_seen;
    result.cycles   = axil_edges(start_edge, write ? b_edge : r_edge);
  endtask

  // One process drives the master and judges every checked access, so
  // that a call site only posts its request and waits.
  bit          request_pending = 1'b0;
  bit          request_write;
  bit          request_checked;
  bit          request_compare;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic [1:0]  request_resp;
  logic [31:0] request_expected;
  string       request_what;
  int          request_limit;
  access_t     request_result;

  task automatic judge_access(input access_t result);
    logic [11:0] address;
    address = request_address;
    if (!result.answered)
      return;
    if (result.cycles > ANSWER_LIMIT)
      fail($sformatf("%s of %h answered after %0d axil_clk cycles",
                     request_write ? "write" : "read", address, result.cycles));
    if (result.resp !== request_resp)
      fail($sformatf("%s of %h: response %b, expected %b",
                     request_write ? "write" : "read", address, result.resp, request_resp));
    if (request_write) begin
      note_write(word_address(address), request_data, result.resp);
    end else if ($isunknown(result.data)) begin
      fail($sformatf("read of %h: data unknown", address));
    end else if (request_compare && result.data !== request_expected) begin
      fail($sformatf("%s (%h) reads %h, expected %h", request_what, address, result.data, request_expected));
    end
  endtask

  initial begin : axil_master
    access_t result;
    forever begin
      wait (request_pending);
      clear_reload_on_take = request_checked && request_write && request_resp == OKAY && reload_model
                             && is_response(request_address) && request_address[9:2] == 8'd255
                             && response_progress == 255;
      axil_access(request_write, request_address, request_data, request_strobe, request_limit, result);
      clear_reload_on_take = 1'b0;
      if (request_checked)
        judge_access(result);
      request_result  = result;
      request_pending = 1'b0;
    end
  end

  task automatic post_access(input bit write, input bit checked, input logic [11:0] address,
                             input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] resp,
                             input int limit, output access_t result);
    request_write   = write;
    request_checked = checked;
    request_address = address;
    request_data    = data;
    request_strobe  = strobe;
    request_resp    = resp;
    request_limit   = limit;
    request_pending = 1'b1;
    wait (!request_pending);
    result = request_result;
  endtask

  task automatic axil_call(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int limit, output access_t result);
    post_access(write, 1'b0, address, data, strobe, OKAY, limit, result);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input logic [1:0] expect_resp);
    access_t result;
    request_compare = 1'b0;
    post_access(1'b1, 1'b1, address, data, strobe, expect_resp, ACCESS_LIMIT, result);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expect_resp);
    access_t result;
    request_compare = 1'b0;
    post_access(1'b0, 1'b1, address, 32'h0, 4'h0, expect_resp, ACCESS_LIMIT, result);
    data = result.data;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    access_t result;
    request_compare  = 1'b1;
    request_expected = expected;
    request_what     = what;
    post_access(1'b0, 1'b1, address, 32'h0, 4'h0, OKAY, ACCESS_LIMIT, result);
  endtask

  // ---------------------------------------------------------------
  // AXI4-Lite monitor
  // ---------------------------------------------------------------

  int          writes_open = 0;
  int          reads_open  = 0;
  bit          b_hold      = 1'b0;
  bit          r_hold      = 1'b0;
  logic [1:0]  b_hold_resp;
  logic [1:0]  r_hold_resp;
  logic [31:0] r_hold_data;

  function automatic void axil_check();
    bit aw_take;
    bit ar_take;
    bit b_take;
    bit r_take;

    if (axil_low_run >= 1 && axil_rst_n === 1'b0) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0
          || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail("AXI4-Lite handshake outputs not low during axil_rst_n");
    end
    if (axil_rst_n !== 1'b1) begin
      writes_open = 0;
      reads_open  = 0;
      b_hold      = 1'b0;
      r_hold      = 1'b0;
      axil_reset_count++;
      return;
    end
    if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
      fail("AXI4-Lite handshake output unknown");
      return;
    end
    if (s_axil_bvalid && $isunknown(s_axil_bresp))
      fail("s_axil_bresp unknown");
    if (s_axil_rvalid && ($isunknown(s_axil_rresp) || $isunknown(s_axil_rdata)))
      fail("s_axil_rresp or s_axil_rdata unknown");

    // the registered copy of rst_n may lag by one axil_clk cycle
    if (core_low_run >= 2 * OUTPUT_LAG && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail("AXI4-Lite access taken during core reset");

    if (s_axil_bvalid && writes_open == 0)
      fail("write response with no write outstanding");
    if (s_axil_rvalid && reads_open == 0)
      fail("read response with no read outstanding");
    if (b_hold && !(s_axil_bvalid && s_axil_bresp === b_hold_resp))
      fail("write response changed or withdrawn before it was taken");
    if (r_hold && !(s_axil_rvalid && s_axil_rresp === r_hold_resp && s_axil_rdata === r_hold_data))
      fail("read response changed or withdrawn before it was taken");
    b_hold      = s_axil_bvalid && !s_axil_bready;
    r_hold      = s_axil_rvalid && !s_axil_rready;
    b_hold_resp = s_axil_bresp;
    r_hold_resp = s_axil_rresp;
    r_hold_data = s_axil_rdata;

    aw_take = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
    ar_take = s_axil_arvalid && s_axil_arready;
    b_take  = s_axil_bvalid && s_axil_bready;
    r_take  = s_axil_rvalid && s_axil_rready;
    if (b_take) begin
      writes_open--;
      b_count++;
      b_edge      = cycle;
      b_resp_seen = s_axil_bresp;
    end
    if (r_take) begin
      reads_open--;
      r_count++;
      r_edge      = cycle;
      r_resp_seen = s_axil_rresp;
      r_data_seen = s_axil_rdata;
    end
    if ((aw_take || ar_take) && writes_open + reads_open > 0)
      fail("AXI4-Lite access taken while another is outstanding");
    if (aw_take && ar_take)
      fail("AXI4-Lite read and write taken in the same cycle");
    if (aw_take) begin
      writes_open++;
      aw_count++;
      aw_edge = cycle;
      if (clear_reload_on_take) begin
        reload_block         = 1'b0;
        clear_reload_on_take = 1'b0;
      end
    end
    if (ar_take) begin
      reads_open++;
      ar_count++;
      ar_edge = cycle;
    end
    if (s_axil_awvalid && s_axil_wvalid && s_axil_awready !== s_axil_wready)
      fail("s_axil_awready and s_axil_wready differ with both valid");
  endfunction

  always @(posedge axil_clk)
    if (axil_armed && core_armed)
      axil_check();

  // ---------------------------------------------------------------
  // Common sequences
  // ---------------------------------------------------------------

  // Both resets from time 0, released together after their minimum lengths.
  task automatic initial_reset();
    repeat (CORE_RESET_MIN) @(posedge clk);
    rst_n      <= #DRIVE_DELAY 1'b1;
    axil_rst_n <= #DRIVE_DELAY 1'b1;
  endtask

  // Asserted just after an axil_clk edge and released at one, so that an
  // access started on return is presented in the first cycle after.
  task automatic reset_pulse(input bit core, input bit axil, input int core_length, input bit present_beat);
    @(posedge axil_clk);
    if (core)
      rst_n <= #DRIVE_DELAY 1'b0;
    if (axil)
      axil_rst_n <= #DRIVE_DELAY 1'b0;
    for (int i = 1; i < core_length; i++)
      @(posedge clk);
    if (present_beat)
      source_start = cycle + 1;
    @(posedge clk);
    rst_n      <= #DRIVE_DELAY 1'b1;
    axil_rst_n <= #DRIVE_DELAY 1'b1;
  endtask

  task automatic check_status(input logic [31:0] expected, input string when);
    logic [31:0] value;
    read_register(REG_STATUS, value, OKAY);
    if (value !== expected)
      fail($sformatf("STATUS %h %s, expected %h", value, when, expected));
    if (value[0] && value[1])
      fail("STATUS shows BUSY and BIST together");
  endtask

  // PIXELS to REFUSED lie at consecutive words.
  task automatic check_counters(input string when);
    int    models [0:5];
    string names  [0:5];
    models = '{model_pixels, model_results, model_late, model_framing, model_clamped, model_refused};
    names  = '{"PIXELS", "RESULTS", "LATE", "FRAMING", "CLAMPED", "REFUSED"};
    for (int i = 0; i < counter_count; i++)
      read_expect(REG_PIXELS + 12'(4 * i), 32'(models[i]), {names[i], " ", when});
  endtask

  task automatic check_config(input string when);
    for (int i = 0; i < register_count; i++)
      read_expect(REG_SEED_A1 + 12'(4 * i), config_model[i], {"configuration register ", when});
  endtask

  task automatic check_reset_values(input string when);
    logic [31:0] value;
    read_expect(REG_ID, ID_VALUE, {"ID ", when});
    read_register(REG_LANES, value, OKAY);
    if (value < 2 || value > 5)
      fail($sformatf("LANES reads %0d %s", value, when));
    lanes = int'(value);
    check_status(STATUS_RELOAD, when);
    check_counters(when);
    check_config(when);
  endtask

  // The case's config.hex is written over the reset values.
  task automatic configure_case(input bit restore);
    if (restore)
      for (int i = 0; i < register_count; i++)
        write_register(REG_SEED_A1 + 12'(4 * i), register_reset(REG_SEED_A1 + 12'(4 * i)), 4'hF, OKAY);
    for (int i = 0; i < config_count; i++)
      write_register(config_words[i][43:32], config_words[i][31:0], 4'hF, OKAY);
    check_config("after configuration");
  endtask

  task automatic load_response(input bit fill_upper);
    logic [31:0] data;
    for (int n = 0; n < 256; n++) begin
      data = {16'h0, response_words[n][15:0]};
      if (fill_upper)
        data[31:16] = 16'hA5C3 ^ 16'(n * 257);
      write_register(REG_RESPONSE + 12'(4 * n), data, 4'hF, OKAY);
    end
    if (reload_model)
      fail("response load not complete in the bench's model");
  endtask

  task automatic wait_results(input longint limit);
    longint deadline;
    deadline = cycle + limit;
    wait ((source_idle && pending_count == 0 && result_state == 0) || cycle > deadline);
    if (cycle > deadline)
      fail($sformatf("results not complete: %0d pixels waiting, source at beat %0d of %0d",
                     pending_count, source_next, source_end));
  endtask

  task automatic wait_idle(input string when);
    logic [31:0] value;
    repeat (16) @(posedge clk);
    for (int i = 0; i < 16; i++) begin
      read_register(REG_STATUS, value, OKAY);
      if (!value[0])
        break;
      repeat (8) @(posedge clk);
    end
    if (value !== expected_status())
      fail($sformatf("STATUS %h %s, expected %h", value, when, expected_status()));
  endtask

  // Counters that change only when a result leaves, read between results.
  // follow_reads counts the results after which they were read.
  int follow_reads = 0;

  task automatic follow_results(input int count);
    int seen;
    int target;
    seen   = results_done;
    target = results_done + count;
    while (results_done < target && failures == 0) begin
      wait (results_done != seen || failures != 0);
      seen = results_done;
      repeat (8) @(posedge clk);
      if (pending.size() > 0 && pending[0].stamp + LATENCY < cycle + 64)
        continue;
      read_expect(REG_RESULTS, 32'(model_results), "RESULTS after a result");
      read_expect(REG_LATE,    32'(model_late),    "LATE after a result");
      read_expect(REG_CLAMPED, 32'(model_clamped), "CLAMPED after a result");
      if (results_done == seen)
        follow_reads++;
    end
  endtask

  task automatic run_pixels(input int first, input int count, input bit follow);
    @(posedge clk);
    send_pixels(first, count);
    if (follow) begin
      fork
        follow_results(count);
        wait_results(LATENCY + 4000 * count + 20000);
      join
    end else begin
      wait_results(LATENCY + 4000 * count + 20000);
    end
  endtask

  task automatic start_case(input bit restore, input bit fill_upper);
    configure_case(restore);
    load_response(fill_upper);
    check_status(32'h0, "after the response load");
  endtask

  // ---------------------------------------------------------------
  // BIST driver
  // ---------------------------------------------------------------

  task automatic bist_access(input bit write, input int sel, input int address, input logic [63:0] data);
    bist_sel   <= #DRIVE_DELAY 5'(sel);
    bist_addr  <= #DRIVE_DELAY 8'(address);
    bist_wdata <= #DRIVE_DELAY data;
    bist_men   <= #DRIVE_DELAY 1'b1;
    bist_wen   <= #DRIVE_DELAY write;
    bist_ren   <= #DRIVE_DELAY !write;
    @(posedge clk);
  endtask

  task automatic bist_idle(input int cycles);
    bist_men <= #DRIVE_DELAY 1'b0;
    bist_wen <= #DRIVE_DELAY 1'b0;
    bist_ren <= #DRIVE_DELAY 1'b0;
    repeat (cycles) @(posedge clk);
  endtask

  function automatic logic [63:0] bist_pattern(input int sel, input int address, input int pass);
    logic [63:0] value;
    value = 64'(sel * 256 + address + 1) * 64'h9E37_79B9_7F4A_7C15;
    value = value ^ (value >> 29);
    return pass[0] ? ~value : value;
  endfunction

  task automatic wait_status_bit(input logic [31:0] bit_mask, input bit level, input int limit, input string what);
    logic [31:0] value;
    longint      deadline;
    deadline = cycle + limit;
    forever begin
      read_register(REG_STATUS, value, OKAY);
      if (((value & bit_mask) != 0) == level)
        return;
      if (cycle > deadline) begin
        fail($sformatf("%s: STATUS %h after %0d cycles", what, value, limit));
        return;
      end
      repeat (16) @(posedge clk);
    end
  endtask

  // ---------------------------------------------------------------
  // Test: workload
  // ---------------------------------------------------------------

  // Cycles a pixel over whole periods in steady state. Results come in
  // groups of P = 2 x LANES, one from each phase, and the first group is a
  // start-up group, whose fits start when their pixels arrive. With t[i] the
  // first beat of the i-th result (from 1) and m the most whole periods
  // after result P + 1 + offset, the figure is
  // (t[P+1+offset+mP] - t[P+1+offset]) / (mP). The figure is taken at
  // offset 0; -1 means too few results for one whole period.
  function automatic real window_cycles(input int offset, output int periods);
    int period;
    int start;
    period  = 2 * lanes;
    start   = period + offset;
    periods = (period > 0) ? (result_edges.size() - 1 - start) / period : 0;
    if (periods < 1)
      return -1.0;
    return real'(result_edges[start + periods * period] - result_edges[start]) / real'(periods * period);
  endfunction

  task automatic test_workload();
    real pixel_cycles;
    real moved_cycles;
    int  periods;
    int  moved_periods;
    int  move;

    start_case(1'b0, 1'b0);
    run_pixels(0, pixel_count, 1'b1);
    wait_idle("after the workload");
    check_counters("after the workload");

    if (model_results != pixel_count)
      fail($sformatf("%0d results for %0d pixels", model_results, pixel_count));
    if (late_seen != 0)
      fail($sformatf("%0d results late with res_tready high", late_seen));
    if (result_edges.size() < 2 || latency_min != latency_max) begin
      fail($sformatf("latency not constant: %0d to %0d cycles", latency_min, latency_max));
      return;
    end
    pixel_cycles = window_cycles(0, periods);
    if (periods < 1) begin
      fail($sformatf("%0d results give no whole period of %0d after the first group", result_edges.size(), 2 * lanes));
      return;
    end
    $display("throughput: %0d results, %0d whole periods of %0d from result %0d: %0.2f cycles a pixel",
             result_edges.size(), periods, 2 * lanes, 2 * lanes + 1, pixel_cycles);
    // The window moved by one result and by one whole period must read the
    // same, or the figure depends on where its window starts
    for (int move_index = 0; move_index < 2; move_index++) begin
      move         = (move_index == 0) ? 1 : 2 * lanes;
      moved_cycles = window_cycles(move, moved_periods);
      $display("throughput: window moved by %0d results, %0d whole periods: %0.2f cycles a pixel",
               move, moved_periods, moved_cycles);
      if (moved_periods < 1 || moved_cycles != pixel_cycles)
        fail($sformatf("throughput window moved by %0d results reads %0.2f cycles a pixel against %0.2f",
                       move, moved_cycles, pixel_cycles));
    end
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE pixel_cycles %0.2f", pixel_cycles);
    $display("FIGURE latency_cycles %0d", latency_min);
    if (pixel_cycles * lanes > real'(LANE_CYCLES))
      fail($sformatf("%0.2f cycles per pixel at %0d lanes exceeds %0d cycles per lane", pixel_cycles, lanes, LANE_CYCLES));
  endtask

  // ---------------------------------------------------------------
  // Test: resets
  // ---------------------------------------------------------------

  // Outcome of a write cut by rst_n: taken before the reset it is wiped,
  // taken during it refused, taken after it done.
  task automatic sweep_core_reset(input bit write, input int span);
    access_t     result;
    logic [31:0] value;
    longint      assert_edge;
    longint      release_edge;

    for (int offset = 0; offset <= span; offset++) begin
      @(posedge axil_clk);
      fork
        axil_call(write, write ? REG_SEED_D1 : REG_ID, 32'h0000_2468, 4'hF, 64, result);
        begin
          repeat (offset) @(posedge clk);
          rst_n       <= #DRIVE_DELAY 1'b0;
          assert_edge = cycle + 1;
          repeat (CORE_RESET_MIN) @(posedge clk);
          rst_n        <= #DRIVE_DELAY 1'b1;
          release_edge = cycle + 1;
        end
      join
      repeat (3) @(posedge axil_clk);

      if (!result.answered) begin
        fail($sformatf("access cut by rst_n at offset %0d not answered", offset));
        continue;
      end
      if (result.resp !== OKAY && result.resp !== SLVERR)
        fail($sformatf("access cut by rst_n at offset %0d: response %b", offset, result.resp));
      if (result.taken_edge >= assert_edge && result.taken_edge < release_edge && result.resp !== SLVERR)
        fail($sformatf("access taken during rst_n at offset %0d answered %b", offset, result.resp));
      if (result.taken_edge >= release_edge && result.resp !== OKAY)
        fail($sformatf("access taken after rst_n at offset %0d answered %b", offset, result.resp));

      if (write) begin
        read_register(REG_SEED_D1, value, OKAY);
        if (result.taken_edge >= release_edge) begin
          if (value !== 32'h0000_2468)
            fail($sformatf("write after rst_n at offset %0d lost: SEED_D1 %h", offset, value));
        end else if (value !== register_reset(REG_SEED_D1)) begin
          fail($sformatf("write cut by rst_n at offset %0d left SEED_D1 %h", offset, value));
        end
        config_model[config_index(REG_SEED_D1)] = value;
      end else begin
        if (result.resp === OKAY && result.data !== ID_VALUE)
          fail($sformatf("read cut by rst_n at offset %0d: OKAY with %h", offset, result.data));
        if (result.resp === SLVERR && result.data !== 32'h0)
          fail($sformatf("read cut by rst_n at offset %0d: SLVERR with %h", offset, result.data));
      end
    end
  endtask

  // Outcome of a write cut by axil_rst_n: answered means done, never taken
  // means not done, taken alone may go either way. Busy writes never land.
  task automatic sweep_axil_reset(input bit write, input int span, input bit busy,
                                  inout int refused_min, inout int refused_max);
    access_t     result;
    access_t     after;
    logic [31:0] old_value;
    logic [31:0] new_value;

    for (int offset = 0; offset <= span; offset++) begin
      old_value = config_model[config_index(REG_SEED_D2)];
      new_value = (old_value ^ 32'h0000_0F0F) & register_mask(REG_SEED_D2);
      @(posedge axil_clk);
      fork
        axil_call(write, write ? REG_SEED_D2 : REG_ID, new_value, 4'hF, 64, result);
        begin
          repeat (offset) @(posedge clk);
          axil_rst_n <= #DRIVE_DELAY 1'b0;
          repeat (AXIL_RESET_MIN) @(posedge axil_clk);
          axil_rst_n <= #DRIVE_DELAY 1'b1;
          axil_call(1'b0, REG_SEED_D2, 32'h0, 4'h0, 64, after);
        end
      join

      if (!after.answered || after.resp !== OKAY || after.cycles > ANSWER_LIMIT) begin
        fail($sformatf("read in the first cycle after axil_rst_n at offset %0d: answered %0d, response %b, %0d cycles",
                       offset, after.answered, after.resp, after.cycles));
        continue;
      end
      if (write) begin
        if (busy) begin
          if (after.data !== old_value)
            fail($sformatf("busy write cut by axil_rst_n at offset %0d changed SEED_D2 to %h", offset, after.data));
          if (result.answered && result.resp !== SLVERR)
            fail($sformatf("busy write at offset %0d answered %b", offset, result.resp));
          if (result.answered) begin
            refused_min++;
            refused_max++;
          end else if (result.taken) begin
            refused_max++;
          end
        end else begin
          if (result.answered && (result.resp !== OKAY || after.data !== new_value))
            fail($sformatf("answered write at offset %0d: response %b, SEED_D2 %h", offset, result.resp, after.data));
          if (!result.taken && after.data !== old_value)
            fail($sformatf("write never taken at offset %0d changed SEED_D2 to %h", offset, after.data));
          if (after.data !== old_value && after.data !== new_value)
            fail($sformatf("write cut by axil_rst_n at offset %0d left SEED_D2 %h", offset, after.data));
        end
        config_model[config_index(REG_SEED_D2)] = after.data;
      end else if (result.answered && (result.resp !== OKAY || result.data !== ID_VALUE)) begin
        fail($sformatf("read answered before axil_rst_n at offset %0d: %b %h", offset, result.resp, result.data));
      end
    end
  endtask

  task automatic measure_access(input bit write, output int clk_cycles);
    access_t result;
    longint  start;
    @(posedge axil_clk);
    start = cycle;
    axil_call(write, write ? REG_SEED_B : REG_ID, 32'h0, 4'hF, ACCESS_LIMIT, result);
    clk_cycles = int'(cycle - start);
    if (write)
      note_write(REG_SEED_B, 32'h0, result.resp);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int          write_span;
    int          read_span;
    int          refused_min;
    int          refused_max;
    int          first_pixels;
    int          handshakes;
    longint      deadline;

    first_pixels = pixel_count < 3 ? pixel_count : 3;

    // time-0 reset already released; a write in its first cycle
    write_register(REG_SEED_D1, 32'h0000_1357, 4'hF, OKAY);
    read_expect(REG_SEED_D1, 32'h0000_1357, "SEED_D1 written in the first cycle after reset");
    write_register(REG_SEED_D1, register_reset(REG_SEED_D1), 4'hF, OKAY);
    check_reset_values("after the random start");

    // rst_n during loading and fitting
    configure_case(1'b0);
    load_response(1'b0);
    wait_beat(pixel_first[2] + 40, LATENCY);
    write_register(REG_SEED_B, 32'h0000_0100, 4'hF, SLVERR);
    source_drop <= #DRIVE_DELAY 1'b1;
    reset_pulse(1'b1, 1'b0, 12, 1'b0);
    read_expect(REG_ID, ID_VALUE, "ID read in the first cycle after rst_n");
    check_reset_values("after rst_n in traffic");

    // rst_n across one write and one read
    measure_access(1'b1, write_span);
    measure_access(1'b0, read_span);
    sweep_core_reset(1'b1, write_span + 4);
    sweep_core_reset(1'b0, read_span + 4);
    read_register(REG_REFUSED, value, OKAY);
    model_refused = int'(value);

    // axil_rst_n across one write and one read, idle
    refused_min = model_refused;
    refused_max = model_refused;
    sweep_axil_reset(1'b1, write_span + 4, 1'b0, refused_min, refused_max);
    sweep_axil_reset(1'b0, read_span + 4, 1'b0, refused_min, refused_max);
    check_counters("after axil_rst_n sweeps while idle");

    // axil_rst_n alone at minimum length with a write response held
    write_register(REG_A_MAX, 32'h0000_1000, 4'h3, SLVERR);
    write_register(REG_SEED_A2, 32'h0000_1111, 4'hF, OKAY);
    handshakes     = aw_count;
    deadline       = axil_cycle + ANSWER_LIMIT;
    s_axil_awaddr  <= #DRIVE_DELAY REG_SEED_B;
    s_axil_wdata   <= #DRIVE_DELAY 32'h0000_0777;
    s_axil_wstrb   <= #DRIVE_DELAY 4'hF;
    s_axil_awvalid <= #DRIVE_DELAY 1'b1;
    s_axil_wvalid  <= #DRIVE_DELAY 1'b1;
    s_axil_bready  <= #DRIVE_DELAY 1'b0;
    wait (aw_count != handshakes || axil_cycle > deadline);
    s_axil_awvalid <= #DRIVE_DELAY 1'b0;
    s_axil_wvalid  <= #DRIVE_DELAY 1'b0;
    if (aw_count == handshakes)
      fail("write with s_axil_bready low not taken");
    repeat (20) @(posedge axil_clk);
    if (!b_hold || b_hold_resp !== OKAY)
      fail("write response not held while s_axil_bready is low");
    note_write(REG_SEED_B, 32'h0000_0777, OKAY);
    reset_pulse(1'b0, 1'b1, 2 * AXIL_RESET_MIN, 1'b0);
    write_register(REG_SEED_A1, 32'h0000_2222, 4'hF, OKAY);
    check_config("after axil_rst_n alone");
    check_counters("after axil_rst_n alone");
    check_status(STATUS_RELOAD, "after axil_rst_n alone");

    // rst_n alone at minimum length, a beat in its first cycle
    @(posedge clk);
    send_pixels(0, first_pixels);
    source_start = NEVER;
    reset_pulse(1'b1, 1'b0, CORE_RESET_MIN, 1'b1);
    write_register(REG_SEED_D2, 32'h0000_F000, 4'hF, OKAY);
    read_expect(REG_SEED_D2, 32'h0000_F000, "SEED_D2 written in the first cycle after rst_n");
    write_register(REG_SEED_D2, register_reset(REG_SEED_D2), 4'hF, OKAY);
    check_reset_values("after rst_n alone");

    // recovery, with axil_rst_n across accesses while pixels are in fit
    repeat (200) @(posedge clk);
    if (source_next != 0)
      fail("beat presented after rst_n accepted before the response load");
    configure_case(1'b0);
    load_response(1'b0);
    wait_source_done(8 * RESULT_SPACING * first_pixels + 4000);
    refused_min = model_refused;
    refused_max = model_refused;
    sweep_axil_reset(1'b1, write_span + 4, 1'b1, refused_min, refused_max);
    sweep_axil_reset(1'b0, read_span + 4, 1'b1, refused_min, refused_max);
    reset_pulse(1'b0, 1'b1, 2 * AXIL_RESET_MIN, 1'b0);
    read_register(REG_REFUSED, value, OKAY);
    if (int'(value) < refused_min || int'(value) > refused_max)
      fail($sformatf("REFUSED %0d after busy writes cut by axil_rst_n, expected %0d to %0d",
                     value, refused_min, refused_max));
    model_refused = int'(value);
    check_status(STATUS_BUSY, "with pixels in fit");
    wait_results(LATENCY + 4000);
    wait_idle("after recovery");
    check_counters("after recovery");
    if (model_results != first_pixels)
      fail($sformatf("%0d results after recovery, expected %0d", model_results, first_pixels));

    // both resets together at minimum length after traffic
    reset_pulse(1'b1, 1'b1, CORE_RESET_MIN, 1'b0);
    read_expect(REG_ID, ID_VALUE, "ID read in the first cycle after both resets");
    check_reset_values("after both resets");

    resets_in_fit(first_pixels);
    reset_with_offered_beat();
  endtask

  // ---------------------------------------------------------------
  // rst_n against a beat
  // ---------------------------------------------------------------

  // rst_n falls in the cycle in which hist_tready rises for a waiting
  // beat, and no beat may be handed over at the edge that ends it. The
  // waits start from a falling edge, so that they resume at the rise and
  // never on a value that the same rising edge is about to change.
  task automatic reset_with_offered_beat();
    int     beat;
    longint deadline;

    configure_case(1'b0);
    load_response(1'b0);
    @(posedge clk);
    send_pixels(0, 1);
    wait (source_jump < 0);
    @(negedge clk);
    wait_beat(pixel_first[0] + 40, 4 * PIXEL_BEATS);
    @(negedge clk);
    deadline = cycle + 16;
    wait (hist_tready === 1'b0);
    wait (hist_tready === 1'b1 || cycle > deadline);
    if (hist_tready !== 1'b1 || hist_tvalid !== 1'b1)
      fail($sformatf("rst_n with an offered beat: hist_tready %b and hist_tvalid %b before the reset",
                     hist_tready, hist_tvalid));
    beat = source_next;
    arm_probe();
    rst_n       <= #DRIVE_DELAY 1'b0;
    source_drop <= #DRIVE_DELAY 1'b1;
    wait_probe_edge("rst_n with an offered beat");
    probe_armed = 1'b0;
    $display("resets: rst_n first low at edge %0d, beat %0d offered with hist_tready high from edge %0d, %s %b",
             probe_edge, beat, probe_edge - 1, "hist_tready at the edge", probe_ready);
    if (probe_valid !== 1'b1 || probe_beat != beat)
      fail($sformatf("rst_n with an offered beat: edge %0d holds beat %0d with hist_tvalid %b, expected beat %0d",
                     probe_edge, probe_beat, probe_valid, beat));
    if (probe_ready !== 1'b0)
      fail($sformatf("hist_tready %b at edge %0d, the first with rst_n low: beat %0d handed over to the reset",
                     probe_ready, probe_edge, beat));
    @(negedge clk);
    repeat (CORE_RESET_MIN - 1) @(posedge clk);
    rst_n <= #DRIVE_DELAY 1'b1;
    check_reset_values("after rst_n with an offered beat");

    // a whole pixel after the reset
    configure_case(1'b0);
    load_response(1'b0);
    run_pixels(0, 1, 1'b0);
    wait_idle("after rst_n with an offered beat");
    check_counters("after rst_n with an offered beat");
    if (model_results != 1)
      fail($sformatf("%0d results after rst_n with an offered beat, expected 1", model_results));
  endtask

  // ---------------------------------------------------------------
  // Resets spread over the slots of a fit
  // ---------------------------------------------------------------

  // rst_n falls at four instants 350 cycles apart while every pixel is in
  // fit, each at both parities of the bin. A lane that holds a pixel runs
  // an accumulator pass of more than 500 cycles at least once every 1,400,
  // so some instant cuts a pass in each such lane. No AXI4-Lite access may
  // come between the status read and the reset, because it would align
  // the instant to axil_clk and lose the odd parity.
  localparam int FIT_RESETS      = 8;
  localparam int FIT_RESET_START = 1500;
  localparam int FIT_RESET_STEP  = 350;

  task automatic resets_in_fit(input int pixels);
    for (int spot = 0; spot < FIT_RESETS; spot++) begin
      reset_pulse(1'b1, 1'b0, CORE_RESET_MIN, 1'b0);
      load_response(1'b0);
      send_pixels(0, pixels);
      wait_source_done(8 * RESULT_SPACING * pixels + 4000);
      check_status(STATUS_BUSY, $sformatf("before reset %0d in fit", spot));
      repeat (FIT_RESET_START + FIT_RESET_STEP * (spot / 2) + spot % 2) @(posedge clk);
      rst_n <= #DRIVE_DELAY 1'b0;
      repeat (CORE_RESET_MIN) @(posedge clk);
      rst_n <= #DRIVE_DELAY 1'b1;
    end
    reset_pulse(1'b1, 1'b0, CORE_RESET_MIN, 1'b0);
    check_reset_values("after the resets in fit");
  endtask

  // ---------------------------------------------------------------
  // Test: backpressure
  // ---------------------------------------------------------------

  task automatic test_backpressure();
    int     count;
    longint release_edge;
    int     stall_pixel;

    // Two pixels for every phase before the stall, so that fits end behind
    // release entries that hold stalled results
    count       = 4 * lanes + 4 > 14 ? 4 * lanes + 4 : 14;
    stall_pixel = 4;
    if (pixel_count < count)
      fail($sformatf("case %s has %0d pixels, backpressure needs %0d", case_name, pixel_count, count));

    // the last four pixels wait for the stall, so that beats meet it
    start_case(1'b0, 1'b0);
    @(posedge clk);
    send_pixels(0, count - 4);

    // one cycle low at the release of pixel 1
    while (pending.size() == 0 || pending[pending.size() - 1].pixel < 1)
      @(posedge clk);
    release_edge  = pending[pending.size() - 1].stamp + LATENCY;
    sink_low_from = release_edge;
    sink_low_to   = release_edge;
    while (results_done < 2)
      @(posedge clk);
    if (model_late != 1)
      fail($sformatf("%0d late results after one cycle of res_tready low", model_late));
    repeat (8) @(posedge clk);
    read_expect(REG_LATE, 32'h1, "LATE after one late result");

    // 20,000 cycles low from the release of a later pixel
    while (pending.size() == 0 || pending[0].pixel < stall_pixel)
      @(posedge clk);
    release_edge  = pending[0].stamp + LATENCY;
    sink_low_from = release_edge;
    sink_low_to   = release_edge + 19999;
    while (cycle < release_edge + 16)
      @(posedge clk);
    wait_source_done(2 * LATENCY + 20000);
    @(posedge clk);
    send_pixels(count - 4, 4);
    while (cycle < release_edge + 4000)
      @(posedge clk);
    check_status(STATUS_BUSY | STATUS_OVERDUE, "while results are overdue");
    while (cycle < sink_low_to + 16)
      @(posedge clk);
    wait_results(LATENCY + 4000 * count);
    if (blocked_beats == 0)
      fail("no histogram beat was presented while results were overdue");
    wait_idle("after backpressure");
    check_counters("after backpressure");
    if (model_results != count)
      fail($sformatf("%0d results for %0d pixels", model_results, count));
    if (model_late < 3)
      fail($sformatf("only %0d late results after a 20,000-cycle stall", model_late));
  endtask

  // ---------------------------------------------------------------
  // Test: axil
  // ---------------------------------------------------------------

  string other_cases [0:3] = '{"numeric", "clamp", "framing", "workload"};

  // A case whose configuration differs from the first one's.
  function automatic bit other_case_differs(input logic [31:0] first_config [0:10]);
    logic [31:0] values [0:10];
    for (int i = 0; i < register_count; i++)
      values[i] = register_reset(REG_SEED_A1 + 12'(4 * i));
    for (int i = 0; i < config_count; i++)
      if (is_config(config_words[i][43:32]))
        values[config_index(config_words[i][43:32])] = config_words[i][31:0] & register_mask(config_words[i][43:32]);
    for (int i = 0; i < register_count; i++)
      if (values[i] != first_config[i])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic test_axil();
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] saved [0:10];
    logic [31:0] patterns [0:3];
    logic [11:0] unmapped [0:7];
    logic [3:0]  strobes [0:4];
    access_t     write_result;
    access_t     read_result;
    string       other;
    int          count;


    // configuration registers written and read back
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5555_5555, 32'hAAAA_AAAA};
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < register_count; i++)
        write_register(REG_SEED_A1 + 12'(4 * i), patterns[p] ^ 32'(i * 32'h0101_0101), 4'hF, OKAY);
      check_config("after a pattern write");
    end
    write_register(REG_SEED_B + 12'd2, 32'h0001_2345, 4'hF, OKAY);
    read_expect(REG_SEED_B + 12'd3, 32'h0001_2345, "SEED_B through a misaligned address");

    // read-only and unmapped addresses, partial strobes
    for (int i = 0; i < 9; i++) begin
      address = (i < 3) ? 12'(4 * i) : 12'(REG_PIXELS + 4 * (i - 3));
      write_register(address, 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    read_expect(REG_ID, ID_VALUE, "ID after a refused write");
    check_status(STATUS_RELOAD, "after refused writes");
    unmapped = '{12'h00C, 12'h028, 12'h03C, 12'h06C, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
    for (int i = 0; i < 8; i++) begin
      write_register(unmapped[i], 32'h1234_5678, 4'hF, SLVERR);
      read_register(unmapped[i], value, SLVERR);
      if (value !== 32'h0)
        fail($sformatf("unmapped read of %h returns %h", unmapped[i], value));
    end
    strobes = '{4'h0, 4'h1, 4'h7, 4'h8, 4'hE};
    for (int i = 0; i < 5; i++) begin
      write_register(REG_SEED_D1, 32'h0000_0001 + 32'(i), strobes[i], SLVERR);
      write_register(REG_RESPONSE + 12'(4 * i), 32'h0000_0001, strobes[i], SLVERR);
    end
    check_config("after refused writes");
    read_register(REG_RESPONSE, value, OKAY);
    if (value !== 32'h0)
      fail($sformatf("response window reads %h", value));
    read_register(REG_RESPONSE + 12'h3FC, value, OKAY);
    if (value !== 32'h0)
      fail($sformatf("response window reads %h", value));
    check_counters("after refused writes");

    // simultaneous read and write
    @(posedge axil_clk);
    fork
      axil_access(1'b1, REG_SEED_D2, 32'h0000_4321, 4'hF, ACCESS_LIMIT, write_result);
      axil_access(1'b0, REG_SEED_D2, 32'h0, 4'h0, ACCESS_LIMIT, read_result);
    join
    if (write_result.resp !== OKAY || read_result.resp !== OKAY || read_result.data !== 32'h0000_4321)
      fail($sformatf("simultaneous read and write: write %b, read %b with %h",
                     write_result.resp, read_result.resp, read_result.data));
    if (write_result.taken_edge > read_result.taken_edge)
      fail("simultaneous read taken before the write");
    note_write(REG_SEED_D2, 32'h0000_4321, write_result.resp);

    // response load order
    for (int n = 0; n < 10; n++)
      write_register(REG_RESPONSE + 12'(4 * n), {16'h0, response_words[n][15:0]}, 4'hF, OKAY);
    write_register(REG_RESPONSE + 12'(4 * 20), {16'h0, response_words[20][15:0]}, 4'hF, OKAY);
    for (int n = 10; n < 256; n++)
      write_register(REG_RESPONSE + 12'(4 * n), {16'h0, response_words[n][15:0]}, 4'hF, OKAY);
    check_status(STATUS_RELOAD, "after an out-of-order response load");
    for (int n = 0; n < 10; n++)
      write_register(REG_RESPONSE + 12'(4 * n), {16'h0, response_words[n][15:0]}, 4'hF, OKAY);
    check_status(STATUS_RELOAD, "during a response load");
    configure_case(1'b1);
    for (int n = 0; n < 256; n++) begin
      if (n == 128) begin
        write_register(REG_SEED_B, config_model[config_index(REG_SEED_B)], 4'hF, OKAY);
        write_register(REG_RESPONSE + 12'(4 * n), 32'h0000_FFFF, 4'h3, SLVERR);
      end
      write_register(REG_RESPONSE + 12'(4 * n), {~16'(n), response_words[n][15:0]}, 4'hF, OKAY);
    end
    check_status(32'h0, "after a restarted response load");
    check_counters("before traffic");

    // writes refused while busy
    for (int i = 0; i < register_count; i++)
      saved[i] = config_model[i];
    @(posedge clk);
    send_pixels(0, pixel_count);
    wait_beat(1, 1000);
    check_status(STATUS_BUSY, "while loading");
    for (int i = 0; i < register_count; i++)
      write_register(REG_SEED_A1 + 12'(4 * i), ~saved[i], 4'hF, SLVERR);
    write_register(REG_RESPONSE, 32'h0000_0000, 4'hF, SLVERR);
    write_register(REG_RESPONSE + 12'h3FC, 32'h0000_0000, 4'hF, SLVERR);
    wait_source_done(4000 * pixel_count + LATENCY);
    repeat (3000) @(posedge clk);
    for (int i = 0; i < register_count; i++)
      write_register(REG_SEED_A1 + 12'(4 * i), ~saved[i], 4'hF, SLVERR);
    for (int n = 0; n < 4; n++)
      write_register(REG_RESPONSE + 12'(4 * n), 32'h0000_1111, 4'hF, SLVERR);
    check_status(STATUS_BUSY, "with pixels in fit");
    check_config("after busy writes");
    read_expect(REG_ID, ID_VALUE, "ID while busy");
    read_expect(REG_REFUSED, 32'(model_refused), "REFUSED while busy");
    wait_results(LATENCY + 4000 * pixel_count);
    wait_idle("after traffic");
    check_counters("after traffic");

    // another case's configuration, written while idle and used
    for (int i = 0; i < register_count; i++)
      saved[i] = config_model[i];
    other = "";
    foreach (other_cases[i]) begin
      count = failures;
      load_case(other_cases[i]);
      if (failures == count && other_case_differs(saved)) begin
        other = other_cases[i];
        break;
      end
    end
    if (other == "") begin
      fail("no case with another configuration");
      return;
    end
    count = pixel_count < 2 ? pixel_count : 2;
    $display("axil: configuration of case %s, %0d pixels", other, count);
    start_case(1'b1, 1'b1);
    run_pixels(0, count, 1'b0);
    wait_idle("after the second configuration");
    check_counters("after the second configuration");
  endtask

  // ---------------------------------------------------------------
  // Test: bist
  // ---------------------------------------------------------------

  task automatic bist_write_all(input int pass);
    @(posedge clk);
    for (int sel = 0; sel < 6 * lanes; sel++)
      for (int address = 0; address < 256; address++)
        bist_access(1'b1, sel, address, bist_pattern(sel, address, pass));
  endtask

  // Reads that the monitor compares with its model of every SRAM.
  task automatic bist_read(input int first_sel, input int last_sel, input int step);
    @(posedge clk);
    for (int sel = first_sel; sel <= last_sel; sel += step)
      for (int address = 0; address < 256; address++)
        bist_access(1'b0, sel, address, 64'h0);
    bist_idle(BIST_LATENCY + 2);
  endtask

  task automatic bist_patterns();
    int sels;
    sels = 6 * lanes;
    for (int pass = 0; pass < 2; pass++) begin
      bist_write_all(pass);

      // selects past the last lane, and cycles that are no access
      for (int sel = sels; sel < 32; sel++) begin
        bist_access(1'b1, sel, sel, 64'hFFFF_FFFF_FFFF_FFFF);
        bist_access(1'b0, sel, sel, 64'h0);
      end
      bist_sel   <= #DRIVE_DELAY 5'd0;
      bist_addr  <= #DRIVE_DELAY 8'd7;
      bist_wdata <= #DRIVE_DELAY 64'h0123_4567_89AB_CDEF;
      bist_men   <= #DRIVE_DELAY 1'b1;
      bist_wen   <= #DRIVE_DELAY 1'b1;
      bist_ren   <= #DRIVE_DELAY 1'b1;
      @(posedge clk);
      bist_men   <= #DRIVE_DELAY 1'b0;
      bist_wen   <= #DRIVE_DELAY 1'b1;
      bist_ren   <= #DRIVE_DELAY 1'b0;
      bist_sel   <= #DRIVE_DELAY 5'd4;
      @(posedge clk);
      bist_ren   <= #DRIVE_DELAY 1'b1;
      bist_wen   <= #DRIVE_DELAY 1'b0;
      bist_read(0, sels - 1, 1);
    end
  endtask

  task automatic bist_enter(input string what);
    @(posedge clk);
    bist_en         <= #DRIVE_DELAY 1'b1;
    bist_block_from = cycle + 1 + OUTPUT_LAG;
    wait_status_bit(STATUS_BIST, 1'b1, 2000, what);
    @(posedge clk);
    bist_live = 1'b1;
  endtask

  task automatic bist_leave(input string what);
    @(posedge clk);
    bist_live         = 1'b0;
    bist_en           <= #DRIVE_DELAY 1'b0;
    reload_block      = 1'b1;
    reload_model      = 1'b1;
    response_progress = -1;
    bist_block_from   = NEVER;
    wait_status_bit(STATUS_BIST, 1'b0, 2000, what);
  endtask

  // Leaves BIST mode where it was entered, or drops bist_en where it was not
  task automatic bist_end(input bit entered, input string what);
    if (entered) begin
      bist_leave({"BIST mode not left after ", what});
      check_status(STATUS_RELOAD, {"after ", what});
    end else begin
      @(posedge clk);
      bist_en         <= #DRIVE_DELAY 1'b0;
      bist_block_from = NEVER;
    end
  endtask

  // Every bit of the response words takes both values.
  function automatic logic [15:0] response_pattern(input int n);
    return {8'(n) ^ 8'hA5, ~8'(n)};
  endfunction

  // A response load over AXI4-Lite must reach the response SRAM of every
  // lane with all 16 bits. Then nothing may write an SRAM while the
  // fitter is idle: the patterns written in one BIST session must still
  // be there in the next, after three slots outside BIST mode.
  task automatic bist_idle_sessions();
    for (int n = 0; n < 256; n++)
      write_register(REG_RESPONSE + 12'(4 * n), {16'h5A5A ^ 16'(n), response_pattern(n)}, 4'hF, OKAY);
    check_status(32'h0, "after the response pattern load");
    for (int lane = 0; lane < lanes; lane++)
      for (int n = 0; n < 256; n++)
        bist_model[6 * lane + 3][n] = {48'h0, response_pattern(n)};

    bist_enter("BIST mode not entered after the response pattern load");
    bist_read(3, 6 * lanes - 1, 6);
    bist_write_all(2);
    bist_idle(1);
    bist_read(0, 6 * lanes - 1, 1);
    bist_leave("BIST mode not left after the patterns");
    check_status(STATUS_RELOAD, "between BIST sessions");

    repeat (3 * 700) @(posedge clk);
    bist_enter("BIST mode not entered again while idle");
    bist_read(0, 6 * lanes - 1, 1);
    bist_leave("BIST mode not left after the idle check");
    check_status(STATUS_RELOAD, "after the idle check");
  endtask

  // BIST mode follows an idle fitter within ten cycles. The rest of the
  // bound covers the STATUS polling and its reads.
  localparam int BIST_ENTRY = 256;

  // bist_en is driven in the cycle in which the first beat appears, so
  // that both are first sampled high at the probe's edge. The wait starts
  // from a falling edge, so that it resumes at the beat's rising edge.
  task automatic bist_with_offered_beat(input int pixel);
    logic [31:0] value;
    longint      deadline;

    check_status(32'h0, "before bist_en with an offered first beat");
    @(negedge clk);
    arm_probe();
    deadline = cycle + 16;
    send_pixels(pixel, 1);
    wait (hist_tvalid === 1'b1 || cycle > deadline);
    bist_en <= #DRIVE_DELAY 1'b1;
    wait_probe_edge("bist_en with an offered first beat");
    bist_block_from = probe_edge + 1 + OUTPUT_LAG;
    $display("bist: bist_en first high at edge %0d, beat %0d offered for the first time, hist_tready %b",
             probe_edge, probe_beat, probe_ready);
    if (probe_valid !== 1'b1 || probe_ready !== 1'b0 || probe_beat != pixel_first[pixel])
      fail($sformatf("bist_en with an offered first beat: edge %0d holds beat %0d, hist_tvalid %b, hist_tready %b",
                     probe_edge, probe_beat, probe_valid, probe_ready));

    // BIST mode with the beat held
    wait_status_bit(STATUS_BIST, 1'b1, BIST_ENTRY, "BIST mode not entered after bist_en with an offered first beat");
    read_register(REG_STATUS, value, OKAY);
    repeat (64) @(posedge clk);
    bist_end(value[1], "bist_en with an offered first beat");
    probe_armed = 1'b0;
    if (probe_taken != 0)
      fail($sformatf("beat %0d taken at edge %0d, %0d after bist_en was first sampled high with it, %0d taken %s",
                     probe_taken_first, probe_taken_edge, probe_taken_edge - probe_edge, probe_taken,
                     "with bist_en high"));

    if (reload_model)
      load_response(1'b0);
    wait_results(LATENCY + 4000);
    wait_idle("after bist_en with an offered first beat");
    check_counters("after bist_en with an offered first beat");
  endtask

  // bist_en is driven in the cycle in which hist_tready rises for a first
  // beat, so that it is first sampled high at the edge that takes the beat.
  // The next pixel's first beat waits on the port behind it.
  task automatic bist_with_taken_beat(input int pixel);
    logic [31:0] value;
    int          beats;
    bit          loaded;
    longint      deadline;

    beats = pixel_first[pixel + 1] - pixel_first[pixel];
    check_status(32'h0, "before bist_en with a taken first beat");
    @(negedge clk);
    arm_probe();
    deadline = cycle + 16;
    send_pixels(pixel, 2);
    wait (hist_tready === 1'b1 || cycle > deadline);
    bist_en <= #DRIVE_DELAY 1'b1;
    wait_probe_edge("bist_en with a taken first beat");
    $display("bist: bist_en first high at edge %0d, beat %0d offered with hist_tready %b",
             probe_edge, probe_beat, probe_ready);
    if (probe_valid !== 1'b1 || probe_ready !== 1'b1 || probe_beat != pixel_first[pixel])
      fail($sformatf("bist_en with a taken first beat: edge %0d holds beat %0d, hist_tvalid %b, hist_tready %b",
                     probe_edge, probe_beat, probe_valid, probe_ready));

    // the pixel loads to its end
    deadline = probe_edge + 4 * beats;
    wait (source_next >= pixel_first[pixel + 1] || cycle > deadline);
    loaded = source_next >= pixel_first[pixel + 1];
    if (!loaded || probe_taken != beats - 1)
      fail($sformatf("pixel %0d: %0d of its %0d beats taken in %0d cycles from the edge of its first beat %s",
                     pixel, probe_taken + 1, beats, 4 * beats, "with bist_en high"));
    if (loaded)
      bist_block_from = cycle + 1 + OUTPUT_LAG;

    // BIST mode once the result has left
    deadline = (loaded ? last_stamp_edge : deadline) + LATENCY + BIST_ENTRY;
    wait_status_bit(STATUS_BIST, 1'b1, int'(deadline - cycle),
                    "BIST mode not entered after the pixel of a taken first beat");
    read_register(REG_STATUS, value, OKAY);
    if (value[1] && (pending_count != 0 || result_state != 0))
      fail($sformatf("pixel %0d: BIST mode entered before its result left", pixel));
    repeat (64) @(posedge clk);
    if (loaded && !(hist_tvalid === 1'b1 && source_next == pixel_first[pixel + 1]))
      fail($sformatf("pixel %0d: its first beat not waiting on the port with bist_en high", pixel + 1));
    bist_end(value[1], "the pixel of a taken first beat");
    probe_armed = 1'b0;
    if (probe_taken > 0 && probe_taken_last >= pixel_first[pixel + 1])
      fail($sformatf("beats %0d to %0d taken with bist_en high after the pixel of a taken first beat",
                     pixel_first[pixel + 1], probe_taken_last));

    if (reload_model)
      load_response(1'b0);
    wait_results(2 * LATENCY + 8000);
    wait_idle("after bist_en with a taken first beat");
    check_counters("after bist_en with a taken first beat");
  endtask

  task automatic test_bist();
    int count;

    count = pixel_count < 5 ? pixel_count : 5;
    if (count < 5)
      fail($sformatf("case %s has %0d pixels, bist needs 5", case_name, count));
    start_case(1'b0, 1'b0);

    // BIST accesses outside BIST mode are ignored
    @(posedge clk);
    send_pixels(0, 3);
    for (int sel = 0; sel < 6 * lanes; sel++)
      for (int address = 0; address < 4; address++) begin
        bist_access(1'b1, sel, address * 37, 64'hDEAD_BEEF_0BAD_F00D);
        bist_access(1'b0, sel, address * 37, 64'h0);
      end
    bist_idle(0);

    // bist_en raised while a pixel loads: BIST waits for it
    wait_beat(pixel_first[2] + 40, LATENCY);
    @(posedge clk);
    bist_en         <= #DRIVE_DELAY 1'b1;
    bist_block_from = cycle + 1 + OUTPUT_LAG;
    repeat (500) @(posedge clk);
    check_status(STATUS_BUSY, "with bist_en high while a pixel loads");
    write_register(REG_RESPONSE, 32'h0, 4'hF, SLVERR);
    write_register(REG_DAMP_FLOOR, 32'h0, 4'hF, SLVERR);
    repeat (1500) @(posedge clk);
    check_status(STATUS_BUSY, "with bist_en high while a pixel loads");
    @(posedge clk);
    bist_en         <= #DRIVE_DELAY 1'b0;
    bist_block_from = NEVER;

    // bist_en raised while fits are in their passes
    wait_source_done(4000);
    repeat (3000) @(posedge clk);
    @(posedge clk);
    bist_en         <= #DRIVE_DELAY 1'b1;
    bist_block_from = cycle + 1 + OUTPUT_LAG;
    check_status(STATUS_BUSY, "with bist_en high while fits run");
    repeat (LATENCY / 2) @(posedge clk);
    check_status(STATUS_BUSY, "with bist_en high while fits run");
    wait_results(LATENCY + 4000);
    if (model_results != 3)
      fail($sformatf("%0d results before BIST, expected 3", model_results));
    wait_status_bit(STATUS_BIST, 1'b1, 2000, "BIST mode not entered after the fits");
    check_status(STATUS_BIST, "in BIST mode");
    bist_live = 1'b1;

    // BIST mode: a waiting beat, refused writes, SRAM patterns
    @(posedge clk);
    send_pixels(3, count - 3);
    write_register(REG_RESPONSE, 32'h0, 4'hF, SLVERR);
    write_register(REG_RESPONSE + 12'h3FC, 32'h0, 4'hF, SLVERR);
    write_register(REG_SEED_A1, 32'h0, 4'hF, SLVERR);
    bist_patterns();
    check_counters("in BIST mode");

    // leave BIST, reload, fit again
    bist_leave("BIST mode not left");
    check_status(STATUS_RELOAD, "after BIST");
    repeat (100) @(posedge clk);
    load_response(1'b0);
    wait_results(LATENCY + 4000 * count);
    wait_idle("after BIST");
    check_counters("after BIST");
    if (model_results != count)
      fail($sformatf("%0d results, expected %0d", model_results, count));

    // bist_en first sampled high with a pixel's first beat
    bist_with_offered_beat(0);
    bist_with_taken_beat(1);

    bist_idle_sessions();
    check_counters("after the idle BIST sessions");
  endtask

  // ---------------------------------------------------------------
  // Tests: numeric, framing, clamp, extreme, stalls
  // ---------------------------------------------------------------

  task automatic test_case_run(input bit follow);
    start_case(1'b0, 1'b0);
    run_pixels(0, pixel_count, follow);
    wait_idle("after the case");
    check_counters("after the case");
    if (model_results != pixel_count)
      fail($sformatf("%0d results for %0d pixels", model_results, pixel_count));
  endtask

  function automatic bit offset_on_bound();
    logic [19:0] b_max;
    b_max = config_model[config_index(REG_B_MAX)][19:0];
    for (int i = 0; i < pixel_count; i++)
      if (expected_words[i][99:80] == b_max)
        return 1'b1;
    return 1'b0;
  endfunction

  // A further case with its own configuration, written over the reset values.
  task automatic test_second_case(input string name);
    int first_results;

    first_results = model_results;
    load_case(name);
    if (failures != 0)
      return;
    start_case(1'b1, 1'b0);
    run_pixels(0, pixel_count, 1'b1);
    wait_idle({"after case ", name});
    check_counters({"after case ", name});
    if (model_results != first_results + pixel_count)
      fail($sformatf("%0d results for %0d pixels of case %s", model_results - first_results, pixel_count, name));
  endtask

  task automatic test_stalls();
    source_gaps = 1'b1;
    sink_stalls = 1'b1;
    start_case(1'b0, 1'b0);
    run_pixels(0, pixel_count < 10 ? pixel_count : 10, 1'b0);
    wait_idle("after stalls");
    check_counters("after stalls");
    if (late_seen != 0)
      fail($sformatf("%0d results late although res_tready was high at every release", late_seen));
  endtask

  // The case's flags must hold both values, and CLAMPED must have been
  // read between every two releases, so that each step is judged alone.
  task automatic check_clamp_run();
    int clamped;
    clamped = 0;
    for (int i = 0; i < pixel_count; i++)
      clamped += int'(clamp_words[i][0]);
    if (clamped == 0 || clamped == pixel_count)
      fail($sformatf("clamp case holds %0d clamped results of %0d", clamped, pixel_count));
    if (follow_reads != pixel_count)
      fail($sformatf("CLAMPED read after %0d of %0d releases", follow_reads, pixel_count));
  endtask

  // ---------------------------------------------------------------
  // Test: release
  // ---------------------------------------------------------------

  // The result output keeps each release cycle in one of 4 x LANES queue
  // entries, taken in turn from the reset, as a count of TIME_BITS bits
  // from the reset. A stuck bit in the due test of one entry shows only in
  // a late result whose release cycle holds the other value, so the run
  // goes on until every entry has held both values of every bit.
  localparam int TIME_BITS     = 15;
  localparam int MAX_ENTRIES   = 20;
  localparam int COVER_PIXELS  = 40;

  longint                 core_reset_edge = 0;
  logic [TIME_BITS-1:0]   entry_ones  [MAX_ENTRIES];
  logic [TIME_BITS-1:0]   entry_zeros [MAX_ENTRIES];

  always @(posedge clk)
    if (rst_n === 1'b0)
      core_reset_edge <= cycle;

  function automatic logic [TIME_BITS-1:0] release_time(input longint last_beat_edge);
    return TIME_BITS'(last_beat_edge + LATENCY - core_reset_edge - 1);
  endfunction

  function automatic void note_release_time(input int entries);
    int                   entry;
    logic [TIME_BITS-1:0] value;
    entry              = (model_pixels - 1) % entries;
    value              = release_time(last_stamp_edge);
    entry_ones[entry]  = entry_ones[entry] | value;
    entry_zeros[entry] = entry_zeros[entry] | ~value;
  endfunction

  function automatic int entries_short(input int entries);
    int short;
    short = 0;
    for (int entry = 0; entry < entries; entry++)
      if ((entry_ones[entry] & entry_zeros[entry]) != '1)
        short++;
    return short;
  endfunction

  // The shortest pause from first_pause on after which a pixel that loads
  // in load_cycles gives its entry every value that it lacks
  function automatic int covering_pause(input int entry, input longint start_edge, input longint load_cycles,
                                        input int first_pause);
    logic [TIME_BITS-1:0] need_ones;
    logic [TIME_BITS-1:0] need_zeros;
    logic [TIME_BITS-1:0] value;
    need_ones  = entry_zeros[entry] & ~entry_ones[entry];
    need_zeros = entry_ones[entry] & ~entry_zeros[entry];
    for (int pause = first_pause; pause < first_pause + 2 ** TIME_BITS; pause++) begin
      value = release_time(start_edge + pause + load_cycles);
      if ((value & need_ones) == need_ones && (~value & need_zeros) == need_zeros)
        return pause;
    end
    return first_pause;
  endfunction

  task automatic test_release();
    int     count;
    int     entries;
    int     extra;
    int     pause;
    longint start_edge;
    longint load_cycles;

    count = pixel_count < RELEASE_PIXELS ? pixel_count : RELEASE_PIXELS;
    if (count < RELEASE_PIXELS)
      fail($sformatf("case %s has %0d pixels, release needs %0d", case_name, count, RELEASE_PIXELS));
    sink_pattern = 1'b1;
    entries      = 4 * lanes;
    load_cycles  = LATENCY;
    for (int entry = 0; entry < MAX_ENTRIES; entry++) begin
      entry_ones[entry]  = '0;
      entry_zeros[entry] = '0;
    end
    start_case(1'b0, 1'b0);

    // pixels one at a time after random pauses, so that release cycles
    // fall at scattered counts
    for (int pixel = 0; pixel < count; pixel++) begin
      @(posedge clk);
      send_pixels(pixel, 1);
      start_edge = cycle + 1;
      wait_source_done(LATENCY);
      if (last_stamp_edge - start_edge < load_cycles)
        load_cycles = last_stamp_edge - start_edge;
      note_release_time(entries);
      source_random = xorshift(source_random);
      repeat (source_random[12:0]) @(posedge clk);
    end

    // further pixels, each after the pause that completes its entry, and
    // no closer than the pixel rate, so that no pixel waits for a phase
    extra = 0;
    while (entries_short(entries) > 0 && extra < COVER_PIXELS && failures == 0) begin
      @(posedge clk);
      pause = covering_pause(model_pixels % entries, cycle + 1, load_cycles,
                             LANE_CYCLES / lanes > load_cycles ? LANE_CYCLES / lanes - int'(load_cycles) : 0);
      repeat (pause) @(posedge clk);
      send_pixels((count + extra) % pixel_count, 1);
      start_edge = cycle + 1;
      wait_source_done(LATENCY);
      if (last_stamp_edge - start_edge < load_cycles)
        load_cycles = last_stamp_edge - start_edge;
      note_release_time(entries);
      extra++;
    end
    if (entries_short(entries) > 0)
      fail($sformatf("%0d of %0d release entries lack a value of a time bit after %0d further pixels",
                     entries_short(entries), entries, extra));
    else
      $display("release: %0d further pixels complete every time bit of %0d release entries", extra, entries);

    wait_results(LATENCY + 20000);
    wait_idle("after the release pattern");
    check_counters("after the release pattern");
    if (model_results != count + extra)
      fail($sformatf("%0d results for %0d pixels", model_results, count + extra));
    if (model_late != count + extra)
      fail($sformatf("%0d late results for %0d pixels", model_late, count + extra));
    if (loads_on_free != close_releases || close_releases < count / 2)
      fail($sformatf("%0d releases in the cycle after a second beat, %0d within %0d cycles of the previous release",
                     loads_on_free, close_releases, HOLD_LIMIT));
  endtask

  // ---------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------

  // Each test runs in its own process, which keeps the compiled bench small.
  bit test_running = 1'b0;
  bit test_done    = 1'b0;

  initial begin : run_workload
    wait (test_running);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin : run_resets
    wait (test_running);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin : run_backpressure
    wait (test_running);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1'b1;
    end
  end

  initial begin : run_axil
    wait (test_running);
    if (test_name == "axil") begin
      test_axil();
      test_done = 1'b1;
    end
  end

  initial begin : run_bist
    wait (test_running);
    if (test_name == "bist") begin
      test_bist();
      test_done = 1'b1;
    end
  end

  // Further cases of the extreme run, each with its own configuration
  string further_cases [0:4] = '{"singular", "large_floor", "infinite_floor", "high_pivot", "cancellation"};

  initial begin : run_cases
    wait (test_running);
    if (test_name == "numeric" || test_name == "framing" || test_name == "clamp" || test_name == "extreme") begin
      test_case_run(1'b1);
      if (test_name == "framing" && model_framing == 0)
        fail("framing case holds no framing error");
      if (test_name == "clamp")
        check_clamp_run();
      if (test_name == "extreme" && !offset_on_bound())
        fail("extreme case holds no offset on B_MAX");
      if (test_name == "extreme")
        foreach (further_cases[i])
          if (failures == 0)
            test_second_case(further_cases[i]);
      test_done = 1'b1;
    end
  end

  initial begin : run_release
    wait (test_running);
    if (test_name == "release") begin
      test_release();
      test_done = 1'b1;
    end
  end

  initial begin : run_stalls
    wait (test_running);
    if (test_name == "stalls") begin
      test_stalls();
      test_done = 1'b1;
    end
  end

  initial begin : main
    int    seed;
    string first_case;

    register_count = 11;
    counter_count  = 6;
    rst_n          = 1'b0;
    axil_rst_n     = 1'b0;
    hist_tdata     = '0;
    hist_tvalid    = 1'b0;
    hist_tlast     = 1'b0;
    res_tready     = 1'b1;
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    bist_en        = 1'b0;
    bist_sel       = '0;
    bist_addr      = '0;
    bist_wdata     = '0;
    bist_men       = 1'b0;
    bist_wen       = 1'b0;
    bist_ren       = 1'b0;
    reset_models();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if ($value$plusargs("seed=%d", seed)) begin
      source_random = xorshift(32'(seed) ^ 32'h1234_5677);
      sink_random   = xorshift(32'(seed) ^ 32'h8765_4323);
    end

    watchdog_limit = 200000;
    case (test_name)
      "workload":     begin first_case = "workload"; watchdog_limit = 400000; end
      "resets":       first_case = "small";
      "backpressure": first_case = "workload";
      "axil":         first_case = "small";
      "bist":         first_case = "workload";
      "numeric":      first_case = "numeric";
      "framing":      first_case = "framing";
      "clamp":        first_case = "clamp";
      "extreme":      begin first_case = "extreme"; watchdog_limit = 400000; end
      "release":      begin first_case = "workload"; watchdog_limit = 400000; end
      "stalls":       first_case = "small";
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    if (failures == 0)
      load_case(first_case);

    // first cycle after the time-0 reset: a beat for the resets run
    if (test_name == "resets" && failures == 0) begin
      send_pixels(0, pixel_count);
      source_start = CORE_RESET_MIN - 1;
    end
    initial_reset();
    if (test_name != "resets")
      check_reset_values("after reset");

    if (failures == 0) begin
      test_running = 1'b1;
      wait (test_done);
    end

    repeat (16) @(posedge clk);
    $display("FIGURE cycles %0d", cycle);
    if (failures != 0) begin
      $display("BENCH FAIL [%s] %0d failures", test_name, failures);
      $fatal(1, "fitter_tb failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
