// ---------------------------------------------------------------
// fp32_max.sv : FP32 maximum, first operand on ties
// ---------------------------------------------------------------

module fp32_max (
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  // subnormals read as zero
  logic [31:0] a;
  logic [31:0] b;

  assign a = (operand_a[30:23] == 8'd0) ? {operand_a[31], 31'd0} : operand_a;
  assign b = (operand_b[30:23] == 8'd0) ? {operand_b[31], 31'd0} : operand_b;

  // ordered comparison a >= b
  logic a_nan;
  logic b_nan;
  logic magnitude_greater;
  logic magnitude_equal;
  logic both_zero;
  logic a_at_least_b;

  assign a_nan             = (a[30:23] == 8'hff) && (a[22:0] != 23'd0);
  assign b_nan             = (b[30:23] == 8'hff) && (b[22:0] != 23'd0);
  assign magnitude_greater = (a[30:0] > b[30:0]);
  assign magnitude_equal   = (a[30:0] == b[30:0]);
  assign both_zero         = (a[30:0] == 31'd0) && (b[30:0] == 31'd0);

  // A NaN compares false, so the second operand is taken.
  always_comb begin
    case ({a[31], b[31]})
      2'b00:   a_at_least_b = magnitude_greater || magnitude_equal;
      2'b01:   a_at_least_b = 1'b1;
      2'b10:   a_at_least_b = both_zero;
      default: a_at_least_b = !magnitude_greater;
    endcase
  end

  assign result = (a_at_least_b && !a_nan && !b_nan) ? a : b;

endmodule
