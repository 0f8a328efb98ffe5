// ---------------------------------------------------------------
// sg13g2_slgcp_1.sv : clock gate cell model for simulation
// ---------------------------------------------------------------

// The kit's own model uses unnamed primitive instances, which Verilator
// rejects, so simulation takes this behavioural model of the same cell.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  // transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
