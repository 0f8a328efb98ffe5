// ---------------------------------------------------------------
// fitter.sv : lifetime fitter top level
// ---------------------------------------------------------------

module fitter
  import fitter_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 axil_clk,
  input  logic                 rst_n,
  input  logic                 axil_rst_n,

  // scan
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [4*LANES+4:0]   scan_in,
  output logic [4*LANES+4:0]   scan_out,

  // histogram stream
  input  logic [31:0]          hist_tdata,
  input  logic                 hist_tvalid,
  input  logic                 hist_tlast,
  output logic                 hist_tready,

  // result stream
  output logic [63:0]          res_tdata,
  output logic                 res_tvalid,
  output logic                 res_tlast,
  input  logic                 res_tready,

  // AXI4-Lite slave
  input  logic [11:0]          s_axil_awaddr,
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  output logic [1:0]           s_axil_bresp,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  input  logic [11:0]          s_axil_araddr,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,

  // SRAM BIST
  input  logic                 bist_en,
  input  logic [4:0]           bist_sel,
  input  logic [7:0]           bist_addr,
  input  logic [63:0]          bist_wdata,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  output logic [63:0]          bist_rdata
);

  logic                        test_enable;
  fit_config_t                 cfg;
  logic                        busy;
  logic                        hist_block;

  // ingest
  logic [LANES-1:0]            hist_wr_valid;
  logic [LANES-1:0][1:0]       hist_wr_slot;
  logic [LANES-1:0][7:0]       hist_wr_addr;
  logic [LANES-1:0][15:0]      hist_wr_data;
  logic [LANES-1:0]            start_ready;
  logic [LANES-1:0]            start_phase;
  logic                        slot_release;
  logic [2:0]                  slot_release_lane;
  logic [1:0]                  slot_release_slot;
  logic                        claim_valid;
  logic [2:0]                  claim_lane;
  logic                        claim_phase;
  logic [1:0]                  claim_slot;
  logic                        claim_framing;
  logic                        loading;
  logic                        count_pixel;
  logic                        count_framing;

  // sequencer and lanes
  logic [LANES-1:0]            cmd_start;
  logic [LANES-1:0]            cmd_gen_phase;
  logic [LANES-1:0]            cmd_gen_en;
  logic [LANES-1:0]            cmd_acc_en;
  logic [LANES-1:0][1:0]       cmd_acc_slot;
  logic [LANES-1:0]            par_valid;
  logic [LANES-1:0]            par_phase;
  logic [LANES-1:0][21:0]      par_data;
  logic [LANES-1:0]            sum_valid;
  logic [LANES-1:0][63:0]      sum_data;

  // solver
  logic                        solve_start;
  logic [3:0]                  solve_tag;
  logic [6:0]                  solve_exp;
  logic [21:0]                 solve_a1;
  logic [15:0]                 solve_d1;
  logic [21:0]                 solve_a2;
  logic [15:0]                 solve_d2;
  logic [19:0]                 solve_b;
  logic                        solve_word_valid;
  logic [31:0]                 solve_word;
  logic                        ans_valid;
  logic [31:0]                 ans_word;
  logic [3:0]                  ans_tag;
  logic                        ans_fail;

  // result output
  logic                        result_valid;
  logic [3:0]                  result_ctx;
  logic [63:0]                 result_beat0;
  logic [59:0]                 result_beat1;
  logic                        result_framing;
  logic                        result_clamp;
  logic [2*LANES-1:0]          entry_full;
  logic                        result_busy;
  logic                        overdue;
  logic                        count_result;
  logic                        count_late;
  logic                        count_clamped;

  // response write
  logic                        resp_wr_valid;
  logic [7:0]                  resp_wr_addr;
  logic [15:0]                 resp_wr_data;

  // BIST
  logic                        bist_request;
  logic                        bist_active;
  logic                        bist_exit;
  logic                        lane_bist_en;
  logic [2:0]                  lane_bist_sel;
  logic [LANES-1:0]            lane_bist_men;
  logic [LANES-1:0]            lane_bist_wen;
  logic [LANES-1:0]            lane_bist_ren;
  logic [7:0]                  lane_bist_addr;
  logic [63:0]                 lane_bist_wdata;
  logic [LANES-1:0][63:0]      lane_bist_rdata;

  // ===============================================================
  // Test control
  // ===============================================================
  assign test_enable = scan_en || test_mode;

  // The top's own chains are stitched by the flow.
  assign scan_out[4*LANES+4:4*LANES] = '0;

  // ===============================================================
  // Ingest
  // ===============================================================
  ingest #(
    .LANES (LANES)
  ) u_ingest (
    .clk               (clk),
    .rst_n             (rst_n),
    .hist_tdata        (hist_tdata),
    .hist_tvalid       (hist_tvalid),
    .hist_tlast        (hist_tlast),
    .hist_tready       (hist_tready),
    .hist_block        (hist_block),
    .bist_en           (bist_en),
    .bist_request      (bist_request),
    .hist_wr_valid     (hist_wr_valid),
    .hist_wr_slot      (hist_wr_slot),
    .hist_wr_addr      (hist_wr_addr),
    .hist_wr_data      (hist_wr_data),
    .start_ready       (start_ready),
    .start_phase       (start_phase),
    .slot_release      (slot_release),
    .slot_release_lane (slot_release_lane),
    .slot_release_slot (slot_release_slot),
    .claim_valid       (claim_valid),
    .claim_lane        (claim_lane),
    .claim_phase       (claim_phase),
    .claim_slot        (claim_slot),
    .claim_framing     (claim_framing),
    .loading           (loading),
    .count_pixel       (count_pixel),
    .count_framing     (count_framing)
  );

  // ===============================================================
  // Sequencer
  // ===============================================================
  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .seed_a1           (cfg.seed_a1),
    .seed_d1           (cfg.seed_d1),
    .seed_a2           (cfg.seed_a2),
    .seed_d2           (cfg.seed_d2),
    .seed_b            (cfg.seed_b),
    .d_min             (cfg.d_min),
    .d_max             (cfg.d_max),
    .l_init            (cfg.l_init),
    .l_min             (cfg.l_min),
    .l_max             (cfg.l_max),
    .l_up              (cfg.l_up),
    .l_down            (cfg.l_down),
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
    .solve_start       (solve_start),
    .solve_tag         (solve_tag),
    .solve_exp         (solve_exp),
    .solve_a1          (solve_a1),
    .solve_d1          (solve_d1),
    .solve_a2          (solve_a2),
    .solve_d2          (solve_d2),
    .solve_b           (solve_b),
    .solve_word_valid  (solve_word_valid),
    .solve_word        (solve_word),
    .ans_valid         (ans_valid),
    .ans_word          (ans_word),
    .ans_tag           (ans_tag),
    .ans_fail          (ans_fail),
    .start_ready       (start_ready),
    .start_phase       (start_phase),
    .claim_valid       (claim_valid),
    .claim_lane        (claim_lane),
    .claim_phase       (claim_phase),
    .claim_slot        (claim_slot),
    .claim_framing     (claim_framing),
    .slot_release      (slot_release),
    .slot_release_lane (slot_release_lane),
    .slot_release_slot (slot_release_slot),
    .ingest_busy       (loading),
    .result_valid      (result_valid),
    .result_ctx        (result_ctx),
    .result_beat0      (result_beat0),
    .result_beat1      (result_beat1),
    .result_framing    (result_framing),
    .result_clamp      (result_clamp),
    .entry_full        (entry_full),
    .result_busy       (result_busy),
    .busy              (busy)
  );

  // ===============================================================
  // Result output
  // ===============================================================
  result_output #(
    .LANES (LANES)
  ) u_result (
    .clk               (clk),
    .rst_n             (rst_n),
    .res_tdata         (res_tdata),
    .res_tvalid        (res_tvalid),
    .res_tlast         (res_tlast),
    .res_tready        (res_tready),
    .claim_valid       (claim_valid),
    .claim_lane        (claim_lane),
    .claim_phase       (claim_phase),
    .result_valid      (result_valid),
    .result_ctx        (result_ctx),
    .result_beat0      (result_beat0),
    .result_beat1      (result_beat1),
    .result_framing    (result_framing),
    .result_clamp      (result_clamp),
    .entry_full        (entry_full),
    .overdue           (overdue),
    .busy              (result_busy),
    .count_result      (count_result),
    .count_late        (count_late),
    .count_clamped     (count_clamped)
  );

  // ===============================================================
  // Solver
  // ===============================================================
  solver #(
    .LANES (LANES)
  ) u_solver (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .cfg               (cfg),
    .solve_start       (solve_start),
    .solve_tag         (solve_tag),
    .solve_exp         (solve_exp),
    .solve_a1          (solve_a1),
    .solve_d1          (solve_d1),
    .solve_a2          (solve_a2),
    .solve_d2          (solve_d2),
    .solve_b           (solve_b),
    .solve_word_valid  (solve_word_valid),
    .solve_word        (solve_word),
    .ans_valid         (ans_valid),
    .ans_word          (ans_word),
    .ans_tag           (ans_tag),
    .ans_fail          (ans_fail)
  );

  // ===============================================================
  // Control
  // ===============================================================
  control #(
    .LANES (LANES)
  ) u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .axil_clk          (axil_clk),
    .axil_rst_n        (axil_rst_n),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .busy              (busy),
    .overdue           (overdue),
    .bist_request      (bist_request),
    .bist_active       (bist_active),
    .bist_exit         (bist_exit),
    .count_pixel       (count_pixel),
    .count_result      (count_result),
    .count_late        (count_late),
    .count_framing     (count_framing),
    .count_clamped     (count_clamped),
    .cfg               (cfg),
    .hist_block        (hist_block),
    .resp_wr_valid     (resp_wr_valid),
    .resp_wr_addr      (resp_wr_addr),
    .resp_wr_data      (resp_wr_data)
  );

  // ===============================================================
  // BIST access
  // ===============================================================
  bist_access #(
    .LANES (LANES)
  ) u_bist (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_en           (bist_en),
    .bist_sel          (bist_sel),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_rdata        (bist_rdata),
    .busy              (busy),
    .bist_request      (bist_request),
    .bist_active       (bist_active),
    .bist_exit         (bist_exit),
    .lane_bist_en      (lane_bist_en),
    .lane_bist_sel     (lane_bist_sel),
    .lane_bist_men     (lane_bist_men),
    .lane_bist_wen     (lane_bist_wen),
    .lane_bist_ren     (lane_bist_ren),
    .lane_bist_addr    (lane_bist_addr),
    .lane_bist_wdata   (lane_bist_wdata),
    .lane_bist_rdata   (lane_bist_rdata)
  );

  // ===============================================================
  // Lanes
  // ===============================================================
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    fitter_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         (scan_in[4*i+3:4*i]),
      .scan_out        (scan_out[4*i+3:4*i]),
      .hist_wr_valid   (hist_wr_valid[i]),
      .hist_wr_slot    (hist_wr_slot[i]),
      .hist_wr_addr    (hist_wr_addr[i]),
      .hist_wr_data    (hist_wr_data[i]),
      .cmd_start       (cmd_start[i]),
      .cmd_gen_phase   (cmd_gen_phase[i]),
      .cmd_gen_en      (cmd_gen_en[i]),
      .cmd_acc_en      (cmd_acc_en[i]),
      .cmd_acc_slot    (cmd_acc_slot[i]),
      .par_valid       (par_valid[i]),
      .par_phase       (par_phase[i]),
      .par_data        (par_data[i]),
      .sum_valid       (sum_valid[i]),
      .sum_data        (sum_data[i]),
      .resp_wr_valid   (resp_wr_valid),
      .resp_wr_addr    (resp_wr_addr),
      .resp_wr_data    (resp_wr_data),
      .bist_en         (lane_bist_en),
      .bist_sel        (lane_bist_sel),
      .bist_men        (lane_bist_men[i]),
      .bist_wen        (lane_bist_wen[i]),
      .bist_ren        (lane_bist_ren[i]),
      .bist_addr       (lane_bist_addr),
      .bist_wdata      (lane_bist_wdata),
      .bist_rdata      (lane_bist_rdata[i])
    );
  end

endmodule
