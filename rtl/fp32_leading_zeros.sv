// ---------------------------------------------------------------
// fp32_leading_zeros.sv : leading zero count of a 128-bit word
// ---------------------------------------------------------------

module fp32_leading_zeros (
  input  logic [127:0] value,
  output logic         all_zero,
  output logic [6:0]   count
);

  // Groups of 2^level bits are merged pairwise. A group counts the zeros
  // above its first one, and the count of an all-zero group is its size.
  for (genvar level = 0; level <= 7; level++) begin : g_level
    localparam int GROUPS = 128 >> level;

    logic [GROUPS-1:0]       group_zero;
    logic [GROUPS*7-1:0]     group_count;

    if (level == 0) begin : g_leaf
      assign group_zero  = ~value;
      assign group_count = '0;
    end else begin : g_merge
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic       upper_zero;
        logic       lower_zero;
        logic [6:0] upper_count;
        logic [6:0] lower_count;

        assign upper_zero  = g_level[level-1].group_zero[2*group+1];
        assign lower_zero  = g_level[level-1].group_zero[2*group];
        assign upper_count = g_level[level-1].group_count[(2*group+1)*7 +: 7];
        assign lower_count = g_level[level-1].group_count[(2*group)*7 +: 7];

        assign group_zero[group]          = upper_zero && lower_zero;
        assign group_count[group*7 +: 7]  = upper_zero ? (lower_count | (7'd1 << (level-1)))
                                                       : upper_count;
      end
    end
  end

  assign all_zero = g_level[7].group_zero[0];
  assign count    = g_level[7].group_count;

endmodule
