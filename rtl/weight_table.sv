// ---------------------------------------------------------------
// weight_table.sv : reciprocal seed table of the Neyman weight
// ---------------------------------------------------------------

module weight_table (
  input  logic [7:0]  index,
  output logic [14:0] value
);

  // T[i] = floor((2^24 - 1) / (256 + i)), evaluated at elaboration
  function automatic logic [255:0][15:0] fill();
    logic [255:0][15:0] entries;
    for (int entry = 0; entry < 256; entry++) begin
      entries[entry] = 16'(((1 << 24) - 1) / (256 + entry));
    end
    return entries;
  endfunction

  localparam logic [255:0][15:0] TABLE = fill();

  // Every entry lies in [2^15, 2^16), so bit 15 is always set and is
  // not carried.
  assign value = TABLE[index][14:0];

endmodule
