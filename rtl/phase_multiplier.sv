// ---------------------------------------------------------------
// phase_multiplier.sv : multiplier shared by the two cycles of a bin
// ---------------------------------------------------------------

module phase_multiplier #(
  parameter int A_WIDTH       = 17,
  parameter int B_WIDTH       = 17,
  parameter int PRODUCT_WIDTH = 34
) (
  input  logic                            clk,
  input  logic                            odd,
  input  logic signed [A_WIDTH-1:0]       a_even,
  input  logic signed [B_WIDTH-1:0]       b_even,
  input  logic signed [A_WIDTH-1:0]       a_odd,
  input  logic signed [B_WIDTH-1:0]       b_odd,
  output logic signed [PRODUCT_WIDTH-1:0] product
);

  logic signed [A_WIDTH-1:0]       a;
  logic signed [B_WIDTH-1:0]       b;
  logic signed [PRODUCT_WIDTH-1:0] a_wide;
  logic signed [PRODUCT_WIDTH-1:0] b_wide;

  // operand select
  assign a = odd ? a_odd : a_even;
  assign b = odd ? b_odd : b_even;

  // Both operands are sign-extended to the product width first, so the
  // product's low PRODUCT_WIDTH bits are exact.
  assign a_wide = PRODUCT_WIDTH'(a);
  assign b_wide = PRODUCT_WIDTH'(b);

  always_ff @(posedge clk) begin
    product <= a_wide * b_wide;
  end

endmodule
