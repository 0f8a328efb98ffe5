// ---------------------------------------------------------------
// residual_weight.sv : model, residual and Neyman weight per bin
// ---------------------------------------------------------------

module residual_weight (
  input  logic               clk_pipe,
  input  logic               clk_even,
  input  logic               odd,
  input  logic [21:0]        a1,
  input  logic [21:0]        a2,
  input  logic [19:0]        b,
  input  logic [15:0]        hist_data,
  input  logic [15:0]        y1,
  input  logic [15:0]        y2,
  output logic signed [23:0] residual,
  output logic [23:0]        weight
);

  localparam logic signed [25:0] RESIDUAL_MIN = -26'sd8388608;

  logic [15:0]        floored;
  logic [3:0]         lead;
  logic [15:0]        normalized;
  logic [3:0]         lead_normalized;
  logic [14:0]        table_value;
  logic [14:0]        reciprocal;
  logic [15:0]        divisor;
  logic [3:0]         lead_table;
  logic [14:0]        reciprocal_late;
  logic [14:0]        reciprocal_later;
  logic [3:0]         lead_late;
  logic [3:0]         lead_later;
  logic [3:0]         lead_last;
  logic [15:0]        correction;
  logic [15:0]        y1_model;
  logic [15:0]        y2_model;
  logic [15:0]        count_model;
  logic [23:0]        model;
  logic signed [25:0] difference;
  logic signed [37:0] product_first;
  logic signed [37:0] product_second;

  // count floor, weight read
  count_floor u_floor (
    .clk     (clk_pipe),
    .count   (hist_data),
    .floored (floored)
  );

  // leading one and normalization
  always_comb begin
    lead = '0;
    for (int position = 1; position < 16; position++) begin
      if (floored[position]) begin
        lead = 4'(position);
      end
    end
  end

  always_ff @(posedge clk_pipe) begin
    normalized      <= floored << (4'd15 - lead);
    lead_normalized <= lead;
  end

  // reciprocal seed T, whose bit 15 is always set
  weight_table u_table (
    .index (normalized[14:7]),
    .value (table_value)
  );

  always_ff @(posedge clk_pipe) begin
    reciprocal <= table_value;
    divisor    <= normalized;
    lead_table <= lead_normalized;
  end

  // model read and residual read
  always_ff @(posedge clk_pipe) begin
    y1_model    <= y1;
    y2_model    <= y2;
    count_model <= hist_data;
  end

  // Each multiplier forms one weight product in the odd cycle and one
  // model product in the even cycle of every bin.
  phase_multiplier #(
    .A_WIDTH       (23),
    .B_WIDTH       (17),
    .PRODUCT_WIDTH (38)
  ) u_multiplier_first (
    .clk     (clk_pipe),
    .odd     (odd),
    .a_even  ({1'b0, a1}),
    .b_even  ({1'b0, y1_model}),
    .a_odd   ({7'b0, divisor}),
    .b_odd   ({2'b01, reciprocal}),
    .product (product_first)
  );

  phase_multiplier #(
    .A_WIDTH       (23),
    .B_WIDTH       (17),
    .PRODUCT_WIDTH (38)
  ) u_multiplier_second (
    .clk     (clk_pipe),
    .odd     (odd),
    .a_even  ({1'b0, a2}),
    .b_even  ({1'b0, y2_model}),
    .a_odd   ({8'b1, reciprocal_later}),
    .b_odd   ({1'b0, correction}),
    .product (product_second)
  );

  // Newton correction e = (2^32 - q T) >> 16
  always_ff @(posedge clk_pipe) begin
    correction       <= 16'((33'h1_0000_0000 - 33'(product_first[31:0])) >> 16);
    reciprocal_late  <= reciprocal;
    reciprocal_later <= reciprocal_late;
    lead_late        <= lead_table;
    lead_later       <= lead_late;
    lead_last        <= lead_later;
  end

  // model m
  always_ff @(posedge clk_pipe) begin
    model <= 24'(product_first[37:16]) + 24'(product_second[37:16]) + 24'(b);
  end

  // residual and weight, held for the bin
  // The count is below 2^16, so the upper bound of the residual's clamp
  // can never be reached and only the lower bound is built.
  assign difference = $signed({6'b0, count_model, 4'b0}) - $signed({2'b0, model});

  always_ff @(posedge clk_even) begin
    residual <= (difference < RESIDUAL_MIN) ? RESIDUAL_MIN[23:0] : difference[23:0];
    weight   <= 24'(product_second[30:0] >> (5'd7 + 5'(lead_last)));
  end

endmodule
