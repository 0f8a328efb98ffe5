// ---------------------------------------------------------------
// reset_xcheck_tb.sv : unknown control outputs after reset
// ---------------------------------------------------------------

module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------

  localparam real PERIOD_NS      = 6.451;
  localparam int  CORE_RESET_MIN = 8;
  localparam int  CHECK_CYCLES   = 400;
  localparam int  ANSWER_LIMIT   = 16;
  localparam int  WATCHDOG_LIMIT = 2000;
  localparam int  MAX_FAILURES   = 20;

  // Inputs change this long after a rising edge, so that no register of
  // that edge can take the new value.
  localparam real DRIVE_DELAY    = 0.5;

  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [11:0] REG_SEED_A1 = 12'h040;

  localparam logic [31:0] STATUS_RESET = 32'h0000_0004;
  localparam logic [31:0] SEED_VALUE   = 32'h0012_3456;

  localparam logic [1:0]  OKAY = 2'b00;

  // ---------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------

  logic        clk        = 1'b0;
  logic        axil_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        axil_rst_n = 1'b0;

  logic [31:0] hist_tdata  = '0;
  logic        hist_tvalid = 1'b0;
  logic        hist_tlast  = 1'b0;
  logic        hist_tready;

  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tready = 1'b1;

  logic [11:0] s_axil_awaddr  = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = 4'b1111;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready  = 1'b1;
  logic [11:0] s_axil_araddr  = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 1'b1;

  logic        bist_en    = 1'b0;
  logic [4:0]  bist_sel   = '0;
  logic [7:0]  bist_addr  = '0;
  logic [63:0] bist_wdata = '0;
  logic        bist_men   = 1'b0;
  logic        bist_wen   = 1'b0;
  logic        bist_ren   = 1'b0;
  logic [63:0] bist_rdata;

  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [12:0] scan_in    = '0;
  logic [12:0] scan_out;

  fitter dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .hist_tdata     (hist_tdata),
    .hist_tvalid    (hist_tvalid),
    .hist_tlast     (hist_tlast),
    .hist_tready    (hist_tready),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tlast      (res_tlast),
    .res_tready     (res_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .bist_en        (bist_en),
    .bist_sel       (bist_sel),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_rdata     (bist_rdata)
  );

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------

  // axil_clk toggles on every rising edge of clk, so both rise together.
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk      = 1'b1;
      axil_clk = ~axil_clk;
      #(PERIOD_NS / 2.0);
      clk      = 1'b0;
    end
  end

  // rising edges of clk seen so far
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------
  // Failures and watchdog
  // ---------------------------------------------------------------

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk) begin
    if (failures >= MAX_FAILURES) begin
      $error("reset_xcheck_tb stopped after %0d failures", failures);
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle > WATCHDOG_LIMIT) begin
      $error("reset_xcheck_tb watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------
  // Unknown output monitor
  // ---------------------------------------------------------------

  // Outputs are sampled on the falling edge of clk, half a cycle after
  // they change and well before the next rising edge.
  bit checking       = 1'b0;
  int checked_cycles = 0;

  function automatic void check_known(input string name, input logic [63:0] value, input int width);
    string bits;
    if ($isunknown(value)) begin
      bits = "";
      for (int i = width - 1; i >= 0; i--)
        bits = {bits, $sformatf("%b", value[i])};
      fail($sformatf("%s is %s", name, bits));
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      check_known("hist_tready", hist_tready, 1);
      check_known("res_tvalid", res_tvalid, 1);
      check_known("res_tlast", res_tlast, 1);
      check_known("s_axil_awready", s_axil_awready, 1);
      check_known("s_axil_wready", s_axil_wready, 1);
      check_known("s_axil_arready", s_axil_arready, 1);
      check_known("s_axil_bvalid", s_axil_bvalid, 1);
      check_known("s_axil_rvalid", s_axil_rvalid, 1);
      if (s_axil_bvalid === 1'b1)
        check_known("s_axil_bresp", s_axil_bresp, 2);
      if (s_axil_rvalid === 1'b1) begin
        check_known("s_axil_rresp", s_axil_rresp, 2);
        check_known("s_axil_rdata", s_axil_rdata, 32);
      end
      if (res_tvalid === 1'b1)
        check_known("res_tdata", res_tdata, 64);
    end
  end

  // ---------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------

  // Waits for the falling edge of clk just before the next rising edge of
  // axil_clk, where a handshake of that edge can be read without a race.
  task automatic axil_sample();
    do
      @(negedge clk);
    while (axil_clk);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            output logic [1:0] resp, output bit done);
    int cycles;

    done = 1'b0;
    resp = 'x;
    @(posedge axil_clk);
    #DRIVE_DELAY;
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'b1111;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;

    // address and data
    cycles = 0;
    forever begin
      axil_sample();
      cycles++;
      if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1)
        break;
      if (cycles > ANSWER_LIMIT) begin
        fail($sformatf("write of %h not taken in %0d axil_clk cycles", address, ANSWER_LIMIT));
        return;
      end
    end
    @(posedge axil_clk);
    #DRIVE_DELAY;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;

    // response
    forever begin
      axil_sample();
      cycles++;
      if (s_axil_bvalid === 1'b1)
        break;
      if (cycles > ANSWER_LIMIT) begin
        fail($sformatf("write of %h not answered in %0d axil_clk cycles", address, ANSWER_LIMIT));
        return;
      end
    end
    resp = s_axil_bresp;
    done = 1'b1;
    @(posedge axil_clk);
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data,
                           output logic [1:0] resp, output bit done);
    int cycles;

    done = 1'b0;
    data = 'x;
    resp = 'x;
    @(posedge axil_clk);
    #DRIVE_DELAY;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;

    // address
    cycles = 0;
    forever begin
      axil_sample();
      cycles++;
      if (s_axil_arready === 1'b1)
        break;
      if (cycles > ANSWER_LIMIT) begin
        fail($sformatf("read of %h not taken in %0d axil_clk cycles", address, ANSWER_LIMIT));
        return;
      end
    end
    @(posedge axil_clk);
    #DRIVE_DELAY;
    s_axil_arvalid = 1'b0;

    // response
    forever begin
      axil_sample();
      cycles++;
      if (s_axil_rvalid === 1'b1)
        break;
      if (cycles > ANSWER_LIMIT) begin
        fail($sformatf("read of %h not answered in %0d axil_clk cycles", address, ANSWER_LIMIT));
        return;
      end
    end
    data = s_axil_rdata;
    resp = s_axil_rresp;
    done = 1'b1;
    @(posedge axil_clk);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;

    axil_read(address, data, resp, done);
    if (!done)
      return;
    if (resp !== OKAY)
      fail($sformatf("read of %s (%h): response %b, expected OKAY", name, address, resp));
    if ($isunknown(data))
      fail($sformatf("read of %s (%h): data %h unknown", name, address, data));
    else if (data !== expected)
      fail($sformatf("read of %s (%h): data %h, expected %h", name, address, data, expected));
    $display("read %s (%h) = %h, response %b", name, address, data, resp);
  endtask

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------

  // Both resets are low from time 0 and are released together, after
  // 8 clk and so 4 axil_clk rising edges.
  initial begin : sequence_main
    logic [1:0] resp;
    bit         done;

    repeat (CORE_RESET_MIN)
      @(posedge clk);
    #DRIVE_DELAY;
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    checking   = 1'b1;
    $display("resets released at cycle %0d", cycle);

    // register accesses from the first cycle after reset
    read_expect(REG_STATUS, STATUS_RESET, "STATUS");
    axil_write(REG_SEED_A1, SEED_VALUE, resp, done);
    if (done && resp !== OKAY)
      fail($sformatf("write of SEED_A1 (%h): response %b, expected OKAY", REG_SEED_A1, resp));
    read_expect(REG_SEED_A1, SEED_VALUE, "SEED_A1");

    // idle
    wait (checked_cycles >= CHECK_CYCLES);
    @(posedge clk);

    $display("%0d clk cycles checked after reset, %0d failures", checked_cycles, failures);
    if (failures != 0) begin
      $error("reset_xcheck_tb failed");
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
