// ---------------------------------------------------------------
// solver.sv : FP32 solver cores, dispatch and answer clamp
// ---------------------------------------------------------------

module solver
  import fitter_pkg::*;
#(
  parameter int LANES = 2
)
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  fit_config_t cfg,
  input  logic        solve_start,
  input  logic [3:0]  solve_tag,
  input  logic [6:0]  solve_exp,
  input  logic [21:0] solve_a1,
  input  logic [15:0] solve_d1,
  input  logic [21:0] solve_a2,
  input  logic [15:0] solve_d2,
  input  logic [19:0] solve_b,
  input  logic        solve_word_valid,
  input  logic [31:0] solve_word,
  output logic        ans_valid,
  output logic [31:0] ans_word,
  output logic [3:0]  ans_tag,
  output logic        ans_fail
);

  // A core is busy for 243 cycles after its request, and requests come
  // floor(700 / LANES) cycles apart or more. Two lanes leave 350 cycles,
  // so one core serves them; from three lanes on a second core is needed.
  localparam int CORES = (LANES > 2) ? 2 : 1;

  // ===============================================================
  // Cores
  // ===============================================================
  logic [CORES-1:0] core_busy;
  logic [CORES-1:0] core_start;
  logic [CORES-1:0] core_answer_valid;
  logic [2:0]       core_answer_index    [CORES];
  logic [31:0]      core_answer_value    [CORES];
  logic [21:0]      core_answer_accepted [CORES];
  logic [CORES-1:0] core_answer_fail;
  logic [3:0]       core_answer_tag      [CORES];

  // A request goes to core 0 when it is free, otherwise to core 1.
  assign core_start[0] = solve_start && !core_busy[0];

  if (CORES > 1) begin : g_second
    assign core_start[1] = solve_start && core_busy[0] && !core_busy[1];
  end

  for (genvar core = 0; core < CORES; core++) begin : g_core
    solver_core u_core (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_enable      (test_enable),
      .start            (core_start[core]),
      .request_tag      (solve_tag),
      .request_exponent (solve_exp),
      .request_a1       (solve_a1),
      .request_d1       (solve_d1),
      .request_a2       (solve_a2),
      .request_d2       (solve_d2),
      .request_b        (solve_b),
      .sum_valid        (solve_word_valid),
      .sum_word         (solve_word),
      .damp_floor       (cfg.damp_floor),
      .busy             (core_busy[core]),
      .answer_valid     (core_answer_valid[core]),
      .answer_index     (core_answer_index[core]),
      .answer_value     (core_answer_value[core]),
      .answer_accepted  (core_answer_accepted[core]),
      .answer_fail      (core_answer_fail[core]),
      .answer_tag       (core_answer_tag[core])
    );
  end

  // ===============================================================
  // Answer capture
  // ===============================================================
  // Requests are at least 140 cycles apart and the answer time is fixed,
  // so the cores never answer in the same cycle.
  logic        held_valid;
  logic [2:0]  held_index;
  logic [31:0] held_value;
  logic [21:0] held_accepted;
  logic        held_fail;
  logic [3:0]  held_tag;
  logic        from_core_1;

  if (CORES > 1) begin : g_select
    assign from_core_1 = core_answer_valid[1];
  end else begin : g_single
    assign from_core_1 = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= |core_answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_index    <= from_core_1 ? core_answer_index[CORES-1]    : core_answer_index[0];
    held_value    <= from_core_1 ? core_answer_value[CORES-1]    : core_answer_value[0];
    held_accepted <= from_core_1 ? core_answer_accepted[CORES-1] : core_answer_accepted[0];
    held_fail     <= from_core_1 ? core_answer_fail[CORES-1]     : core_answer_fail[0];
    held_tag      <= from_core_1 ? core_answer_tag[CORES-1]      : core_answer_tag[0];
  end

  // ===============================================================
  // Clamp
  // ===============================================================
  // The cores round each word as 2^23 + 16 a' (65536 d' for the decay
  // factors), so the integer sits in the fraction field when the exponent
  // is 150. Rounding commutes with a clamp to integer bounds.
  logic        is_decay;
  logic        is_offset;
  logic        below;
  logic        above;
  logic [22:0] integer_part;
  logic [21:0] lower;
  logic [21:0] upper;
  logic [22:0] raised;
  logic [21:0] clamped;

  assign is_decay     = (held_index == 3'd1) || (held_index == 3'd2);
  assign is_offset    = (held_index == 3'd5);
  assign below        = held_value[31] || (held_value[30:23] < 8'd150);
  assign above        = !held_value[31] && (held_value[30:23] > 8'd150);
  assign integer_part = held_value[22:0];

  assign lower = is_decay  ? {6'd0, cfg.d_min} : 22'd0;
  assign upper = is_decay  ? {6'd0, cfg.d_max}
               : is_offset ? {2'd0, cfg.b_max}
               :             cfg.a_max;

  // max with the lower bound, then min with the upper bound
  assign raised  = (below || (integer_part < {1'b0, lower})) ? {1'b0, lower} : integer_part;
  assign clamped = (above || (raised > {1'b0, upper}))       ? upper         : raised[21:0];

  // Every word fits 22 bits, as each bound does.
  logic [21:0] answer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ans_valid <= 1'b0;
      answer_q  <= 22'd0;
      ans_tag   <= 4'd0;
      ans_fail  <= 1'b0;
    end else begin
      ans_valid <= held_valid;
      answer_q  <= held_fail ? held_accepted : clamped;
      ans_tag   <= held_tag;
      ans_fail  <= held_fail;
    end
  end

  assign ans_word = {10'd0, answer_q};

  // ===============================================================
  // Assertions
  // ===============================================================
  // a request always finds a free core
  assert property (@(posedge clk) disable iff (!rst_n)
    !solve_start || !(&core_busy));

  // one answer at a time
  assert property (@(posedge clk) disable iff (!rst_n)
    (CORES == 1) || !(&core_answer_valid));

endmodule
