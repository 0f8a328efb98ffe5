// ---------------------------------------------------------------
// fitter_tb_checks.sv : reset and test mode checks bound into the fitter
// ---------------------------------------------------------------

// ===============================================================
// Clock gate cells
// ===============================================================
// Bound into the kit cell rather than into clock_gate, because the cell
// keeps its name and pins in every netlist, flattened ones included.
// test_mode, scan_en and rst_n are taken at the testbench's ports.
module clock_gate_check (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  // test mode
  // The latch takes GATE or SCE while clk is low, so test_mode high at a
  // falling edge must give a gated rising edge at the next rising edge.
  int gated_rises  = 0;
  int rises_before = 0;
  bit open_due     = 1'b0;

  always @(posedge gated_clk)
    gated_rises++;

  always @(negedge clk) begin
    if (open_due && gated_rises == rises_before)
      fitter_tb.fail($sformatf("%m: gated clock stopped while test_mode is high"));
    rises_before = gated_rises;
    open_due     = fitter_tb.test_mode === 1'b1 && fitter_tb.scan_en === 1'b0;
  end

  // enable through reset
  // The solver cores' enables fall with rst_n, so the last reset cycle
  // is not judged here.
  bit   reset_edge   = 1'b0;
  bit   reset_judged = 1'b0;
  logic reset_enable;

  always @(posedge clk)
    reset_edge <= fitter_tb.rst_n === 1'b0;

  always @(negedge clk) begin
    if (reset_edge && fitter_tb.rst_n === 1'b0) begin
      if ($isunknown(enable))
        fitter_tb.fail($sformatf("%m: clock gate enable unknown during reset"));
      else if (reset_judged && enable !== reset_enable)
        fitter_tb.fail($sformatf("%m: clock gate enable changed from %b to %b during reset",
                                 reset_enable, enable));
      reset_enable = enable;
      reset_judged = 1'b1;
    end else begin
      reset_judged = 1'b0;
    end
  end

endmodule

bind sg13g2_slgcp_1 clock_gate_check u_gate_check (
  .clk       (CLK),
  .enable    (GATE),
  .gated_clk (GCLK)
);

// ===============================================================
// Control registers
// ===============================================================
// Judged at every falling edge after a rising edge with the reset low,
// which covers every reset cycle and the first cycle after it. The
// registers of a unit are packed into one vector, zero-extended.
module reset_state_check (
  input logic         clk,
  input logic         rst_n,
  input logic [255:0] state,
  input logic [255:0] reset_state
);

  bit reset_edge = 1'b0;

  always @(posedge clk)
    reset_edge <= rst_n === 1'b0;

  always @(negedge clk)
    if (reset_edge && state !== reset_state)
      fitter_tb.fail($sformatf("%m: control registers %h after a reset edge, reset values %h",
                               state, reset_state));

endmodule

// lane
bind accumulator_control reset_state_check u_reset_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       ({active, tick, hist_rd_en, hist_rd_addr, curve_rd_en, curve_rd_addr,
                 pipe_enable, even_enable, odd_enable, pair_enable, clear_even,
                 clear_late, word, sum_valid}),
  .reset_state ('0)
);

bind generator reset_state_check u_reset_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       ({busy, step, resp_rd_en, resp_rd_addr, read_pending, data_ready, load,
                 state_valid, curve_wr_en, curve_wr_addr}),
  .reset_state ('0)
);

bind lane_control reset_state_check u_reset_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       ({hist_wr_valid_q, cmd_start_q, par_valid_q, resp_wr_valid_q, bist_en_q,
                 bist_men_q, gen_enabled, gen_phase, acc_slot, gen_start, par_word,
                 bist_read_1, bist_read_2, bist_rdata, sum_valid}),
  .reset_state ('0)
);

bind lane_control reset_state_check u_reset_offset (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       (offset),
  .reset_state (OFFSET_IDLE)
);

bind sram_256x16 reset_state_check u_reset_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       ({quiet_before, quiet_after, bist_mode}),
  .reset_state ('0)
);

bind sram_256x64 reset_state_check u_reset_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       ({quiet_before, quiet_after, bist_mode}),
  .reset_state ('0)
);

// sequencer
bind lane_scheduler reset_state_check u_reset_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       ({cmd_start, cmd_gen_phase, cmd_gen_en, cmd_acc_en, cmd_acc_slot, seed_index,
                 seed_phase_q, par_valid, par_phase}),
  .reset_state ('0)
);

bind lane_scheduler reset_state_check u_reset_slot (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       ({slot_count, gen_phase}),
  .reset_state ({10'(SLOT_CYCLES - 1 - OFFSET), 1'b1})
);

bind sequencer reset_state_check u_reset_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       ({start_ready, start_phase, sum_valid_q, word_valid, word_index, window_ctx,
                 cvt_index, decide, accept, solving, slot_release, slot_release_lane,
                 slot_release_slot, stage_valid, stage_first, solve_start, solve_word_valid,
                 solve_tag, solve_exp, ans_index, move_valid, move_ctx, result_valid,
                 result_ctx, busy}),
  .reset_state ('0)
);

bind pixel_state reset_state_check u_reset_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       ({pending, active, done, trial, slot, framing}),
  .reset_state ('0)
);

// solver
bind solver reset_state_check u_reset_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       ({held_valid, ans_valid, answer_q, ans_tag, ans_fail}),
  .reset_state ('0)
);

bind solver_core reset_state_check u_reset_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       ({busy, program_counter, step}),
  .reset_state ('0)
);

bind fp32_from_int reset_state_check u_reset_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       ({valid_1, valid_2, valid_3, out_valid}),
  .reset_state ('0)
);

// ingest and result output
bind ingest reset_state_check u_reset_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       ({tready, pixel_open, dropping, beat, lane, slot, slot_used, claim_valid,
                 claim_lane, claim_phase, claim_slot, claim_framing, high_pending, filling,
                 hist_wr_valid}),
  .reset_state ('0)
);

bind ingest reset_state_check u_reset_gap (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       (gap),
  .reset_state ({8'(RELEASE_GAP - 1)})
);

bind release_queue reset_state_check u_reset_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       ({head, tail, valid, due}),
  .reset_state ('0)
);

bind result_output reset_state_check u_reset_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       ({now, entry_full, res_tvalid, res_tlast, count_result, count_late,
                 count_clamped, overdue}),
  .reset_state ('0)
);

// control and BIST access
bind register_file reset_state_check u_reset_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       ({answer, resp_wr_valid, load_next}),
  .reset_state ('0)
);

bind register_file reset_state_check u_reset_reload (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       (reload),
  .reset_state (1'b1)
);

bind axil_slave reset_state_check u_reset_check (
  .clk         (axil_clk),
  .rst_n       (axil_rst_n),
  .state       ({write_ready, read_ready, request, write_response, read_response, response,
                 read_data}),
  .reset_state ('0)
);

bind bist_access reset_state_check u_reset_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       ({enable_seen, lane_bist_en, bist_active, bist_exit, wait_count,
                 lane_bist_men, lane_bist_wen, lane_bist_ren, bist_rdata}),
  .reset_state ('0)
);

// the five stages of the read tracking, TRACK_STAGES in bist_access.sv
bind bist_access reset_state_check u_reset_track (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       ({read_track[0], read_track[1], read_track[2], read_track[3], read_track[4]}),
  .reset_state ('0)
);

// ===============================================================
// Solver traffic
// ===============================================================
// A request goes to core 0 when it is free, else to core 1, so a second
// core that never starts leaves every result correct while its logic goes
// untested. In the workload run every core must start at least once.
module solver_traffic_check #(
  parameter int CORES = 1
)
(
  input logic             clk,
  input logic             rst_n,
  input logic [CORES-1:0] start
);

  int starts [CORES];

  initial
    foreach (starts[core])
      starts[core] = 0;

  always @(posedge clk)
    if (rst_n === 1'b1)
      foreach (starts[core])
        if (start[core] === 1'b1)
          starts[core]++;

  always @(posedge fitter_tb.test_done)
    if (fitter_tb.test_name == "workload")
      foreach (starts[core]) begin
        $display("%m: core %0d of %0d started %0d solves", core, CORES, starts[core]);
        if (starts[core] == 0)
          fitter_tb.fail($sformatf("%m: solver core %0d never started in the workload", core));
      end

endmodule

bind solver solver_traffic_check #(.CORES(CORES)) u_traffic_check (
  .clk   (clk),
  .rst_n (rst_n),
  .start (core_start)
);
