// ---------------------------------------------------------------
// lane_scheduler.sv : slot grid and command port of one lane
// ---------------------------------------------------------------

module lane_scheduler
  import fitter_pkg::*;
#(
  parameter int OFFSET = 0
) (
  input  logic            clk,
  input  logic            rst_n,

  // first trial
  input  logic [21:0]     seed_a1,
  input  logic [15:0]     seed_d1,
  input  logic [21:0]     seed_a2,
  input  logic [15:0]     seed_d2,
  input  logic [19:0]     seed_b,

  // slot position
  output logic            gen_phase,
  output logic [1:0]      commit_point,
  output logic [1:0]      generate_start,
  output logic [1:0]      claim_closed,

  // phase state
  input  logic [1:0]      phase_active,
  input  logic [1:0][1:0] phase_slot,

  // parameter sources
  input  logic            seed_start,
  input  logic            seed_phase,
  input  logic            answer_valid,
  input  logic            answer_first,
  input  logic            answer_phase,
  input  logic [21:0]     answer_word,

  // lane commands
  output logic            cmd_start,
  output logic            cmd_gen_phase,
  output logic            cmd_gen_en,
  output logic            cmd_acc_en,
  output logic [1:0]      cmd_acc_slot,
  output logic            par_valid,
  output logic            par_phase,
  output logic [21:0]     par_data
);

  // The slot counter runs one cycle ahead of the lane, whose input
  // register holds cmd_start when the counter reads 1. A phase commits a
  // claimed pixel at COMMIT_OFFSET of its accumulator slot, after the last
  // trial's chi-square has been decided, and generates in the next slot.
  // Claims close CLAIM_GUARD cycles before that to cover the ingest's
  // registers.
  localparam int COMMIT_OFFSET = 600;
  localparam int CLAIM_GUARD   = 6;
  localparam int ANSWER_LAST   = SUM_DEADLINE + 2 + SOLVE_DEADLINE - SLOT_CYCLES;
  localparam int ANSWER_FIRST  = 2 * BINS + 2;

  logic [9:0]  slot_count;
  logic        slot_end;
  logic [2:0]  seed_index;
  logic        seed_active;
  logic        seed_phase_q;
  logic [21:0] seed_word;

  // slot counter
  assign slot_end = slot_count == 10'(SLOT_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= 10'(SLOT_CYCLES - 1 - OFFSET);
      gen_phase  <= 1'b1;
    end else if (slot_end) begin
      slot_count <= 10'd0;
      gen_phase  <= !gen_phase;
    end else begin
      slot_count <= slot_count + 10'd1;
    end
  end

  // commit and claim window
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      commit_point[p]   = slot_count == 10'(COMMIT_OFFSET) && gen_phase != 1'(p);
      generate_start[p] = slot_end && gen_phase != 1'(p);
      claim_closed[p]   = slot_count >= 10'(COMMIT_OFFSET - CLAIM_GUARD) && gen_phase != 1'(p);
    end
  end

  // slot commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_start     <= 1'b0;
      cmd_gen_phase <= 1'b0;
      cmd_gen_en    <= 1'b0;
      cmd_acc_en    <= 1'b0;
      cmd_acc_slot  <= 2'd0;
    end else begin
      cmd_start <= slot_end;
      if (slot_end) begin
        cmd_gen_phase <= !gen_phase;
        cmd_gen_en    <= phase_active[!gen_phase];
        cmd_acc_en    <= phase_active[gen_phase];
        cmd_acc_slot  <= phase_slot[gen_phase];
      end
    end
  end

  // seed words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_index   <= 3'd0;
      seed_phase_q <= 1'b0;
    end else if (seed_start) begin
      seed_index   <= 3'd1;
      seed_phase_q <= seed_phase;
    end else if (seed_index == 3'(PAR_WORDS)) begin
      seed_index <= 3'd0;
    end else if (seed_active) begin
      seed_index <= seed_index + 3'd1;
    end
  end

  assign seed_active = seed_index != 3'd0;

  always_comb begin
    case (seed_index)
      3'd1:    seed_word = {6'd0, seed_d1};
      3'd2:    seed_word = {6'd0, seed_d2};
      3'd3:    seed_word = seed_a1;
      3'd4:    seed_word = seed_a2;
      default: seed_word = {2'd0, seed_b};
    endcase
  end

  // parameter port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      par_valid <= 1'b0;
      par_phase <= 1'b0;
    end else begin
      par_valid <= answer_valid || seed_active;
      if (answer_valid) begin
        par_phase <= answer_phase;
      end else if (seed_active) begin
        par_phase <= seed_phase_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      par_data <= answer_word;
    end else if (seed_active) begin
      par_data <= seed_word;
    end
  end

  // contracts
  // The answer bound takes the sums at their latest offset, so it is the
  // solver deadline exactly when the lane sends its sums at that offset.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(answer_valid && (seed_active || seed_start)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(answer_first && gen_phase == answer_phase && slot_count > 10'(ANSWER_LAST)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(answer_first && gen_phase != answer_phase && slot_count < 10'(ANSWER_FIRST)));

endmodule
