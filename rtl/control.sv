// ---------------------------------------------------------------
// control.sv : AXI4-Lite slave and core registers
// ---------------------------------------------------------------

module control
  import fitter_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_clk,
  input  logic        axil_rst_n,

  // AXI4-Lite slave
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // status
  input  logic        busy,
  input  logic        overdue,
  input  logic        bist_request,
  input  logic        bist_active,
  input  logic        bist_exit,

  // counter events
  input  logic        count_pixel,
  input  logic        count_result,
  input  logic        count_late,
  input  logic        count_framing,
  input  logic        count_clamped,

  // configuration, input gating and response
  output fit_config_t cfg,
  output logic        hist_block,
  output logic        resp_wr_valid,
  output logic [7:0]  resp_wr_addr,
  output logic [15:0] resp_wr_data
);

  logic        request;
  logic        request_write;
  logic [9:0]  request_word;
  logic [31:0] request_wdata;
  logic        request_full_strobe;
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_rdata;

  // AXI4-Lite domain
  axil_slave u_axil (
    .axil_clk            (axil_clk),
    .axil_rst_n          (axil_rst_n),
    .rst_n               (rst_n),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .request             (request),
    .request_write       (request_write),
    .request_word        (request_word),
    .request_wdata       (request_wdata),
    .request_full_strobe (request_full_strobe),
    .answer              (answer),
    .answer_error        (answer_error),
    .answer_rdata        (answer_rdata)
  );

  // core domain
  register_file #(
    .LANES (LANES)
  ) u_registers (
    .clk                 (clk),
    .rst_n               (rst_n),
    .request             (request),
    .request_write       (request_write),
    .request_word        (request_word),
    .request_wdata       (request_wdata),
    .request_full_strobe (request_full_strobe),
    .answer              (answer),
    .answer_error        (answer_error),
    .answer_rdata        (answer_rdata),
    .busy                (busy),
    .overdue             (overdue),
    .bist_request        (bist_request),
    .bist_active         (bist_active),
    .bist_exit           (bist_exit),
    .count_pixel         (count_pixel),
    .count_result        (count_result),
    .count_late          (count_late),
    .count_framing       (count_framing),
    .count_clamped       (count_clamped),
    .cfg                 (cfg),
    .hist_block          (hist_block),
    .resp_wr_valid       (resp_wr_valid),
    .resp_wr_addr        (resp_wr_addr),
    .resp_wr_data        (resp_wr_data)
  );

endmodule
