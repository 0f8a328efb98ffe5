// ---------------------------------------------------------------
// sum_pair.sv : two exact sums sharing one adder
// ---------------------------------------------------------------

module sum_pair #(
  parameter int WIDTH        = 48,
  parameter int ADDEND_WIDTH = 40
) (
  input  logic                    clk,
  input  logic                    clear,
  input  logic [ADDEND_WIDTH-1:0] addend,
  output logic [WIDTH-1:0]        sum_first,
  output logic [WIDTH-1:0]        sum_second
);

  logic [WIDTH-1:0] held;

  // The two sums trade places at every load. After an even number of
  // loads, sum_first holds the sum of the odd-numbered addends and
  // sum_second that of the even-numbered ones.
  assign held = clear ? '0 : sum_first;

  always_ff @(posedge clk) begin
    sum_second <= held + WIDTH'(addend);
    sum_first  <= sum_second;
  end

endmodule
