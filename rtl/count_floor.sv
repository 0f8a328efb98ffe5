// ---------------------------------------------------------------
// count_floor.sv : count floor ahead of the Neyman weight
// ---------------------------------------------------------------

module count_floor (
  input  logic        clk,
  input  logic [15:0] count,
  output logic [15:0] floored
);

  // A metal-only change may raise the floor to 2. The test of bits 15:1
  // then stays as it is, and only the two low output bits change.
  localparam logic [15:0] FLOOR = 16'd1;

  logic low;

  assign low = (count[15:1] == '0);

  always_ff @(posedge clk) begin
    floored <= low ? FLOOR : count;
  end

endmodule
