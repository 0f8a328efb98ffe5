// ---------------------------------------------------------------
// result_output.sv : release entries and result stream master
// ---------------------------------------------------------------

module result_output
  import fitter_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,

  // result stream
  output logic [63:0]        res_tdata,
  output logic               res_tvalid,
  output logic               res_tlast,
  input  logic               res_tready,

  // accepted pixels, in input order
  input  logic               claim_valid,
  input  logic [2:0]         claim_lane,
  input  logic               claim_phase,

  // results from the sequencer
  input  logic               result_valid,
  input  logic [3:0]         result_ctx,
  input  logic [63:0]        result_beat0,
  input  logic [59:0]        result_beat1,
  input  logic               result_framing,
  input  logic               result_clamp,
  output logic [2*LANES-1:0] entry_full,

  // status
  output logic               overdue,
  output logic               busy,
  output logic               count_result,
  output logic               count_late,
  output logic               count_clamped
);

  localparam int CONTEXTS  = 2 * LANES;
  localparam int CTX_INDEX = $clog2(CONTEXTS);
  localparam int TIME_BITS = $clog2(LATENCY_CYCLES + 1);

  // Each phase has at most two pixels between claim and release: one whose
  // result waits for release, and one claimed or in fit.
  localparam int QUEUE_DEPTH = 2 * CONTEXTS;

  logic [TIME_BITS-1:0] now;
  logic                 head_valid;
  logic [3:0]           head_ctx;
  logic [TIME_BITS-1:0] head_release;
  logic                 head_due;
  logic                 any_due;
  logic                 head_ready;
  logic                 on_time;
  logic                 port_free;
  logic                 first_load;
  logic                 first_done;
  logic [63:0]          entry_beat0 [CONTEXTS];
  logic [60:0]          entry_beat1 [CONTEXTS];
  logic [CONTEXTS-1:0]  entry_clamp;
  logic [CTX_INDEX-1:0] head_id;
  logic [CTX_INDEX-1:0] result_id;

  // free-running cycle count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // release order
  // The claim arrives one cycle after the last beat, so its release
  // cycle lies LATENCY_CYCLES - 1 ahead.
  release_queue #(
    .DEPTH     (QUEUE_DEPTH),
    .TIME_BITS (TIME_BITS)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .now          (now),
    .push         (claim_valid),
    .push_ctx     ({claim_lane, claim_phase}),
    .push_release (now + TIME_BITS'(LATENCY_CYCLES - 1)),
    .pop          (first_done),
    .head_valid   (head_valid),
    .head_ctx     (head_ctx),
    .head_release (head_release),
    .head_due     (head_due),
    .any_due      (any_due)
  );

  assign head_id   = head_ctx[CTX_INDEX-1:0];
  assign result_id = result_ctx[CTX_INDEX-1:0];

  // release entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_full <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (result_valid && result_ctx == 4'(c)) begin
          entry_full[c] <= 1'b1;
        end else if (first_done && head_ctx == 4'(c)) begin
          entry_full[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (result_valid && result_ctx == 4'(c)) begin
        entry_beat0[c] <= result_beat0;
        entry_beat1[c] <= {result_framing, result_beat1};
        entry_clamp[c] <= result_clamp;
      end
    end
  end

  // release
  // The first beat is loaded in the cycle before the release cycle. A
  // result that misses it leaves as soon as it can, with LATE set.
  assign head_ready = head_valid && entry_full[head_id];
  assign on_time    = now + 1'b1 == head_release;
  assign port_free  = !res_tvalid || (res_tready && res_tlast);
  assign first_load = port_free && head_ready && (head_due || on_time);
  assign first_done = res_tvalid && !res_tlast && res_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      res_tlast  <= 1'b0;
    end else if (first_load) begin
      res_tvalid <= 1'b1;
      res_tlast  <= 1'b0;
    end else if (first_done) begin
      res_tlast <= 1'b1;
    end else if (res_tready && res_tlast) begin
      res_tvalid <= 1'b0;
      res_tlast  <= 1'b0;
    end
  end

  // Bits 63 and 62 of the second beat stay zero.
  always_ff @(posedge clk) begin
    if (first_load) begin
      res_tdata <= entry_beat0[head_id];
    end else if (first_done) begin
      res_tdata <= {2'b00, entry_beat1[head_id][60], head_due, entry_beat1[head_id][59:0]};
    end
  end

  // counts and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_result  <= 1'b0;
      count_late    <= 1'b0;
      count_clamped <= 1'b0;
      overdue       <= 1'b0;
    end else begin
      count_result  <= first_done;
      count_late    <= first_done && head_due;
      count_clamped <= first_done && entry_clamp[head_id];
      overdue       <= any_due;
    end
  end

  assign busy = head_valid || |entry_full || res_tvalid;

  // contracts
  assert property (@(posedge clk) disable iff (!rst_n)
    !(result_valid && entry_full[result_id]));

endmodule
