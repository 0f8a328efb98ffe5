// ---------------------------------------------------------------
// fitter_lane.sv : hardened lane, generator, accumulator and SRAMs
// ---------------------------------------------------------------

module fitter_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // histogram write
  input  logic        hist_wr_valid,
  input  logic [1:0]  hist_wr_slot,
  input  logic [7:0]  hist_wr_addr,
  input  logic [15:0] hist_wr_data,

  // slot command
  input  logic        cmd_start,
  input  logic        cmd_gen_phase,
  input  logic        cmd_gen_en,
  input  logic        cmd_acc_en,
  input  logic [1:0]  cmd_acc_slot,

  // trial parameters
  input  logic        par_valid,
  input  logic        par_phase,
  input  logic [21:0] par_data,

  // sums
  output logic        sum_valid,
  output logic [63:0] sum_data,

  // response write
  input  logic        resp_wr_valid,
  input  logic [7:0]  resp_wr_addr,
  input  logic [15:0] resp_wr_data,

  // BIST
  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata
);

  logic             test_enable;
  logic             gen_start;
  logic [15:0]      gen_d1;
  logic [15:0]      gen_d2;
  logic             gen_resp_rd_en;
  logic [7:0]       gen_resp_rd_addr;
  logic [15:0]      gen_resp_rd_data;
  logic             gen_curve_wr_en;
  logic [7:0]       gen_curve_wr_addr;
  logic [63:0]      gen_curve_wr_data;
  logic             acc_start;
  logic [21:0]      acc_a1;
  logic [21:0]      acc_a2;
  logic [19:0]      acc_b;
  logic             acc_hist_rd_en;
  logic [7:0]       acc_hist_rd_addr;
  logic [15:0]      acc_hist_rd_data;
  logic             acc_curve_rd_en;
  logic [7:0]       acc_curve_rd_addr;
  logic [63:0]      acc_curve_rd_data;
  logic             acc_sum_valid;
  logic [63:0]      acc_sum_data;
  logic [2:0]       hist_men;
  logic [2:0]       hist_wen;
  logic [2:0][7:0]  hist_addr;
  logic [15:0]      hist_wdata;
  logic [2:0][15:0] hist_rdata;
  logic [2:0][15:0] hist_bist_rdata;
  logic             resp_men;
  logic             resp_wen;
  logic [7:0]       resp_addr;
  logic [15:0]      resp_wdata;
  logic [15:0]      resp_rdata;
  logic [15:0]      resp_bist_rdata;
  logic [1:0]       curve_men;
  logic [1:0]       curve_wen;
  logic [1:0][7:0]  curve_addr;
  logic [63:0]      curve_wdata;
  logic [1:0][63:0] curve_rdata;
  logic [1:0][63:0] curve_bist_rdata;
  logic             sram_bist_en;
  logic [5:0]       sram_bist_men;
  logic             sram_bist_wen;
  logic             sram_bist_ren;
  logic [7:0]       sram_bist_addr;
  logic [63:0]      sram_bist_wdata;

  // scan
  // The chains are stitched in the layout, which replaces this tie.
  assign scan_out    = '0;
  assign test_enable = scan_en || test_mode;

  // ---------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------
  lane_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .hist_wr_valid     (hist_wr_valid),
    .hist_wr_slot      (hist_wr_slot),
    .hist_wr_addr      (hist_wr_addr),
    .hist_wr_data      (hist_wr_data),
    .cmd_start         (cmd_start),
    .cmd_gen_phase     (cmd_gen_phase),
    .cmd_gen_en        (cmd_gen_en),
    .cmd_acc_en        (cmd_acc_en),
    .cmd_acc_slot      (cmd_acc_slot),
    .par_valid         (par_valid),
    .par_phase         (par_phase),
    .par_data          (par_data),
    .sum_valid         (sum_valid),
    .sum_data          (sum_data),
    .resp_wr_valid     (resp_wr_valid),
    .resp_wr_addr      (resp_wr_addr),
    .resp_wr_data      (resp_wr_data),
    .bist_en           (bist_en),
    .bist_sel          (bist_sel),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_rdata        (bist_rdata),
    .gen_start         (gen_start),
    .gen_d1            (gen_d1),
    .gen_d2            (gen_d2),
    .gen_resp_rd_en    (gen_resp_rd_en),
    .gen_resp_rd_addr  (gen_resp_rd_addr),
    .gen_resp_rd_data  (gen_resp_rd_data),
    .gen_curve_wr_en   (gen_curve_wr_en),
    .gen_curve_wr_addr (gen_curve_wr_addr),
    .gen_curve_wr_data (gen_curve_wr_data),
    .acc_start         (acc_start),
    .acc_a1            (acc_a1),
    .acc_a2            (acc_a2),
    .acc_b             (acc_b),
    .acc_hist_rd_en    (acc_hist_rd_en),
    .acc_hist_rd_addr  (acc_hist_rd_addr),
    .acc_hist_rd_data  (acc_hist_rd_data),
    .acc_curve_rd_en   (acc_curve_rd_en),
    .acc_curve_rd_addr (acc_curve_rd_addr),
    .acc_curve_rd_data (acc_curve_rd_data),
    .acc_sum_valid     (acc_sum_valid),
    .acc_sum_data      (acc_sum_data),
    .hist_men          (hist_men),
    .hist_wen          (hist_wen),
    .hist_addr         (hist_addr),
    .hist_wdata        (hist_wdata),
    .hist_rdata        (hist_rdata),
    .hist_bist_rdata   (hist_bist_rdata),
    .resp_men          (resp_men),
    .resp_wen          (resp_wen),
    .resp_addr         (resp_addr),
    .resp_wdata        (resp_wdata),
    .resp_rdata        (resp_rdata),
    .resp_bist_rdata   (resp_bist_rdata),
    .curve_men         (curve_men),
    .curve_wen         (curve_wen),
    .curve_addr        (curve_addr),
    .curve_wdata       (curve_wdata),
    .curve_rdata       (curve_rdata),
    .curve_bist_rdata  (curve_bist_rdata),
    .sram_bist_en      (sram_bist_en),
    .sram_bist_men     (sram_bist_men),
    .sram_bist_wen     (sram_bist_wen),
    .sram_bist_ren     (sram_bist_ren),
    .sram_bist_addr    (sram_bist_addr),
    .sram_bist_wdata   (sram_bist_wdata)
  );

  // ---------------------------------------------------------------
  // Generator
  // ---------------------------------------------------------------
  generator u_generator (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .start         (gen_start),
    .d1            (gen_d1),
    .d2            (gen_d2),
    .resp_rd_en    (gen_resp_rd_en),
    .resp_rd_addr  (gen_resp_rd_addr),
    .resp_rd_data  (gen_resp_rd_data),
    .curve_wr_en   (gen_curve_wr_en),
    .curve_wr_addr (gen_curve_wr_addr),
    .curve_wr_data (gen_curve_wr_data)
  );

  // ---------------------------------------------------------------
  // Accumulator
  // ---------------------------------------------------------------
  accumulator u_accumulator (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .start         (acc_start),
    .a1            (acc_a1),
    .a2            (acc_a2),
    .b             (acc_b),
    .hist_rd_en    (acc_hist_rd_en),
    .hist_rd_addr  (acc_hist_rd_addr),
    .hist_rd_data  (acc_hist_rd_data),
    .curve_rd_en   (acc_curve_rd_en),
    .curve_rd_addr (acc_curve_rd_addr),
    .curve_rd_data (acc_curve_rd_data),
    .sum_valid     (acc_sum_valid),
    .sum_data      (acc_sum_data)
  );

  // ---------------------------------------------------------------
  // Histogram slots
  // ---------------------------------------------------------------
  sram_256x16 u_hist_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (hist_men[0]),
    .wen        (hist_wen[0]),
    .addr       (hist_addr[0]),
    .wdata      (hist_wdata),
    .rdata      (hist_rdata[0]),
    .bist_en    (sram_bist_en),
    .bist_men   (sram_bist_men[0]),
    .bist_wen   (sram_bist_wen),
    .bist_ren   (sram_bist_ren),
    .bist_addr  (sram_bist_addr),
    .bist_wdata (sram_bist_wdata[15:0]),
    .bist_rdata (hist_bist_rdata[0])
  );

  sram_256x16 u_hist_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (hist_men[1]),
    .wen        (hist_wen[1]),
    .addr       (hist_addr[1]),
    .wdata      (hist_wdata),
    .rdata      (hist_rdata[1]),
    .bist_en    (sram_bist_en),
    .bist_men   (sram_bist_men[1]),
    .bist_wen   (sram_bist_wen),
    .bist_ren   (sram_bist_ren),
    .bist_addr  (sram_bist_addr),
    .bist_wdata (sram_bist_wdata[15:0]),
    .bist_rdata (hist_bist_rdata[1])
  );

  sram_256x16 u_hist_2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (hist_men[2]),
    .wen        (hist_wen[2]),
    .addr       (hist_addr[2]),
    .wdata      (hist_wdata),
    .rdata      (hist_rdata[2]),
    .bist_en    (sram_bist_en),
    .bist_men   (sram_bist_men[2]),
    .bist_wen   (sram_bist_wen),
    .bist_ren   (sram_bist_ren),
    .bist_addr  (sram_bist_addr),
    .bist_wdata (sram_bist_wdata[15:0]),
    .bist_rdata (hist_bist_rdata[2])
  );

  // ---------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------
  sram_256x16 u_response (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (resp_men),
    .wen        (resp_wen),
    .addr       (resp_addr),
    .wdata      (resp_wdata),
    .rdata      (resp_rdata),
    .bist_en    (sram_bist_en),
    .bist_men   (sram_bist_men[3]),
    .bist_wen   (sram_bist_wen),
    .bist_ren   (sram_bist_ren),
    .bist_addr  (sram_bist_addr),
    .bist_wdata (sram_bist_wdata[15:0]),
    .bist_rdata (resp_bist_rdata)
  );

  // ---------------------------------------------------------------
  // Curve buffers
  // ---------------------------------------------------------------
  sram_256x64 u_curve_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (curve_men[0]),
    .wen        (curve_wen[0]),
    .addr       (curve_addr[0]),
    .wdata      (curve_wdata),
    .rdata      (curve_rdata[0]),
    .bist_en    (sram_bist_en),
    .bist_men   (sram_bist_men[4]),
    .bist_wen   (sram_bist_wen),
    .bist_ren   (sram_bist_ren),
    .bist_addr  (sram_bist_addr),
    .bist_wdata (sram_bist_wdata),
    .bist_rdata (curve_bist_rdata[0])
  );

  sram_256x64 u_curve_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (curve_men[1]),
    .wen        (curve_wen[1]),
    .addr       (curve_addr[1]),
    .wdata      (curve_wdata),
    .rdata      (curve_rdata[1]),
    .bist_en    (sram_bist_en),
    .bist_men   (sram_bist_men[5]),
    .bist_wen   (sram_bist_wen),
    .bist_ren   (sram_bist_ren),
    .bist_addr  (sram_bist_addr),
    .bist_wdata (sram_bist_wdata),
    .bist_rdata (curve_bist_rdata[1])
  );

endmodule
