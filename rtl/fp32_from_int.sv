// ---------------------------------------------------------------
// fp32_from_int.sv : 64-bit integer to FP32 conversion
// ---------------------------------------------------------------

module fp32_from_int (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_word,
  input  logic [5:0]  in_unit,
  output logic        out_valid,
  output logic [31:0] out_value
);

  logic        valid_1;
  logic        sign_1;
  logic [63:0] magnitude_1;
  logic [5:0]  unit_1;

  logic        valid_2;
  logic        sign_2;
  logic        zero_2;
  logic [63:0] magnitude_2;
  logic [5:0]  shift_2;
  logic [5:0]  unit_2;

  logic        valid_3;
  logic        sign_3;
  logic        zero_3;
  logic [22:0] fraction_3;
  logic        guard_3;
  logic        sticky_3;
  logic [7:0]  exponent_3;

  logic [7:0]  byte_zero;
  logic [2:0]  byte_lead [8];
  logic [6:0]  lead_zeros;
  logic [62:0] normalized;
  logic        round_up;
  logic [23:0] rounded;
  logic [7:0]  exponent_rounded;

  // leading zeros of one byte
  function automatic logic [2:0] byte_leading_zeros(input logic [7:0] value);
    logic [2:0] count;
    count = 3'd7;
    for (int i = 0; i < 8; i++) begin
      if (value[i]) begin
        count = 3'(7 - i);
      end
    end
    return count;
  endfunction

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      valid_3   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1   <= in_valid;
      valid_2   <= valid_1;
      valid_3   <= valid_2;
      out_valid <= valid_3;
    end
  end

  // stage 1: magnitude
  always_ff @(posedge clk) begin
    if (in_valid) begin
      sign_1      <= in_word[63];
      magnitude_1 <= in_word[63] ? -in_word : in_word;
      unit_1      <= in_unit;
    end
  end

  // stage 2: leading one
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      byte_zero[j] = magnitude_1[8*j +: 8] == 8'd0;
      byte_lead[j] = byte_leading_zeros(magnitude_1[8*j +: 8]);
    end
    lead_zeros = 7'd64;
    for (int j = 0; j < 8; j++) begin
      if (!byte_zero[j]) begin
        lead_zeros = 7'(8 * (7 - j)) + 7'(byte_lead[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      sign_2      <= sign_1;
      zero_2      <= lead_zeros[6];
      magnitude_2 <= magnitude_1;
      shift_2     <= lead_zeros[5:0];
      unit_2      <= unit_1;
    end
  end

  // stage 3: normalize
  // The exponent needs no range check: with 64-bit words and units from
  // 12 to 40 it stays between 87 and 179.
  assign normalized = 63'(magnitude_2 << shift_2);

  always_ff @(posedge clk) begin
    if (valid_2) begin
      sign_3        <= sign_2;
      zero_3        <= zero_2;
      fraction_3    <= normalized[62:40];
      guard_3       <= normalized[39];
      sticky_3      <= |normalized[38:0];
      exponent_3    <= 8'd190 - 8'(shift_2) - 8'(unit_2);
    end
  end

  // stage 4: round to nearest even and pack
  // A carry out of the fraction leaves it zero and raises the exponent.
  assign round_up         = guard_3 && (sticky_3 || fraction_3[0]);
  assign rounded          = {1'b0, fraction_3} + 24'(round_up);
  assign exponent_rounded = exponent_3 + 8'(rounded[23]);

  always_ff @(posedge clk) begin
    if (valid_3) begin
      out_value <= zero_3 ? 32'd0 : {sign_3, exponent_rounded, rounded[22:0]};
    end
  end

endmodule
