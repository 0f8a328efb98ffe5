// ---------------------------------------------------------------
// pixel_state.sv : fit state of one lane phase
// ---------------------------------------------------------------

module pixel_state
  import fitter_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // first trial
  input  logic [21:0] seed_a1,
  input  logic [15:0] seed_d1,
  input  logic [21:0] seed_a2,
  input  logic [15:0] seed_d2,
  input  logic [19:0] seed_b,
  input  logic [6:0]  exponent_init,

  // next pixel
  input  logic        claim,
  input  logic [1:0]  claim_slot,
  input  logic        claim_framing,
  input  logic        commit_point,
  input  logic        generate_start,
  output logic        commit,

  // trial decision
  input  logic        decide,
  input  logic        accept,
  input  logic [31:0] chi,
  input  logic [6:0]  exponent_next,

  // solver answer
  input  logic        answer_valid,
  input  logic [2:0]  answer_index,
  input  logic [21:0] answer_word,
  input  logic        answer_fail,

  // sums store
  input  logic        store_shift,
  input  logic        store_load,
  input  logic [31:0] store_word,
  output logic [31:0] store_head,

  // result move
  input  logic        moved,

  // state
  output logic        pending,
  output logic        active,
  output logic        done,
  output logic [3:0]  trial,
  output logic [1:0]  slot,
  output logic        framing,
  output logic        fail,
  output logic [3:0]  accepted,
  output logic [6:0]  exponent,
  output logic [31:0] chi_accepted,
  output logic [21:0] a1,
  output logic [15:0] d1,
  output logic [21:0] a2,
  output logic [15:0] d2,
  output logic [19:0] b
);

  logic [1:0]  pending_slot;
  logic        pending_framing;
  logic [21:0] trial_a1;
  logic [15:0] trial_d1;
  logic [21:0] trial_a2;
  logic [15:0] trial_d2;
  logic [19:0] trial_b;

  assign commit = commit_point && pending && !active && !done;

  // phase status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      active  <= 1'b0;
      done    <= 1'b0;
      trial   <= 4'd0;
      slot    <= 2'd0;
      framing <= 1'b0;
    end else begin
      if (claim) begin
        pending <= 1'b1;
      end else if (commit) begin
        pending <= 1'b0;
      end

      // The trial count steps at the start of each generator slot, so
      // that it names the trial in progress up to the next one.
      if (commit) begin
        active  <= 1'b1;
        trial   <= 4'd0;
        slot    <= pending_slot;
        framing <= pending_framing;
      end else if (decide && trial == 4'(TRIALS)) begin
        active <= 1'b0;
      end else if (generate_start && active) begin
        trial <= trial + 4'd1;
      end

      if (decide && trial == 4'(TRIALS)) begin
        done <= 1'b1;
      end else if (moved) begin
        done <= 1'b0;
      end
    end
  end

  // claimed pixel
  always_ff @(posedge clk) begin
    if (claim) begin
      pending_slot    <= claim_slot;
      pending_framing <= claim_framing;
    end
  end

  // damping and counts
  always_ff @(posedge clk) begin
    if (commit) begin
      exponent <= exponent_init;
      accepted <= 4'd0;
    end else if (decide) begin
      exponent <= exponent_next;
      accepted <= accepted + 4'(accept);
    end
  end

  // pending trial's solve
  always_ff @(posedge clk) begin
    if (commit || decide) begin
      fail <= 1'b0;
    end else if (answer_valid && answer_fail) begin
      fail <= 1'b1;
    end
  end

  // trial parameters
  always_ff @(posedge clk) begin
    if (commit) begin
      trial_d1 <= seed_d1;
      trial_d2 <= seed_d2;
      trial_a1 <= seed_a1;
      trial_a2 <= seed_a2;
      trial_b  <= seed_b;
    end else if (answer_valid) begin
      case (answer_index)
        3'd0:    trial_d1 <= answer_word[15:0];
        3'd1:    trial_d2 <= answer_word[15:0];
        3'd2:    trial_a1 <= answer_word[21:0];
        3'd3:    trial_a2 <= answer_word[21:0];
        default: trial_b  <= answer_word[19:0];
      endcase
    end
  end

  // accepted parameters
  always_ff @(posedge clk) begin
    if (decide && accept) begin
      a1           <= trial_a1;
      d1           <= trial_d1;
      a2           <= trial_a2;
      d2           <= trial_d2;
      b            <= trial_b;
      chi_accepted <= chi;
    end
  end

  // accepted sums
  sums_store u_store (
    .clk         (clk),
    .test_enable (test_enable),
    .shift       (store_shift),
    .load        (store_load),
    .word_in     (store_word),
    .head        (store_head)
  );

  // contracts
  assert property (@(posedge clk) disable iff (!rst_n)
    !(commit_point && pending && (active || done)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(claim && (pending || commit_point)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !((decide || answer_valid || store_shift) && !active));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(moved && !done));

endmodule
