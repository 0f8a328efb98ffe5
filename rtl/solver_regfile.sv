// ---------------------------------------------------------------
// solver_regfile.sv : solver core registers, gated per entry
// ---------------------------------------------------------------

module solver_regfile #(
  parameter int ENTRIES = 19
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [4:0]  read_address_a,
  input  logic [4:0]  read_address_b,
  input  logic [4:0]  read_address_c,
  output logic [31:0] read_data_a,
  output logic [31:0] read_data_b,
  output logic [31:0] read_data_c
);

  // Each entry has its own clock gate in place of a load multiplexer. Codes
  // beyond the last entry select constants in the core and read zero here.
  logic [31:0][31:0] entries;

  for (genvar index = ENTRIES; index < 32; index++) begin : g_unused
    assign entries[index] = 32'd0;
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic        entry_clk;
    logic [31:0] value;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable && (write_address == 5'(index))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entries[index] = value;
  end

  assign read_data_a = entries[read_address_a];
  assign read_data_b = entries[read_address_b];
  assign read_data_c = entries[read_address_c];

endmodule
