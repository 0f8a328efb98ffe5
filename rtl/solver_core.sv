// ---------------------------------------------------------------
// solver_core.sv : one FP32 solver core, ROM-sequenced
// ---------------------------------------------------------------

module solver_core
  import solver_program_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [3:0]  request_tag,
  input  logic [6:0]  request_exponent,
  input  logic [21:0] request_a1,
  input  logic [15:0] request_d1,
  input  logic [21:0] request_a2,
  input  logic [15:0] request_d2,
  input  logic [19:0] request_b,
  input  logic        sum_valid,
  input  logic [31:0] sum_word,
  input  logic [31:0] damp_floor,
  output logic        busy,
  output logic        answer_valid,
  output logic [2:0]  answer_index,
  output logic [31:0] answer_value,
  output logic [21:0] answer_accepted,
  output logic        answer_fail,
  output logic [3:0]  answer_tag
);

  // ===============================================================
  // Clock gate
  // ===============================================================
  // The clock runs in reset so that the synchronous reset takes effect.
  logic core_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || busy || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (core_clk)
  );

  // ===============================================================
  // Program sequencing
  // ===============================================================
  localparam logic [7:0] LAST_ADDRESS = 8'(PROGRAM_WORDS - 1);

  logic [7:0]    program_counter;
  logic [7:0]    next_address;
  logic          running;
  program_word_t rom_word;
  program_word_t step;

  assign next_address = start ? 8'd0 : program_counter + 8'd1;
  assign running      = start || (busy && (program_counter != LAST_ADDRESS));

  solver_rom u_rom (
    .address (next_address),
    .word    (rom_word)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      program_counter <= 8'd0;
      step            <= '0;
    end else begin
      busy            <= running;
      program_counter <= next_address;
      step            <= running ? rom_word : '0;
    end
  end

  // ===============================================================
  // Request
  // ===============================================================
  logic [3:0]  tag_q;
  logic [6:0]  exponent_q;
  logic [21:0] a1_q;
  logic [15:0] d1_q;
  logic [21:0] a2_q;
  logic [15:0] d2_q;
  logic [19:0] b_q;

  always_ff @(posedge core_clk) begin
    if (start) begin
      tag_q      <= request_tag;
      exponent_q <= request_exponent;
      a1_q       <= request_a1;
      d1_q       <= request_d1;
      a2_q       <= request_a2;
      d2_q       <= request_d2;
      b_q        <= request_b;
    end
  end

  // ===============================================================
  // Registers
  // ===============================================================
  logic        sum_write;
  logic        write_enable;
  logic [4:0]  write_address;
  logic [31:0] write_data;
  logic [31:0] read_a;
  logic [31:0] read_b;
  logic [31:0] read_c;
  logic [31:0] fma_result;
  logic [31:0] recip_result;

  // Sum word 0 arrives with the request, before the ROM gives an address.
  assign sum_write     = start || step.sum_write;
  assign write_enable  = sum_write || step.write_enable;
  assign write_address = start ? 5'd0 : step.write_select;
  assign write_data    = sum_write       ? sum_word
                       : step.write_recip ? recip_result
                       :                    fma_result;

  solver_regfile #(
    .ENTRIES (REGISTERS)
  ) u_regfile (
    .clk            (core_clk),
    .test_enable    (test_enable),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_address_a (step.a_select[4:0]),
    .read_address_b (step.b_select[4:0]),
    .read_address_c (step.c_select[4:0]),
    .read_data_a    (read_a),
    .read_data_b    (read_b),
    .read_data_c    (read_c)
  );

  // ===============================================================
  // Operands
  // ===============================================================
  // Parameters enter as 2^19 + A 2^-4 and 2^7 + D 2^-16, whose fraction
  // fields hold the integers. One subtraction then gives them exactly.
  logic [7:0]  lambda_exponent;
  logic [31:0] constant_a;
  logic [31:0] constant_b;
  logic [31:0] constant_c;
  logic [31:0] floored_b;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;

  assign lambda_exponent = 8'd127 + {exponent_q[6], exponent_q};

  always_comb begin
    case (step.a_select)
      A_LAMBDA: constant_a = {1'b0, lambda_exponent, 23'd0};
      A_RAW_A1: constant_a = {1'b0, 8'd146, 1'b0, a1_q};
      A_RAW_A2: constant_a = {1'b0, 8'd146, 1'b0, a2_q};
      A_RAW_B:  constant_a = {1'b0, 8'd146, 3'd0, b_q};
      A_RAW_D1: constant_a = {1'b0, 8'd134, 7'd0, d1_q};
      default:  constant_a = {1'b0, 8'd134, 7'd0, d2_q};
    endcase
  end

  always_comb begin
    case (step.b_select)
      B_ONE:     constant_b = 32'h3f800000;
      B_SIXTEEN: constant_b = 32'h41800000;
      default:   constant_b = 32'h47800000;
    endcase
  end

  always_comb begin
    case (step.c_select)
      C_MINUS_ZERO: constant_c = 32'h80000000;
      C_MINUS_2P19: constant_c = 32'hc9000000;
      C_MINUS_2P7:  constant_c = 32'hc3000000;
      C_C129:       constant_c = 32'h43010000;
      default:      constant_c = 32'h4b000000;
    endcase
  end

  fp32_max u_floor (
    .operand_a (read_b),
    .operand_b (damp_floor),
    .result    (floored_b)
  );

  assign operand_a = step.a_select[5] ? constant_a
                   :                    read_a;
  assign operand_b = step.b_select[5] ? constant_b
                   : step.b_floor     ? floored_b
                   :                    read_b;
  assign operand_c = step.c_select[5] ? constant_c
                   :                    read_c;

  // ===============================================================
  // Arithmetic units
  // ===============================================================
  fp32_fma u_fma (
    .clk       (core_clk),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .operand_c (operand_c),
    .negate    (step.negate),
    .result    (fma_result)
  );

  fp32_recip u_recip (
    .clk     (core_clk),
    .load    (step.recip_load),
    .operand (fma_result),
    .result  (recip_result)
  );

  // ===============================================================
  // Solve checks
  // ===============================================================
  logic result_infinite;
  logic pivot_bad;
  logic fail_q;

  assign result_infinite = (fma_result[30:23] == 8'hff);
  assign pivot_bad       = fma_result[31] || (fma_result[30:23] == 8'd0) || result_infinite;

  always_ff @(posedge core_clk) begin
    if (start) begin
      fail_q <= 1'b0;
    end else if ((step.check_pivot && pivot_bad) || (step.check_finite && result_infinite)) begin
      fail_q <= 1'b1;
    end
  end

  // ===============================================================
  // Answer words
  // ===============================================================
  assign answer_valid = (step.answer_word != 3'd0);
  assign answer_index = step.answer_word;
  assign answer_value = fma_result;
  assign answer_fail  = fail_q;
  assign answer_tag   = tag_q;

  always_comb begin
    case (step.answer_word)
      3'd1:    answer_accepted = {6'd0, d1_q};
      3'd2:    answer_accepted = {6'd0, d2_q};
      3'd3:    answer_accepted = a1_q;
      3'd4:    answer_accepted = a2_q;
      default: answer_accepted = {2'd0, b_q};
    endcase
  end

  // ===============================================================
  // Assertions
  // ===============================================================
  // Cycle k of a solve runs ROM word k - 1, and the word leaves the solver
  // ANSWER_DELAY cycles later. The sequencer's registers take the rest of
  // the 300 cycles.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(answer_valid && (answer_index == 3'd1))
    || (int'(program_counter) + 1 + ANSWER_DELAY <= ANSWER_LIMIT));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(answer_valid && (answer_index == 3'd5))
    || (int'(program_counter) + 1 + ANSWER_DELAY <= FINISH_LIMIT));

  // every solve ends with its last answer word
  assert property (@(posedge clk) disable iff (!rst_n)
    !(busy && (program_counter == LAST_ADDRESS)) || (answer_valid && (answer_index == 3'd5)));

  // sum words arrive while the program stores them
  assert property (@(posedge clk) disable iff (!rst_n)
    !sum_write || sum_valid);

  // The bus and the units never write a register in the same cycle.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(sum_write && step.write_enable));

endmodule
