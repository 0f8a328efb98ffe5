// ---------------------------------------------------------------
// normal_sums.sv : weighted products, exact sums and sum readout
// ---------------------------------------------------------------

module normal_sums (
  input  logic               clk_pipe,
  input  logic               clk_even,
  input  logic               clk_odd,
  input  logic               clk_pair,
  input  logic               odd,
  input  logic               clear_even,
  input  logic               clear_late,
  input  logic [63:0]        curve_data,
  input  logic signed [23:0] residual,
  input  logic [23:0]        weight,
  input  logic [4:0]         word,
  output logic [63:0]        sum_data
);

  logic [3:0][15:0]         column;
  logic [2:0][15:0]         column_late;
  logic signed [55:0]       product_residual;
  logic signed [31:0]       weighted_residual;
  logic signed [47:0]       product_column [4];
  logic [3:0][23:0]         weighted;
  logic [1:0][23:0]         weighted_late;
  logic signed [39:0]       product_matrix [5];
  logic signed [62:0]       chi_square;
  logic signed [55:0]       gradient [4];
  logic signed [39:0]       residual_sum;
  logic [3:0][31:0]         weighted_sum;
  logic [31:0]              weight_sum;
  logic [4:0][47:0]         matrix_first;
  logic [4:0][47:0]         matrix_second;
  logic [63:0]              selected;

  // Jacobian columns J1 to J4, column read
  always_ff @(posedge clk_even) begin
    column <= curve_data;
  end

  always_ff @(posedge clk_pipe) begin
    column_late <= column[3:1];
  end

  // wr = (g r) >> 16 in the odd cycle, r wr in the even cycle
  assign weighted_residual = product_residual[47:16];

  phase_multiplier #(
    .A_WIDTH       (24),
    .B_WIDTH       (32),
    .PRODUCT_WIDTH (56)
  ) u_multiplier_residual (
    .clk     (clk_pipe),
    .odd     (odd),
    .a_even  (residual),
    .b_even  (weighted_residual),
    .a_odd   (residual),
    .b_odd   ({8'b0, weight}),
    .product (product_residual)
  );

  // v[j] = (g J[j]) >> 16 in the odd cycle, J[j] wr in the even cycle
  for (genvar j = 0; j < 4; j++) begin : g_column
    assign weighted[j] = product_column[j][39:16];

    phase_multiplier #(
      .A_WIDTH       (17),
      .B_WIDTH       (32),
      .PRODUCT_WIDTH (48)
    ) u_multiplier (
      .clk     (clk_pipe),
      .odd     (odd),
      .a_even  ({1'b0, column[j]}),
      .b_even  (weighted_residual),
      .a_odd   ({1'b0, column[j]}),
      .b_odd   ({8'b0, weight}),
      .product (product_column[j])
    );
  end

  always_ff @(posedge clk_pipe) begin
    weighted_late <= weighted[2:1];
  end

  // v[j] J[k], with v1 and v4 in the even cycle and v2 and v3 in the odd
  phase_multiplier #(
    .A_WIDTH       (25),
    .B_WIDTH       (17),
    .PRODUCT_WIDTH (40)
  ) u_multiplier_11_22 (
    .clk     (clk_pipe),
    .odd     (odd),
    .a_even  ({1'b0, weighted[0]}),
    .b_even  ({1'b0, column[0]}),
    .a_odd   ({1'b0, weighted_late[0]}),
    .b_odd   ({1'b0, column_late[0]}),
    .product (product_matrix[0])
  );

  phase_multiplier #(
    .A_WIDTH       (25),
    .B_WIDTH       (17),
    .PRODUCT_WIDTH (40)
  ) u_multiplier_12_23 (
    .clk     (clk_pipe),
    .odd     (odd),
    .a_even  ({1'b0, weighted[0]}),
    .b_even  ({1'b0, column[1]}),
    .a_odd   ({1'b0, weighted_late[0]}),
    .b_odd   ({1'b0, column_late[1]}),
    .product (product_matrix[1])
  );

  phase_multiplier #(
    .A_WIDTH       (25),
    .B_WIDTH       (17),
    .PRODUCT_WIDTH (40)
  ) u_multiplier_13_24 (
    .clk     (clk_pipe),
    .odd     (odd),
    .a_even  ({1'b0, weighted[0]}),
    .b_even  ({1'b0, column[2]}),
    .a_odd   ({1'b0, weighted_late[0]}),
    .b_odd   ({1'b0, column_late[2]}),
    .product (product_matrix[2])
  );

  phase_multiplier #(
    .A_WIDTH       (25),
    .B_WIDTH       (17),
    .PRODUCT_WIDTH (40)
  ) u_multiplier_14_33 (
    .clk     (clk_pipe),
    .odd     (odd),
    .a_even  ({1'b0, weighted[0]}),
    .b_even  ({1'b0, column[3]}),
    .a_odd   ({1'b0, weighted_late[1]}),
    .b_odd   ({1'b0, column_late[1]}),
    .product (product_matrix[3])
  );

  phase_multiplier #(
    .A_WIDTH       (25),
    .B_WIDTH       (17),
    .PRODUCT_WIDTH (40)
  ) u_multiplier_44_34 (
    .clk     (clk_pipe),
    .odd     (odd),
    .a_even  ({1'b0, weighted[3]}),
    .b_even  ({1'b0, column[3]}),
    .a_odd   ({1'b0, weighted_late[1]}),
    .b_odd   ({1'b0, column_late[2]}),
    .product (product_matrix[4])
  );

  // CHI2 and G1 to G4, once a bin
  always_ff @(posedge clk_odd) begin
    chi_square <= (clear_late ? '0 : chi_square) + 63'(product_residual);
    for (int j = 0; j < 4; j++) begin
      gradient[j] <= (clear_late ? '0 : gradient[j]) + 56'(product_column[j]);
    end
  end

  // N15 to N55 and G5, once a bin
  always_ff @(posedge clk_even) begin
    residual_sum <= (clear_even ? '0 : residual_sum) + 40'(weighted_residual);
    weight_sum   <= (clear_even ? '0 : weight_sum) + 32'(weight);
    for (int j = 0; j < 4; j++) begin
      weighted_sum[j] <= (clear_even ? '0 : weighted_sum[j]) + 32'(weighted[j]);
    end
  end

  // N11 to N44, two sums to a multiplier
  for (genvar k = 0; k < 5; k++) begin : g_pair
    sum_pair #(
      .WIDTH        (48),
      .ADDEND_WIDTH (40)
    ) u_pair (
      .clk        (clk_pair),
      .clear      (clear_late),
      .addend     (product_matrix[k]),
      .sum_first  (matrix_first[k]),
      .sum_second (matrix_second[k])
    );
  end

  // readout in bus order
  always_comb begin
    case (word)
      5'd0:    selected = 64'(chi_square);
      5'd1:    selected = 64'(matrix_first[0]);
      5'd2:    selected = 64'(matrix_first[1]);
      5'd3:    selected = 64'(matrix_first[2]);
      5'd4:    selected = 64'(matrix_first[3]);
      5'd5:    selected = 64'(weighted_sum[0]);
      5'd6:    selected = 64'(matrix_second[0]);
      5'd7:    selected = 64'(matrix_second[1]);
      5'd8:    selected = 64'(matrix_second[2]);
      5'd9:    selected = 64'(weighted_sum[1]);
      5'd10:   selected = 64'(matrix_second[3]);
      5'd11:   selected = 64'(matrix_second[4]);
      5'd12:   selected = 64'(weighted_sum[2]);
      5'd13:   selected = 64'(matrix_first[4]);
      5'd14:   selected = 64'(weighted_sum[3]);
      5'd15:   selected = 64'(weight_sum);
      5'd16:   selected = 64'(gradient[0]);
      5'd17:   selected = 64'(gradient[1]);
      5'd18:   selected = 64'(gradient[2]);
      5'd19:   selected = 64'(gradient[3]);
      default: selected = 64'(residual_sum);
    endcase
  end

  always_ff @(posedge clk_pipe) begin
    sum_data <= selected;
  end

endmodule
