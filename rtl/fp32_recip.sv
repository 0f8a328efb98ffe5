// ---------------------------------------------------------------
// fp32_recip.sv : FP32 reciprocal, one quotient bit per cycle
// ---------------------------------------------------------------

module fp32_recip (
  input  logic        clk,
  input  logic        load,
  input  logic [31:0] operand,
  output logic [31:0] result
);

  // ===============================================================
  // Operand
  // ===============================================================
  logic        sign_q;
  logic [7:0]  exponent_q;
  logic [22:0] fraction_q;

  always_ff @(posedge clk) begin
    if (load) begin
      sign_q     <= operand[31];
      exponent_q <= operand[30:23];
      fraction_q <= operand[22:0];
    end
  end

  // ===============================================================
  // Restoring division of 2^48 by the significand
  // ===============================================================
  // The quotient register starts with a marker bit in its lowest place.
  // Division stops when the marker reaches the top, after 25 bits.
  logic [23:0] remainder_q;
  logic [25:0] quotient_q;
  logic [24:0] difference;
  logic        quotient_bit;

  // The doubled remainder lies within one divisor of zero, so 25 bits hold
  // the difference with its sign.
  assign difference   = {remainder_q, 1'b0} - {2'b01, fraction_q};
  assign quotient_bit = !difference[24];

  always_ff @(posedge clk) begin
    if (load) begin
      remainder_q <= 24'h800000;
      quotient_q  <= 26'd1;
    end else if (!quotient_q[25]) begin
      remainder_q <= quotient_bit ? difference[23:0] : {remainder_q[22:0], 1'b0};
      quotient_q  <= {quotient_q[24:0], quotient_bit};
    end
  end

  // ===============================================================
  // Rounding and result
  // ===============================================================
  // The reciprocal of a significand other than 1 never ends in the bits
  // kept, so the round bit alone decides.
  logic [23:0] rounded;
  logic signed [9:0] exponent;
  logic        unit;

  assign unit     = (fraction_q == 23'd0);
  assign rounded  = {1'b0, quotient_q[23:1]} + {23'd0, quotient_q[0]};
  assign exponent = unit ? 10'sd254 - $signed({2'b00, exponent_q})
                         : 10'sd253 - $signed({2'b00, exponent_q}) + $signed({9'd0, rounded[23]});

  always_comb begin
    if (exponent_q == 8'hff && !unit) begin
      result = 32'h7fc00000;
    end else if (exponent_q == 8'hff) begin
      result = {sign_q, 31'd0};
    end else if (exponent_q == 8'd0) begin
      result = {sign_q, 8'hff, 23'd0};
    end else if (exponent < 10'sd1) begin
      result = {sign_q, 31'd0};
    end else if (unit) begin
      result = {sign_q, exponent[7:0], 23'd0};
    end else begin
      result = {sign_q, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
