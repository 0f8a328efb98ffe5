// ---------------------------------------------------------------
// sums_store.sv : accepted sums of one pixel, rotating register
// ---------------------------------------------------------------

module sums_store (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        shift,
  input  logic        load,
  input  logic [31:0] word_in,
  output logic [31:0] head
);

  localparam int WORDS = 20;

  logic        gated_clk;
  logic [31:0] words [WORDS];

  // clock gate
  clock_gate u_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // rotation
  // Words leave at the head in bus order. A shift either takes a new
  // word at the tail or returns the head to the tail, so twenty shifts
  // restore the order without a read multiplexer.
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < WORDS - 1; i++) begin
      words[i] <= words[i + 1];
    end
    words[WORDS - 1] <= load ? word_in : words[0];
  end

  assign head = words[0];

endmodule
