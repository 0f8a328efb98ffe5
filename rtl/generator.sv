// ---------------------------------------------------------------
// generator.sv : decay curves of the response, two cycles per bin
// ---------------------------------------------------------------

module generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [15:0] d1,
  input  logic [15:0] d2,

  // response read
  output logic        resp_rd_en,
  output logic [7:0]  resp_rd_addr,
  input  logic [15:0] resp_rd_data,

  // curve write
  output logic        curve_wr_en,
  output logic [7:0]  curve_wr_addr,
  output logic [63:0] curve_wr_data
);

  import fitter_pkg::*;

  // last cycle of the datapath clock
  localparam int LAST_STEP = 2 * BINS + 3;

  logic        busy;
  logic [9:0]  step;
  logic        read_pending;
  logic        data_ready;
  logic        load;
  logic        state_valid;
  logic        gated_clk;
  logic        state_clk;
  logic [15:0] response;
  logic [15:0] y1_curve;
  logic [15:0] w1_curve;
  logic [15:0] y2_curve;
  logic [15:0] w2_curve;

  // pass sequence
  // With start in cycle S, bin n is read in cycle S+2+2n, loaded into
  // the state in S+5+2n and written to the curve buffer in S+7+2n.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= (step != 10'(LAST_STEP));
      step <= step + 10'd1;
    end
  end

  // response read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_rd_en   <= 1'b0;
      resp_rd_addr <= '0;
    end else begin
      resp_rd_en   <= busy && !step[0] && !step[9];
      resp_rd_addr <= step[8:1];
    end
  end

  // data valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      data_ready   <= 1'b0;
      load         <= 1'b0;
      state_valid  <= 1'b0;
      curve_wr_en  <= 1'b0;
    end else begin
      read_pending <= resp_rd_en;
      data_ready   <= read_pending;
      load         <= data_ready;
      state_valid  <= load;
      curve_wr_en  <= state_valid;
    end
  end

  // curve write address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      curve_wr_addr <= '0;
    end else if (start) begin
      curve_wr_addr <= '0;
    end else if (curve_wr_en) begin
      curve_wr_addr <= curve_wr_addr + 8'd1;
    end
  end

  // clock gates
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (start || load),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  // response register
  // The read data is registered once more here, so that the register at
  // the SRAM drives one load and the add stage starts from a local one.
  always_ff @(posedge gated_clk) begin
    response <= resp_rd_data;
  end

  // recursions
  decay_filter u_filter_1 (
    .clk       (gated_clk),
    .state_clk (state_clk),
    .start     (start),
    .d         (d1),
    .r         (response),
    .y_curve   (y1_curve),
    .w_curve   (w1_curve)
  );

  decay_filter u_filter_2 (
    .clk       (gated_clk),
    .state_clk (state_clk),
    .start     (start),
    .d         (d2),
    .r         (response),
    .y_curve   (y2_curve),
    .w_curve   (w2_curve)
  );

  // curve write data
  // Loaded on every gated cycle, it holds bin n from the cycle after its
  // state update until the write.
  always_ff @(posedge gated_clk) begin
    curve_wr_data <= {w2_curve, y2_curve, w1_curve, y1_curve};
  end

  // no restart during a pass
  assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy);

endmodule
