// ---------------------------------------------------------------
// sequencer.sv : slot grids, trial decisions and solver requests
// ---------------------------------------------------------------

module sequencer
  import fitter_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  // configuration
  input  logic [21:0]                 seed_a1,
  input  logic [15:0]                 seed_d1,
  input  logic [21:0]                 seed_a2,
  input  logic [15:0]                 seed_d2,
  input  logic [19:0]                 seed_b,
  input  logic [15:0]                 d_min,
  input  logic [15:0]                 d_max,
  input  logic [6:0]                  l_init,
  input  logic [6:0]                  l_min,
  input  logic [6:0]                  l_max,
  input  logic [3:0]                  l_up,
  input  logic [3:0]                  l_down,

  // lane commands
  output logic [LANES-1:0]            cmd_start,
  output logic [LANES-1:0]            cmd_gen_phase,
  output logic [LANES-1:0]            cmd_gen_en,
  output logic [LANES-1:0]            cmd_acc_en,
  output logic [LANES-1:0][1:0]       cmd_acc_slot,
  output logic [LANES-1:0]            par_valid,
  output logic [LANES-1:0]            par_phase,
  output logic [LANES-1:0][21:0]      par_data,

  // lane sums
  input  logic [LANES-1:0]            sum_valid,
  input  logic [LANES-1:0][63:0]      sum_data,

  // solver request
  output logic                        solve_start,
  output logic [3:0]                  solve_tag,
  output logic [6:0]                  solve_exp,
  output logic [21:0]                 solve_a1,
  output logic [15:0]                 solve_d1,
  output logic [21:0]                 solve_a2,
  output logic [15:0]                 solve_d2,
  output logic [19:0]                 solve_b,
  output logic                        solve_word_valid,
  output logic [31:0]                 solve_word,

  // solver answer
  input  logic                        ans_valid,
  input  logic [31:0]                 ans_word,
  input  logic [3:0]                  ans_tag,
  input  logic                        ans_fail,

  // ingest
  output logic [LANES-1:0]            start_ready,
  output logic [LANES-1:0]            start_phase,
  input  logic                        claim_valid,
  input  logic [2:0]                  claim_lane,
  input  logic                        claim_phase,
  input  logic [1:0]                  claim_slot,
  input  logic                        claim_framing,
  output logic                        slot_release,
  output logic [2:0]                  slot_release_lane,
  output logic [1:0]                  slot_release_slot,
  input  logic                        ingest_busy,

  // result output
  output logic                        result_valid,
  output logic [3:0]                  result_ctx,
  output logic [63:0]                 result_beat0,
  output logic [59:0]                 result_beat1,
  output logic                        result_framing,
  output logic                        result_clamp,
  input  logic [2*LANES-1:0]          entry_full,
  input  logic                        result_busy,

  // status
  output logic                        busy
);

  localparam int CONTEXTS   = 2 * LANES;
  localparam int LANE_INDEX = $clog2(LANES);
  localparam int CTX_INDEX  = $clog2(CONTEXTS);

  // lane schedulers
  logic [LANES-1:0]                gen_phase;
  logic [LANES-1:0][1:0]           commit_point;
  logic [LANES-1:0][1:0]           generate_start;
  logic [LANES-1:0][1:0]           claim_closed;
  logic [LANES-1:0][1:0]           phase_active;
  logic [LANES-1:0][1:0][1:0]      phase_slot;
  logic [LANES-1:0]                seed_start;
  logic [LANES-1:0]                seed_phase;
  logic [LANES-1:0]                lane_answer;

  // phase contexts
  logic [CONTEXTS-1:0]             ctx_claim;
  logic [CONTEXTS-1:0]             ctx_commit;
  logic [CONTEXTS-1:0]             ctx_decide;
  logic [CONTEXTS-1:0]             ctx_answer;
  logic [CONTEXTS-1:0]             ctx_shift;
  logic [CONTEXTS-1:0]             ctx_moved;
  logic [CONTEXTS-1:0]             ctx_pending;
  logic [CONTEXTS-1:0]             ctx_active;
  logic [CONTEXTS-1:0]             ctx_done;
  logic [CONTEXTS-1:0]             ctx_framing;
  logic [CONTEXTS-1:0]             ctx_fail;
  logic [CONTEXTS-1:0][3:0]        ctx_trial;
  logic [CONTEXTS-1:0][1:0]        ctx_slot;
  logic [CONTEXTS-1:0][3:0]        ctx_accepted;
  logic [CONTEXTS-1:0][6:0]        ctx_exponent;
  logic [CONTEXTS-1:0][31:0]       ctx_chi;
  logic [CONTEXTS-1:0][21:0]       ctx_a1;
  logic [CONTEXTS-1:0][15:0]       ctx_d1;
  logic [CONTEXTS-1:0][21:0]       ctx_a2;
  logic [CONTEXTS-1:0][15:0]       ctx_d2;
  logic [CONTEXTS-1:0][19:0]       ctx_b;
  logic [CONTEXTS-1:0][31:0]       ctx_head;
  logic [CONTEXTS-1:0]             ctx_free;
  logic [CONTEXTS-1:0]             ctx_startable;

  // sum input and merge
  logic [LANES-1:0]                sum_valid_q;
  logic [LANES-1:0][63:0]          sum_data_q;
  logic                            merge_valid;
  logic [63:0]                     merge_word;
  logic [2:0]                      merge_lane;
  logic                            word_valid;
  logic [63:0]                     word;
  logic [4:0]                      word_index;
  logic [3:0]                      window_ctx;
  logic [CTX_INDEX-1:0]            window_id;
  logic [LANE_INDEX-1:0]           merge_id;
  logic [CTX_INDEX-1:0]            claim_id;

  // conversion and decision
  logic                            cvt_valid;
  logic [31:0]                     cvt_value;
  logic [4:0]                      cvt_index;
  logic                            chi_ready;
  logic                            accept_now;
  logic                            decide;
  logic                            accept;
  logic                            solving;
  logic [31:0]                     chi;
  logic signed [7:0]               exponent_now;
  logic signed [7:0]               exponent_lowered;
  logic signed [7:0]               exponent_raised;
  logic signed [7:0]               exponent_min;
  logic signed [7:0]               exponent_max;
  logic [6:0]                      exponent_next;
  logic                            store_step;

  // solver words
  logic                            stage_valid;
  logic                            stage_first;
  logic [31:0]                     stage_word;
  logic [2:0]                      ans_index;

  // result move
  logic [CONTEXTS-1:0]             move_candidates;
  logic                            move_select;
  logic [3:0]                      move_select_ctx;
  logic                            move_valid;
  logic [3:0]                      move_ctx;
  logic [CTX_INDEX-1:0]            move_id;

  // word units, as powers of two below the integer point
  function automatic logic [5:0] word_unit(input logic [4:0] index);
    case (index)
      5'd0:                                   return 6'd16;
      5'd5, 5'd9, 5'd12, 5'd14, 5'd15:        return 6'd24;
      5'd16, 5'd17, 5'd18, 5'd19:             return 6'd28;
      5'd20:                                  return 6'd12;
      default:                                return 6'd40;
    endcase
  endfunction

  // FP32 a < b, for operands without NaN or subnormal values
  function automatic logic fp32_less(input logic [31:0] a, input logic [31:0] b);
    if (a[30:0] == 31'd0 && b[30:0] == 31'd0) begin
      return 1'b0;
    end
    if (a[31] != b[31]) begin
      return a[31];
    end
    if (a[31]) begin
      return a[30:0] > b[30:0];
    end
    return a[30:0] < b[30:0];
  endfunction

  // min(floor(16 c), 2^20 - 1) of a chi-square in FP32
  function automatic logic [19:0] chi_count(input logic [31:0] value);
    logic [7:0]  exponent;
    logic [23:0] significand;
    logic [7:0]  shift;
    exponent    = value[30:23];
    significand = {1'b1, value[22:0]};
    shift       = 8'd146 - exponent;
    if (value[31] || exponent == 8'd0) begin
      return 20'd0;
    end
    if (exponent >= 8'd143) begin
      return 20'hFFFFF;
    end
    if (shift >= 8'd24) begin
      return 20'd0;
    end
    return 20'(significand >> shift);
  endfunction

  // array indices of the tags
  assign window_id = window_ctx[CTX_INDEX-1:0];
  assign move_id   = move_ctx[CTX_INDEX-1:0];
  assign merge_id  = merge_lane[LANE_INDEX-1:0];
  assign claim_id  = CTX_INDEX'({claim_lane, claim_phase});

  // ---------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign phase_active[l] = ctx_active[2*l +: 2];
    assign phase_slot[l]   = ctx_slot[2*l +: 2];
    assign seed_start[l]   = |ctx_commit[2*l +: 2];
    assign seed_phase[l]   = ctx_commit[2*l + 1];
    assign lane_answer[l]  = ans_valid && ans_tag[3:1] == 3'(l);

    lane_scheduler #(
      .OFFSET ((SLOT_CYCLES * l) / LANES)
    ) u_scheduler (
      .clk            (clk),
      .rst_n          (rst_n),
      .seed_a1        (seed_a1),
      .seed_d1        (seed_d1),
      .seed_a2        (seed_a2),
      .seed_d2        (seed_d2),
      .seed_b         (seed_b),
      .gen_phase      (gen_phase[l]),
      .commit_point   (commit_point[l]),
      .generate_start (generate_start[l]),
      .claim_closed   (claim_closed[l]),
      .phase_active   (phase_active[l]),
      .phase_slot     (phase_slot[l]),
      .seed_start     (seed_start[l]),
      .seed_phase     (seed_phase[l]),
      .answer_valid   (lane_answer[l]),
      .answer_first   (lane_answer[l] && ans_index == 3'd0),
      .answer_phase   (ans_tag[0]),
      .answer_word    (ans_word[21:0]),
      .cmd_start      (cmd_start[l]),
      .cmd_gen_phase  (cmd_gen_phase[l]),
      .cmd_gen_en     (cmd_gen_en[l]),
      .cmd_acc_en     (cmd_acc_en[l]),
      .cmd_acc_slot   (cmd_acc_slot[l]),
      .par_valid      (par_valid[l]),
      .par_phase      (par_phase[l]),
      .par_data       (par_data[l])
    );
  end

  // ---------------------------------------------------------------
  // Phase contexts
  // ---------------------------------------------------------------

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    assign ctx_claim[c]  = claim_valid && {claim_lane, claim_phase} == 4'(c);
    assign ctx_decide[c] = decide && window_ctx == 4'(c);
    assign ctx_answer[c] = ans_valid && ans_tag == 4'(c);
    assign ctx_shift[c]  = store_step && window_ctx == 4'(c);
    assign ctx_moved[c]  = move_valid && move_ctx == 4'(c);

    // A phase can take a claim when it is idle, or when its last trial
    // ends before the next commit point and the result finds its release
    // entry empty. A finished result waiting for an empty entry moves
    // within a few cycles, so that phase stays open through the decision.
    assign ctx_free[c] = !ctx_pending[c]
                      && (!(ctx_active[c] || ctx_done[c])
                          || (ctx_active[c] && ctx_trial[c] == 4'(TRIALS) && !entry_full[c])
                          || (ctx_done[c] && !entry_full[c]));

    assign ctx_startable[c] = ctx_free[c] && !claim_closed[c / 2][c % 2];

    pixel_state u_state (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (test_enable),
      .seed_a1        (seed_a1),
      .seed_d1        (seed_d1),
      .seed_a2        (seed_a2),
      .seed_d2        (seed_d2),
      .seed_b         (seed_b),
      .exponent_init  (l_init),
      .claim          (ctx_claim[c]),
      .claim_slot     (claim_slot),
      .claim_framing  (claim_framing),
      .commit_point   (commit_point[c / 2][c % 2]),
      .generate_start (generate_start[c / 2][c % 2]),
      .commit         (ctx_commit[c]),
      .decide         (ctx_decide[c]),
      .accept         (accept),
      .chi            (chi),
      .exponent_next  (exponent_next),
      .answer_valid   (ctx_answer[c]),
      .answer_index   (ans_index),
      .answer_word    (ans_word[21:0]),
      .answer_fail    (ans_fail),
      .store_shift    (ctx_shift[c]),
      .store_load     (accept),
      .store_word     (cvt_value),
      .store_head     (ctx_head[c]),
      .moved          (ctx_moved[c]),
      .pending        (ctx_pending[c]),
      .active         (ctx_active[c]),
      .done           (ctx_done[c]),
      .trial          (ctx_trial[c]),
      .slot           (ctx_slot[c]),
      .framing        (ctx_framing[c]),
      .fail           (ctx_fail[c]),
      .accepted       (ctx_accepted[c]),
      .exponent       (ctx_exponent[c]),
      .chi_accepted   (ctx_chi[c]),
      .a1             (ctx_a1[c]),
      .d1             (ctx_d1[c]),
      .a2             (ctx_a2[c]),
      .d2             (ctx_d2[c]),
      .b              (ctx_b[c])
    );
  end

  // ---------------------------------------------------------------
  // Fit start window
  // ---------------------------------------------------------------

  // The phase that accumulates now starts one slot earlier than the
  // other, so it is preferred.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ready <= '0;
      start_phase <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        start_ready[l] <= |ctx_startable[2*l +: 2];
        start_phase[l] <= ctx_startable[2*l + 32'(!gen_phase[l])] ? !gen_phase[l] : gen_phase[l];
      end
    end
  end

  // ---------------------------------------------------------------
  // Sum input and merge
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= '0;
    end else begin
      sum_valid_q <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (sum_valid[l]) begin
        sum_data_q[l] <= sum_data[l];
      end
    end
  end

  // The lanes' sum windows never overlap, so the words merge by OR.
  always_comb begin
    merge_valid = |sum_valid_q;
    merge_word  = '0;
    merge_lane  = '0;
    for (int l = 0; l < LANES; l++) begin
      if (sum_valid_q[l]) begin
        merge_word = merge_word | sum_data_q[l];
        merge_lane = 3'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_index <= '0;
      window_ctx <= '0;
    end else begin
      word_valid <= merge_valid;
      if (merge_valid && word_valid) begin
        word_index <= word_index + 5'd1;
      end else begin
        word_index <= '0;
      end
      if (merge_valid && !word_valid) begin
        window_ctx <= {merge_lane, !gen_phase[merge_id]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      word <= merge_word;
    end
  end

  // ---------------------------------------------------------------
  // Conversion
  // ---------------------------------------------------------------

  fp32_from_int u_convert (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (word_valid),
    .in_word   (word),
    .in_unit   (word_unit(word_index)),
    .out_valid (cvt_valid),
    .out_value (cvt_value)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cvt_index <= '0;
    end else if (cvt_valid) begin
      cvt_index <= cvt_index + 5'd1;
    end else begin
      cvt_index <= '0;
    end
  end

  // ---------------------------------------------------------------
  // Trial decision
  // ---------------------------------------------------------------

  assign chi_ready  = cvt_valid && cvt_index == 5'd0;
  assign accept_now = ctx_trial[window_id] == 4'd1
                   || (!ctx_fail[window_id] && fp32_less(cvt_value, ctx_chi[window_id]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide  <= 1'b0;
      accept  <= 1'b0;
      solving <= 1'b0;
    end else begin
      decide <= chi_ready;
      if (chi_ready) begin
        accept  <= accept_now;
        solving <= ctx_trial[window_id] != 4'(TRIALS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chi_ready) begin
      chi <= cvt_value;
    end
  end

  // damping exponent
  assign exponent_now     = 8'(signed'(ctx_exponent[window_id]));
  assign exponent_lowered = exponent_now - 8'(l_down);
  assign exponent_raised  = exponent_now + 8'(l_up);
  assign exponent_min     = 8'(signed'(l_min));
  assign exponent_max     = 8'(signed'(l_max));

  always_comb begin
    if (!accept) begin
      exponent_next = 7'(exponent_raised > exponent_max ? exponent_max : exponent_raised);
    end else if (ctx_trial[window_id] == 4'd1) begin
      exponent_next = ctx_exponent[window_id];
    end else begin
      exponent_next = 7'(exponent_lowered < exponent_min ? exponent_min : exponent_lowered);
    end
  end

  // hist slot of a finished pixel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_release      <= 1'b0;
      slot_release_lane <= '0;
      slot_release_slot <= '0;
    end else begin
      slot_release <= chi_ready && ctx_trial[window_id] == 4'(TRIALS);
      if (chi_ready) begin
        slot_release_lane <= window_ctx[3:1];
        slot_release_slot <= ctx_slot[window_id];
      end
    end
  end

  // ---------------------------------------------------------------
  // Sums store and solver request
  // ---------------------------------------------------------------

  // An accepted trial shifts its new sums into the store while they go
  // to the solver. A rejected one rotates the store and sends its sums.
  assign store_step = cvt_valid && cvt_index != 5'd0 && solving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
    end else begin
      stage_valid <= store_step;
      stage_first <= store_step && cvt_index == 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (store_step) begin
      stage_word <= accept ? cvt_value : ctx_head[window_id];
    end
  end

  // The side band is taken one cycle after the decision, from the
  // updated state of the phase.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_start      <= 1'b0;
      solve_word_valid <= 1'b0;
      solve_tag        <= '0;
      solve_exp        <= '0;
    end else begin
      solve_start      <= stage_first;
      solve_word_valid <= stage_valid;
      if (stage_first) begin
        solve_tag <= window_ctx;
        solve_exp <= ctx_exponent[window_id];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      solve_word <= stage_word;
    end
    if (stage_first) begin
      solve_a1 <= ctx_a1[window_id];
      solve_d1 <= ctx_d1[window_id];
      solve_a2 <= ctx_a2[window_id];
      solve_d2 <= ctx_d2[window_id];
      solve_b  <= ctx_b[window_id];
    end
  end

  // answer word count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ans_index <= '0;
    end else if (ans_valid) begin
      ans_index <= ans_index + 3'd1;
    end else begin
      ans_index <= '0;
    end
  end

  // ---------------------------------------------------------------
  // Result move
  // ---------------------------------------------------------------

  assign move_candidates = ctx_done & ~entry_full;

  always_comb begin
    move_select     = 1'b0;
    move_select_ctx = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (move_candidates[c]) begin
        move_select     = 1'b1;
        move_select_ctx = 4'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_valid <= 1'b0;
      move_ctx   <= '0;
    end else begin
      move_valid <= move_select && !move_valid;
      if (!move_valid) begin
        move_ctx <= move_select_ctx;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_ctx   <= '0;
    end else begin
      result_valid <= move_valid;
      if (move_valid) begin
        result_ctx <= move_ctx;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move_valid) begin
      result_beat0 <= {ctx_accepted[move_id], ctx_a2[move_id], ctx_d1[move_id], ctx_a1[move_id]};
      result_framing <= ctx_framing[move_id];
      result_beat1 <= {4'(TRIALS) - ctx_accepted[move_id],
                       chi_count(ctx_chi[move_id]),
                       ctx_b[move_id],
                       ctx_d2[move_id]};
      result_clamp <= ctx_d1[move_id] == d_min
                   || ctx_d1[move_id] == d_max
                   || ctx_d2[move_id] == d_min
                   || ctx_d2[move_id] == d_max;
    end
  end

  // ---------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= ingest_busy
           || result_busy
           || |ctx_pending
           || |ctx_active
           || |ctx_done
           || move_valid
           || result_valid;
    end
  end

  // contracts
  assert property (@(posedge clk) disable iff (!rst_n)
    (sum_valid_q & (sum_valid_q - 1'b1)) == '0);
  // A claim arrives three cycles after its window was seen open, so only
  // the state of the phase is checked here.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(claim_valid && !ctx_free[claim_id]));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(merge_valid && !word_valid && !ctx_active[{merge_id, !gen_phase[merge_id]}]));

endmodule
