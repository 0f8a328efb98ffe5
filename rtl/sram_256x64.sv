// ---------------------------------------------------------------
// sram_256x64.sv : 256 x 64 SRAM macro with BIST port
// ---------------------------------------------------------------

module sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,

  // functional port
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata
);

  logic        bist_mode;
  logic        quiet_before;
  logic        quiet_after;
  logic        macro_men;
  logic        macro_bist_men;
  logic [63:0] macro_dout;
  logic [63:0] dout_q;

  // mode change
  // A change of bist_en is taken as one quiet cycle, the switch of
  // A_BIST_EN and a second quiet cycle. bist_en seen in cycle c gives
  // A_BIST_EN from cycle c+2, and accesses pass again from cycle c+3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_before <= 1'b0;
      quiet_after  <= 1'b0;
      bist_mode    <= 1'b0;
    end else begin
      quiet_before <= (bist_en != bist_mode) && !quiet_before;
      quiet_after  <= quiet_before;
      bist_mode    <= bist_mode ^ quiet_before;
    end
  end

  // access masks
  // Reset clears bist_mode without the quiet cycles, so both ports are
  // also masked while rst_n is low.
  assign macro_men      = men && rst_n && !quiet_before && !quiet_after;
  assign macro_bist_men = bist_men && rst_n && !quiet_before && !quiet_after;

  // macro
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (!wen),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read register
  // The macro output feeds this register with no logic in between,
  // because its clock-to-output takes most of the cycle. An access in
  // cycle c gives its data on rdata in cycle c+2.
  always_ff @(posedge clk) begin
    dout_q <= macro_dout;
  end

  assign rdata      = dout_q;
  assign bist_rdata = dout_q;

  // quiet cycles around a mode change
  assert property (@(posedge clk)
    $changed(bist_mode) |-> !$past(macro_men) && !$past(macro_bist_men) && !macro_men && !macro_bist_men);

endmodule
