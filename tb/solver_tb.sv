// ---------------------------------------------------------------
// solver_tb.sv : self-checking solver unit testbench
// ---------------------------------------------------------------

module solver_tb
  import fitter_pkg::*;
#(
  parameter int     REQUEST_PERIOD = 140,
  parameter int     ANSWER_LIMIT   = 280,
  parameter longint STALL_LIMIT    = 2000
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_REQUESTS = 2048;
  localparam int MAX_ERRORS   = 20;

  // ===============================================================
  // Clock and reset
  // ===============================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.2255 clk = !clk;

  // ===============================================================
  // Device under test
  // ===============================================================
  fit_config_t cfg;
  logic        solve_start = 1'b0;
  logic [3:0]  solve_tag = '0;
  logic [6:0]  solve_exp = '0;
  logic [21:0] solve_a1 = '0;
  logic [15:0] solve_d1 = '0;
  logic [21:0] solve_a2 = '0;
  logic [15:0] solve_d2 = '0;
  logic [19:0] solve_b = '0;
  logic        solve_word_valid = 1'b0;
  logic [31:0] solve_word = '0;
  logic        ans_valid;
  logic [31:0] ans_word;
  logic [3:0]  ans_tag;
  logic        ans_fail;

  // Requests come at the five-lane rate, which needs both cores
  solver #(
    .LANES (5)
  ) u_solver (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .cfg              (cfg),
    .solve_start      (solve_start),
    .solve_tag        (solve_tag),
    .solve_exp        (solve_exp),
    .solve_a1         (solve_a1),
    .solve_d1         (solve_d1),
    .solve_a2         (solve_a2),
    .solve_d2         (solve_d2),
    .solve_b          (solve_b),
    .solve_word_valid (solve_word_valid),
    .solve_word       (solve_word),
    .ans_valid        (ans_valid),
    .ans_word         (ans_word),
    .ans_tag          (ans_tag),
    .ans_fail         (ans_fail)
  );

  // ===============================================================
  // Case files
  // ===============================================================
  // requests: {tag[3:0], exp[7:0], a1[23:0], d1, a2[23:0], d2, b[19:0]}
  // limits:   {damp_floor, a_max[23:0], b_max[19:0], d_min, d_max}
  // answers:  {fail[3:0], d1, d2, a1[23:0], a2[23:0], b[19:0]}
  logic [31:0]  info      [1];
  logic [111:0] requests  [MAX_REQUESTS];
  logic [107:0] limits    [MAX_REQUESTS];
  logic [31:0]  sums      [20*MAX_REQUESTS];
  logic [103:0] answers   [MAX_REQUESTS];
  int           count;

  function automatic fit_config_t config_of(input logic [107:0] line);
    fit_config_t value;
    value            = '0;
    value.damp_floor = line[107:76];
    value.a_max      = line[73:52];
    value.b_max      = line[51:32];
    value.d_min      = line[31:16];
    value.d_max      = line[15:0];
    value.l_min      = 7'h40;
    value.l_max      = 7'h3F;
    return value;
  endfunction

  function automatic logic [31:0] expected_word(input logic [103:0] line, input int index);
    case (index)
      0:       return {16'h0, line[99:84]};
      1:       return {16'h0, line[83:68]};
      2:       return {8'h0, line[67:44]};
      3:       return {8'h0, line[43:20]};
      default: return {12'h0, line[19:0]};
    endcase
  endfunction

  // ===============================================================
  // Scoreboard
  // ===============================================================
  longint cycle = 0;
  longint start_cycle [MAX_REQUESTS];
  int     issued = 0;
  int     answered = 0;
  int     beat = 0;
  int     errors = 0;
  int     fails_seen = 0;
  int     latency = -1;
  bit     completed = 1'b0;
  longint last_answer_cycle = 0;

  task automatic report_error(input string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // requests
    if (rst_n && solve_start) begin
      start_cycle[issued] = cycle;
      issued++;
    end

    // answer beats
    if (!rst_n) begin
      beat = 0;
    end else if (ans_valid) begin
      if (answered >= issued) begin
        report_error("answer without an outstanding request");
      end else begin
        logic [103:0] expected;
        logic [3:0]   expected_tag;
        expected = answers[answered];
        expected_tag = requests[answered][111:108];

        // answer time
        if (beat == 0) begin
          int measured;
          measured = int'(cycle - start_cycle[answered]);
          if (latency < 0)
            latency = measured;
          if (measured > ANSWER_LIMIT)
            report_error($sformatf("request %0d answered after %0d cycles (limit %0d)",
                                   answered, measured, ANSWER_LIMIT));
          if (measured != latency)
            report_error($sformatf("request %0d answered after %0d cycles, first after %0d",
                                   answered, measured, latency));
        end

        // answer word, tag and fail flag
        if (ans_word !== expected_word(expected, beat))
          report_error($sformatf("request %0d word %0d: %08h, expected %08h",
                                 answered, beat, ans_word, expected_word(expected, beat)));
        if (ans_tag !== expected_tag)
          report_error($sformatf("request %0d word %0d: tag %h, expected %h",
                                 answered, beat, ans_tag, expected_tag));
        if (ans_fail !== expected[100])
          report_error($sformatf("request %0d word %0d: fail %b, expected %b",
                                 answered, beat, ans_fail, expected[100]));

        if (beat == 4) begin
          if (expected[100])
            fails_seen++;
          beat = 0;
          answered++;
          last_answer_cycle = cycle;
        end else begin
          beat++;
        end
      end
    end else if (beat != 0) begin
      report_error($sformatf("request %0d: ans_valid low after %0d words", answered, beat));
      beat = 0;
      answered++;
    end
  end

  // ===============================================================
  // Stimulus
  // ===============================================================
  // Inputs change on the falling edge, away from the sampling edge.
  task automatic send_request(input int index);
    logic [111:0] line;
    line = requests[index];
    solve_start = 1'b1;
    solve_tag   = line[111:108];
    solve_exp   = line[106:100];
    solve_a1    = line[97:76];
    solve_d1    = line[75:60];
    solve_a2    = line[57:36];
    solve_d2    = line[35:20];
    solve_b     = line[19:0];
    for (int word = 0; word < 20; word++) begin
      solve_word_valid = 1'b1;
      solve_word       = sums[20*index+word];
      @(negedge clk);
      solve_start = 1'b0;
    end
    solve_word_valid = 1'b0;
    solve_word       = 'x;
    solve_tag        = 'x;
    solve_exp        = 'x;
    solve_a1         = 'x;
    solve_d1         = 'x;
    solve_a2         = 'x;
    solve_d2         = 'x;
    solve_b          = 'x;
  endtask

  task automatic drain();
    while (answered < issued)
      @(negedge clk);
    repeat (8) @(negedge clk);
  endtask

  initial begin
    $readmemh("tests/cases/solver/info.hex", info);
    $readmemh("tests/cases/solver/requests.hex", requests);
    $readmemh("tests/cases/solver/limits.hex", limits);
    $readmemh("tests/cases/solver/sums.hex", sums);
    $readmemh("tests/cases/solver/answers.hex", answers);
    count = int'(info[0]);
    if (count <= 0 || count > MAX_REQUESTS) begin
      report_error($sformatf("unreadable request count %0d", count));
      $finish;
    end
    cfg = config_of(limits[0]);

    // reset
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // requests at the five-lane rate
    for (int index = 0; index < count; index++) begin
      if (index > 0 && limits[index] !== limits[index-1]) begin
        // the configuration is stable while the solver is busy
        drain();
        cfg = config_of(limits[index]);
        @(negedge clk);
      end
      send_request(index);
      repeat (REQUEST_PERIOD - 20) @(negedge clk);
    end
    drain();

    // no stray answers
    repeat (ANSWER_LIMIT + 20) @(negedge clk);

    // summary
    if (answered != count)
      report_error($sformatf("%0d of %0d requests answered", answered, count));
    completed = 1'b1;
    $finish;
  end

  // The verdict is printed last, after the simulator's own finish message.
  final begin
    $display("requests %0d, answered %0d, failed solves %0d, answer time %0d cycles, errors %0d",
             count, answered, fails_seen, latency, errors);
    if (completed && errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

  // ===============================================================
  // Watchdog
  // ===============================================================
  always @(posedge clk) begin
    if (answered < issued && cycle - last_answer_cycle > STALL_LIMIT
        && cycle - start_cycle[answered] > STALL_LIMIT) begin
      report_error($sformatf("watchdog, request %0d not answered", answered));
      $finish;
    end
    if (cycle > longint'(count) * REQUEST_PERIOD + longint'(100000)) begin
      report_error("watchdog, run too long");
      $finish;
    end
  end

endmodule
