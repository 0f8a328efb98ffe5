// ---------------------------------------------------------------
// scan_tb.sv : scan shift through every chain of a routed level
// ---------------------------------------------------------------
`timescale 1ns / 1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int LANES = `SCAN_LANES;
  localparam int CHAINS = 4 * LANES + 5;
`else
  localparam int CHAINS = 4;
`endif

  // 25 MHz test clock
  localparam real PERIOD_NS = 40.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  // ===============================================================
  // Device in shift mode
  // ===============================================================
`ifdef SCAN_TOP
  fitter dut (
    .clk        (clk),
    .axil_clk   (clk),
    .rst_n      (1'b1),
    .axil_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  fitter_lane dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // ===============================================================
  // Chain lengths and pattern
  // ===============================================================
  int                lengths [CHAINS];
  int                longest;
  int                pattern_length;
  int unsigned       seed;
  logic [CHAINS-1:0] pattern [];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length < 1) begin
        $display("BENCH FAIL: no length for chain %0d", chain);
        $finish;
      end
      lengths[chain] = length;
      longest = (length > longest) ? length : longest;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    pattern_length = longest + 64;
    pattern = new[pattern_length];
    foreach (pattern[index]) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[index][chain] = 1'($urandom);
      end
    end
  end

  // ===============================================================
  // Shift and compare
  // ===============================================================
  // Bit p of the pattern goes in ahead of rising edge p, so after edge q
  // a chain of length L shows bit q - L + 1 on its output. Each output is
  // sampled and the next bit driven on the falling edge.
  int edges = 0;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    foreach (compared[chain]) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    @(negedge clk);
    scan_in = pattern[0];
    forever begin
      @(posedge clk);
      edges++;
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edges - lengths[chain];
        if (index >= 0 && index < pattern_length) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[index][chain]) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = edges;
            end
          end
        end
      end
      scan_in = (edges < pattern_length) ? pattern[edges] : '0;
      if (edges == pattern_length + longest) begin
        report();
        $finish;
      end
    end
  end

  task automatic report();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] != pattern_length) begin
        $display("BENCH FAIL: chain %0d of length %0d, %0d of %0d bits wrong, first after edge %0d",
                 chain, lengths[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
        failed++;
      end else begin
        $display("chain %0d: %0d bits through %0d flops", chain, compared[chain], lengths[chain]);
      end
    end
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule
