// ---------------------------------------------------------------
// accumulator_control.sv : pass timing of the accumulator
// ---------------------------------------------------------------

module accumulator_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       hist_rd_en,
  output logic [7:0] hist_rd_addr,
  output logic       curve_rd_en,
  output logic [7:0] curve_rd_addr,
  output logic       odd,
  output logic       pipe_enable,
  output logic       even_enable,
  output logic       odd_enable,
  output logic       pair_enable,
  output logic       clear_even,
  output logic       clear_late,
  output logic [4:0] word,
  output logic       sum_valid
);

  import fitter_pkg::*;

  // ---------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------
  // Cycles count from the cycle after start. An address sent in cycle c
  // returns its data on the read port in cycle c + READ_LATENCY.
  localparam int READ_LATENCY = 2;

  // reads of bin 0, repeated every two cycles
  // Both SRAMs are read twice per bin, in alternate cycles, once for the
  // weight or the model and once more when the count or the columns are
  // due. This replaces about 600 flip-flops of delay line.
  localparam int WEIGHT_READ   = 0;
  localparam int MODEL_READ    = 3;
  localparam int RESIDUAL_READ = 5;
  localparam int COLUMN_READ   = 6;
  localparam int READ_SPAN     = 2 * (BINS - 1);

  // loads of the datapath, from the weight data of bin 0
  // The even clock also loads the weight, the residual and the columns
  // one bin ahead of the even sums, so its first two sum loads are
  // cleared. The pair sums need their first two loads cleared as well.
  localparam int FIRST_DATA  = WEIGHT_READ + READ_LATENCY;
  localparam int EVEN_FIRST  = FIRST_DATA + 6;
  localparam int EVEN_SPAN   = 2 * BINS;
  localparam int LATE_FIRST  = FIRST_DATA + 9;
  localparam int ODD_SPAN    = 2 * (BINS - 1);
  localparam int PAIR_SPAN   = 2 * BINS - 1;
  localparam int WORD_FIRST  = LATE_FIRST + PAIR_SPAN + 1;
  localparam int WORD_SPAN   = SUM_WORDS - 1;
  localparam int PASS_LAST   = WORD_FIRST + WORD_SPAN + 1;

  logic       active;
  logic [9:0] tick;
  logic       active_next;
  logic [9:0] tick_next;
  logic [9:0] weight_offset;
  logic [9:0] model_offset;
  logic [9:0] residual_offset;
  logic [9:0] column_offset;
  logic [9:0] data_offset;
  logic [9:0] even_offset;
  logic [9:0] late_offset;
  logic [9:0] word_offset;
  logic       weight_read;
  logic       model_read;
  logic       residual_read;
  logic       column_read;

  // pass counter
  assign active_next = start || (active && tick != 10'(PASS_LAST));
  assign tick_next   = start ? '0 : tick + 10'(active);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      tick   <= '0;
    end else begin
      active <= active_next;
      tick   <= tick_next;
    end
  end

  // Every decode below is taken from the next count, so that each
  // output is a register. An offset below its window wraps around and
  // falls out of the window too.
  assign weight_offset   = tick_next - 10'(WEIGHT_READ);
  assign model_offset    = tick_next - 10'(MODEL_READ);
  assign residual_offset = tick_next - 10'(RESIDUAL_READ);
  assign column_offset   = tick_next - 10'(COLUMN_READ);
  assign data_offset     = tick_next - 10'(FIRST_DATA);
  assign even_offset     = tick_next - 10'(EVEN_FIRST);
  assign late_offset     = tick_next - 10'(LATE_FIRST);
  assign word_offset     = tick_next - 10'(WORD_FIRST);

  // second cycle of every bin
  assign odd = tick[0] ^ 1'(FIRST_DATA % 2);

  // SRAM reads
  assign weight_read   = active_next && !weight_offset[0] && weight_offset <= 10'(READ_SPAN);
  assign model_read    = active_next && !model_offset[0] && model_offset <= 10'(READ_SPAN);
  assign residual_read = active_next && !residual_offset[0] && residual_offset <= 10'(READ_SPAN);
  assign column_read   = active_next && !column_offset[0] && column_offset <= 10'(READ_SPAN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_rd_en    <= 1'b0;
      hist_rd_addr  <= '0;
      curve_rd_en   <= 1'b0;
      curve_rd_addr <= '0;
    end else begin
      hist_rd_en    <= weight_read || residual_read;
      hist_rd_addr  <= weight_read ? weight_offset[8:1] : residual_offset[8:1];
      curve_rd_en   <= model_read || column_read;
      curve_rd_addr <= model_read ? model_offset[8:1] : column_offset[8:1];
    end
  end

  // clock enables, clears and readout
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_enable <= 1'b0;
      even_enable <= 1'b0;
      odd_enable  <= 1'b0;
      pair_enable <= 1'b0;
      clear_even  <= 1'b0;
      clear_late  <= 1'b0;
      word        <= '0;
      sum_valid   <= 1'b0;
    end else begin
      pipe_enable <= active_next && data_offset <= 10'(WORD_FIRST + WORD_SPAN - FIRST_DATA);
      even_enable <= active_next && !even_offset[0] && even_offset <= 10'(EVEN_SPAN);
      odd_enable  <= active_next && !late_offset[0] && late_offset <= 10'(ODD_SPAN);
      pair_enable <= active_next && late_offset <= 10'(PAIR_SPAN);
      clear_even  <= active_next && even_offset <= 10'd2;
      clear_late  <= active_next && late_offset <= 10'd1;
      word        <= (active_next && word_offset <= 10'(WORD_SPAN)) ? word_offset[4:0] : '0;
      sum_valid   <= active_next && word_offset >= 10'd1 && word_offset <= 10'(WORD_SPAN + 1);
    end
  end

  // a pass is never restarted
  assert property (@(posedge clk) disable iff (!rst_n) !(start && active));

endmodule
