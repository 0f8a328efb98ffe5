// ---------------------------------------------------------------
// axil_slave.sv : AXI4-Lite handshake in the axil_clk domain
// ---------------------------------------------------------------

module axil_slave (
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        rst_n,

  // AXI4-Lite slave
  // The byte address bits [1:0] are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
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
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // request to the core domain
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_word,
  output logic [31:0] request_wdata,
  output logic        request_full_strobe,

  // answer from the core domain
  input  logic        answer,
  input  logic        answer_error,
  input  logic [31:0] answer_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        core_reset;
  logic        write_ready;
  logic        read_ready;
  logic        write_response;
  logic        read_response;
  logic        idle;
  logic        write_taken;
  logic        read_taken;
  logic        request_ends;
  logic [1:0]  response;
  logic [31:0] read_data;
  logic [4:0]  phase;

  // core reset copy
  always_ff @(posedge axil_clk) begin
    core_reset <= !rst_n;
  end

  // handshake conditions
  assign idle          = !write_ready && !read_ready && !request && !write_response && !read_response;
  assign write_taken   = write_ready && !core_reset && s_axil_awvalid && s_axil_wvalid;
  assign read_taken    = read_ready && !core_reset && s_axil_arvalid;
  assign request_ends  = request && (core_reset || answer);

  // access sequence
  // The request level is held until the core answers or its reset is
  // seen. A request cut off by the core reset ends with SLVERR and read
  // data 0, because the core can no longer carry it out.
  // The valid inputs are read here directly, not through a wire, so that
  // a simulation which drives them at the clock edge still gives every
  // register the same view of them.
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      write_ready    <= 1'b0;
      read_ready     <= 1'b0;
      request        <= 1'b0;
      write_response <= 1'b0;
      read_response  <= 1'b0;
      response       <= RESP_OKAY;
      read_data      <= '0;
    end else begin
      if (idle && s_axil_awvalid && s_axil_wvalid) begin
        write_ready <= 1'b1;
      end else if (write_taken) begin
        write_ready <= 1'b0;
      end

      if (idle && !(s_axil_awvalid && s_axil_wvalid) && s_axil_arvalid) begin
        read_ready <= 1'b1;
      end else if (read_taken) begin
        read_ready <= 1'b0;
      end

      if (write_taken || read_taken) begin
        request <= 1'b1;
      end else if (request_ends) begin
        request <= 1'b0;
      end

      if (request_ends && request_write) begin
        write_response <= 1'b1;
      end else if (s_axil_bready) begin
        write_response <= 1'b0;
      end

      if (request_ends && !request_write) begin
        read_response <= 1'b1;
      end else if (s_axil_rready) begin
        read_response <= 1'b0;
      end

      if (request_ends && core_reset) begin
        response <= RESP_SLVERR;
      end else if (request_ends) begin
        response <= answer_error ? RESP_SLVERR : RESP_OKAY;
      end

      if (request_ends && core_reset) begin
        read_data <= '0;
      end else if (request_ends && !request_write) begin
        read_data <= answer_rdata;
      end
    end
  end

  // access capture
  // Address, data and strobes are stable while valid is high, so they
  // are taken when the access is first seen and held for the core.
  always_ff @(posedge axil_clk) begin
    if (idle && s_axil_awvalid && s_axil_wvalid) begin
      request_write       <= 1'b1;
      request_word        <= s_axil_awaddr[11:2];
      request_wdata       <= s_axil_wdata;
      request_full_strobe <= (s_axil_wstrb == 4'b1111);
    end else if (idle && s_axil_arvalid) begin
      request_write       <= 1'b0;
      request_word        <= s_axil_araddr[11:2];
    end
  end

  // port outputs
  // axil_rst_n masks the handshake outputs directly, so that no transfer
  // is seen in the first cycle of the reset, before the registers clear.
  assign s_axil_awready = write_ready && !core_reset && axil_rst_n;
  assign s_axil_wready  = write_ready && !core_reset && axil_rst_n;
  assign s_axil_arready = read_ready && !core_reset && axil_rst_n;
  assign s_axil_bvalid  = write_response && axil_rst_n;
  assign s_axil_rvalid  = read_response && axil_rst_n;
  assign s_axil_bresp   = response;
  assign s_axil_rresp   = response;
  assign s_axil_rdata   = read_data;

  // one phase of one access at a time
  assign phase = {write_ready, read_ready, request, write_response, read_response};

  assert property (@(posedge axil_clk) !axil_rst_n || (phase & (phase - 5'd1)) == 5'd0);

endmodule
