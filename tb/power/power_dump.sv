// ---------------------------------------------------------------
// power_dump.sv : workload activity dump of one lane and the top
// ---------------------------------------------------------------

// Bound into the testbench, whose file stays untouched. Nothing is
// written unless +power_vcd names a file. The window counts rising edges
// of clk as the testbench does, from +power_from to +power_to, and runs
// to the end of the test when +power_to is absent.
module power_dump;

  string  file;
  longint first = 0;
  longint last  = -1;

  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      void'($value$plusargs("power_from=%d", first));
      void'($value$plusargs("power_to=%d", last));
      $dumpfile(file);

      // clock, ports and lane 0
      $dumpvars(1, fitter_tb);
      $dumpvars(1, fitter_tb.dut);
      $dumpvars(0, fitter_tb.dut.g_lane[0].u_lane);

      // units of the top outside the lanes
      $dumpvars(0, fitter_tb.dut.u_ingest);
      $dumpvars(0, fitter_tb.dut.u_sequencer);
      $dumpvars(0, fitter_tb.dut.u_result);
      $dumpvars(0, fitter_tb.dut.u_solver);
      $dumpvars(0, fitter_tb.dut.u_control);
      $dumpvars(0, fitter_tb.dut.u_bist);

      if (first > 0) begin
        $dumpoff;
        wait (fitter_tb.cycle >= first);
        $dumpon;
      end
      if (last >= 0) begin
        wait (fitter_tb.cycle >= last);
        $dumpoff;
      end
    end
  end

endmodule

bind fitter_tb power_dump u_power_dump ();
