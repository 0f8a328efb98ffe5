// ---------------------------------------------------------------
// decay_filter.sv : y and w recursions of one component
// ---------------------------------------------------------------

module decay_filter (
  input  logic        clk,
  input  logic        state_clk,
  input  logic        start,
  input  logic [15:0] d,
  input  logic [15:0] r,
  output logic [15:0] y_curve,
  output logic [15:0] w_curve
);

  logic        [15:0] decay;
  logic        [16:0] complement;
  logic        [23:0] y;
  logic        [23:0] w;
  logic signed [24:0] difference;
  logic        [23:0] decay_term;
  logic signed [24:0] derivative_term;
  logic        [24:0] y_sum;
  logic        [23:0] y_next;
  logic        [23:0] w_next;
  logic signed [24:0] difference_next;

  // pass parameters
  always_ff @(posedge clk) begin
    if (start) begin
      decay      <= d;
      complement <= 17'h10000 - 17'(d);
    end
  end

  // multiply stage
  // The products are loaded in both cycles of a bin. The second load
  // repeats the first, because the state changes only in the add stage.
  always_ff @(posedge clk) begin
    decay_term      <= 24'((40'(decay) * 40'(y)) >> 16);
    derivative_term <= 25'((42'($signed({1'b0, complement})) * 42'(difference)) >>> 16);
  end

  // add stage
  // y - w is kept as a third state register, so that the multiply stage
  // holds no subtraction. Its next value is formed beside y and w, and
  // a saturated y gives 2^24 - 1 - w, the complement of w.
  assign y_sum           = {1'b0, decay_term} + {1'b0, r, 8'd0};
  assign y_next          = y_sum[24] ? 24'hFFFFFF : y_sum[23:0];
  assign w_next          = 24'($signed({1'b0, w}) + derivative_term);
  assign difference_next = y_sum[24] ? $signed({1'b0, ~w_next})
                                     : 25'($signed({2'b0, y_sum}) - $signed({3'b0, w}) - 27'(derivative_term));

  // state_clk runs only in the start cycle and the load cycles, which
  // keeps the load enable out of the carry chains.
  always_ff @(posedge state_clk) begin
    if (start) begin
      y          <= '0;
      w          <= '0;
      difference <= '0;
    end else begin
      y          <= y_next;
      w          <= w_next;
      difference <= difference_next;
    end
  end

  assign y_curve = y[23:8];
  assign w_curve = w[23:8];

endmodule
