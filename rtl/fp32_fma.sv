// ---------------------------------------------------------------
// fp32_fma.sv : pipelined FP32 fused multiply-add
// ---------------------------------------------------------------

module fp32_fma (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [31:0] operand_c,
  input  logic        negate,
  output logic [31:0] result
);

  // ===============================================================
  // Operand stage
  // ===============================================================
  // Subnormal operands are read as zero of the same sign.
  logic [31:0] a_q;
  logic [31:0] b_q;
  logic [31:0] c_q;
  logic        negate_q;

  always_ff @(posedge clk) begin
    a_q      <= (operand_a[30:23] == 8'd0) ? {operand_a[31], 31'd0} : operand_a;
    b_q      <= (operand_b[30:23] == 8'd0) ? {operand_b[31], 31'd0} : operand_b;
    c_q      <= (operand_c[30:23] == 8'd0) ? {operand_c[31], 31'd0} : operand_c;
    negate_q <= negate;
  end

  // ===============================================================
  // Multiply stage
  // ===============================================================
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [7:0]  c_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic        any_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        product_sign;
  logic        product_zero;
  logic        product_inf;
  logic        subtract;
  logic [9:0]  exponent_sum;
  logic signed [11:0] align_distance;
  logic [6:0]  align_shift;

  assign a_exponent = a_q[30:23];
  assign b_exponent = b_q[30:23];
  assign c_exponent = c_q[30:23];
  assign a_zero     = (a_exponent == 8'd0);
  assign b_zero     = (b_exponent == 8'd0);
  assign c_zero     = (c_exponent == 8'd0);
  assign a_inf      = (a_exponent == 8'hff) && (a_q[22:0] == 23'd0);
  assign b_inf      = (b_exponent == 8'hff) && (b_q[22:0] == 23'd0);
  assign c_inf      = (c_exponent == 8'hff) && (c_q[22:0] == 23'd0);
  assign any_nan    = ((a_exponent == 8'hff) && (a_q[22:0] != 23'd0))
                   || ((b_exponent == 8'hff) && (b_q[22:0] != 23'd0))
                   || ((c_exponent == 8'hff) && (c_q[22:0] != 23'd0));

  assign a_significand = {!a_zero, a_q[22:0]};
  assign b_significand = {!b_zero, b_q[22:0]};

  assign product_sign = a_q[31] ^ b_q[31] ^ negate_q;
  assign product_zero = a_zero || b_zero;
  assign product_inf  = a_inf || b_inf;
  assign subtract     = product_sign ^ c_q[31];

  // A zero product takes the exponent that places the addend where the
  // normalization returns it unchanged. When the addend is far above the
  // product, it stays at the top of the window and sets the exponent. The
  // product's exponent is used only from 100 above the addend's, so the
  // stage exponent lies in 1 to 409.
  assign exponent_sum   = product_zero ? {2'b00, c_exponent} + 10'd127
                                       : {2'b00, a_exponent} + {2'b00, b_exponent};
  assign align_distance = $signed({2'b00, exponent_sum}) - $signed({4'd0, c_exponent}) - 12'sd100;
  assign align_shift    = (align_distance < 0)    ? 7'd0
                        : (align_distance > 12'sd75) ? 7'd75
                        : align_distance[6:0];

  // stage registers
  logic [47:0] product_q;
  logic [23:0] c_significand_q;
  logic [6:0]  align_shift_q;
  logic        subtract_m;
  logic        sign_m;
  logic        zero_sign_m;
  logic [8:0]  exponent_m;
  logic        nan_m;
  logic        inf_m;
  logic        inf_sign_m;

  always_ff @(posedge clk) begin
    product_q       <= a_significand * b_significand;
    c_significand_q <= {!c_zero, c_q[22:0]};
    align_shift_q   <= align_shift;
    subtract_m      <= subtract;
    sign_m          <= product_sign;
    zero_sign_m     <= product_sign & c_q[31];
    exponent_m      <= (align_distance < 0) ? {1'b0, c_exponent} + 9'd1
                                                : 9'(exponent_sum - 10'd99);
    nan_m           <= any_nan
                    || (a_inf && b_zero)
                    || (a_zero && b_inf)
                    || (product_inf && c_inf && subtract);
    inf_m           <= product_inf || c_inf;
    inf_sign_m      <= product_inf ? product_sign : c_q[31];
  end

  // ===============================================================
  // Align and add stage
  // ===============================================================
  // The addend starts two bits above the product and moves right. Bits that
  // leave the window only set the sticky bit, which then also takes the
  // carry-in of a subtraction, so that the sum is the floor of the result.
  logic [97:0] addend_wide;
  logic [73:0] addend;
  logic        addend_sticky;
  logic [75:0] addend_term;
  logic [75:0] sum;

  assign addend_wide   = {c_significand_q, 74'd0} >> align_shift_q;
  assign addend        = addend_wide[97:24];
  assign addend_sticky = (addend_wide[23:0] != 24'd0);
  assign addend_term   = subtract_m ? ~{2'b00, addend} : {2'b00, addend};
  assign sum           = {28'd0, product_q} + addend_term + {75'd0, subtract_m && !addend_sticky};

  logic [75:0] sum_q;
  logic        sticky_q;
  logic        sign_a;
  logic        zero_sign_a;
  logic [8:0]  exponent_a;
  logic        nan_a;
  logic        inf_a;
  logic        inf_sign_a;

  always_ff @(posedge clk) begin
    sum_q       <= sum;
    sticky_q    <= addend_sticky;
    sign_a      <= sign_m;
    zero_sign_a <= zero_sign_m;
    exponent_a  <= exponent_m;
    nan_a       <= nan_m;
    inf_a       <= inf_m;
    inf_sign_a  <= inf_sign_m;
  end

  // ===============================================================
  // Magnitude and leading zero stage
  // ===============================================================
  // A negative sum only occurs with the whole addend in the window, so its
  // sticky bit is clear and the negation is exact.
  logic [74:0] magnitude;
  logic        magnitude_zero;
  logic [6:0]  leading_zeros;

  assign magnitude = sum_q[75] ? 75'(-sum_q) : sum_q[74:0];

  fp32_leading_zeros u_leading_zeros (
    .value    ({magnitude, 53'd0}),
    .all_zero (magnitude_zero),
    .count    (leading_zeros)
  );

  logic [74:0] magnitude_q;
  logic [6:0]  leading_zeros_q;
  logic        sticky_n;
  logic        sign_n;
  logic [8:0]  exponent_n;
  logic        nan_n;
  logic        inf_n;
  logic        inf_sign_n;

  always_ff @(posedge clk) begin
    magnitude_q     <= magnitude;
    leading_zeros_q <= leading_zeros;
    sticky_n        <= sticky_q;
    sign_n          <= magnitude_zero ? zero_sign_a : sign_a ^ sum_q[75];
    exponent_n      <= exponent_a;
    nan_n           <= nan_a;
    inf_n           <= inf_a;
    inf_sign_n      <= inf_sign_a;
  end

  // ===============================================================
  // Normalize and round stage
  // ===============================================================
  logic [74:0] normalized;
  logic        guard;
  logic        rest;
  logic        round_up;
  logic [23:0] rounded;
  logic signed [11:0] exponent;

  assign normalized = magnitude_q << leading_zeros_q;
  assign guard      = normalized[50];
  assign rest       = (normalized[49:0] != 50'd0) || sticky_n;
  assign round_up   = guard && (rest || normalized[51]);
  assign rounded    = {1'b0, normalized[73:51]} + {23'd0, round_up};
  assign exponent   = $signed({3'd0, exponent_n}) - $signed({5'd0, leading_zeros_q})
                    + $signed({11'd0, rounded[23]});

  // Results below 2^-126 flush to zero, and from 2^128 up they overflow.
  always_comb begin
    if (nan_n) begin
      result = 32'h7fc00000;
    end else if (inf_n) begin
      result = {inf_sign_n, 8'hff, 23'd0};
    end else if (!normalized[74] || exponent < 12'sd1) begin
      result = {sign_n, 31'd0};
    end else if (exponent > 12'sd254) begin
      result = {sign_n, 8'hff, 23'd0};
    end else begin
      result = {sign_n, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
