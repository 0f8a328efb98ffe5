// ---------------------------------------------------------------
// accumulator.sv : residual, weight and normal-equation sums
// ---------------------------------------------------------------

module accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [21:0] a1,
  input  logic [21:0] a2,
  input  logic [19:0] b,

  // histogram slot read
  output logic        hist_rd_en,
  output logic [7:0]  hist_rd_addr,
  input  logic [15:0] hist_rd_data,

  // curve buffer read
  output logic        curve_rd_en,
  output logic [7:0]  curve_rd_addr,
  input  logic [63:0] curve_rd_data,

  // sums
  output logic        sum_valid,
  output logic [63:0] sum_data
);

  logic               odd;
  logic               pipe_enable;
  logic               even_enable;
  logic               odd_enable;
  logic               pair_enable;
  logic               clear_even;
  logic               clear_late;
  logic [4:0]         word;
  logic               clk_pipe;
  logic               clk_even;
  logic               clk_odd;
  logic               clk_pair;
  logic signed [23:0] residual;
  logic [23:0]        weight;

  // pass timing
  accumulator_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .hist_rd_en    (hist_rd_en),
    .hist_rd_addr  (hist_rd_addr),
    .curve_rd_en   (curve_rd_en),
    .curve_rd_addr (curve_rd_addr),
    .odd           (odd),
    .pipe_enable   (pipe_enable),
    .even_enable   (even_enable),
    .odd_enable    (odd_enable),
    .pair_enable   (pair_enable),
    .clear_even    (clear_even),
    .clear_late    (clear_late),
    .word          (word),
    .sum_valid     (sum_valid)
  );

  // clock gates
  clock_gate u_gate_pipe (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_pipe)
  );

  clock_gate u_gate_even (
    .clk         (clk),
    .enable      (even_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_even)
  );

  clock_gate u_gate_odd (
    .clk         (clk),
    .enable      (odd_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_odd)
  );

  clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (pair_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_pair)
  );

  // model, residual and weight
  residual_weight u_front (
    .clk_pipe  (clk_pipe),
    .clk_even  (clk_even),
    .odd       (odd),
    .a1        (a1),
    .a2        (a2),
    .b         (b),
    .hist_data (hist_rd_data),
    .y1        (curve_rd_data[15:0]),
    .y2        (curve_rd_data[47:32]),
    .residual  (residual),
    .weight    (weight)
  );

  // products and sums
  normal_sums u_sums (
    .clk_pipe   (clk_pipe),
    .clk_even   (clk_even),
    .clk_odd    (clk_odd),
    .clk_pair   (clk_pair),
    .odd        (odd),
    .clear_even (clear_even),
    .clear_late (clear_late),
    .curve_data (curve_rd_data),
    .residual   (residual),
    .weight     (weight),
    .word       (word),
    .sum_data   (sum_data)
  );

endmodule
