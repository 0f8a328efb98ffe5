// ---------------------------------------------------------------
// lane_control.sv : lane ports, slot commands and SRAM access
// ---------------------------------------------------------------

module lane_control (
  input  logic                  clk,
  input  logic                  rst_n,

  // lane ports
  input  logic                  hist_wr_valid,
  input  logic [1:0]            hist_wr_slot,
  input  logic [7:0]            hist_wr_addr,
  input  logic [15:0]           hist_wr_data,
  input  logic                  cmd_start,
  input  logic                  cmd_gen_phase,
  input  logic                  cmd_gen_en,
  input  logic                  cmd_acc_en,
  input  logic [1:0]            cmd_acc_slot,
  input  logic                  par_valid,
  input  logic                  par_phase,
  input  logic [21:0]           par_data,
  output logic                  sum_valid,
  output logic [63:0]           sum_data,
  input  logic                  resp_wr_valid,
  input  logic [7:0]            resp_wr_addr,
  input  logic [15:0]           resp_wr_data,
  input  logic                  bist_en,
  input  logic [2:0]            bist_sel,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [7:0]            bist_addr,
  input  logic [63:0]           bist_wdata,
  output logic [63:0]           bist_rdata,

  // generator
  output logic                  gen_start,
  output logic [15:0]           gen_d1,
  output logic [15:0]           gen_d2,
  input  logic                  gen_resp_rd_en,
  input  logic [7:0]            gen_resp_rd_addr,
  output logic [15:0]           gen_resp_rd_data,
  input  logic                  gen_curve_wr_en,
  input  logic [7:0]            gen_curve_wr_addr,
  input  logic [63:0]           gen_curve_wr_data,

  // accumulator
  output logic                  acc_start,
  output logic [21:0]           acc_a1,
  output logic [21:0]           acc_a2,
  output logic [19:0]           acc_b,
  input  logic                  acc_hist_rd_en,
  input  logic [7:0]            acc_hist_rd_addr,
  output logic [15:0]           acc_hist_rd_data,
  input  logic                  acc_curve_rd_en,
  input  logic [7:0]            acc_curve_rd_addr,
  output logic [63:0]           acc_curve_rd_data,
  input  logic                  acc_sum_valid,
  input  logic [63:0]           acc_sum_data,

  // histogram slot SRAMs
  output logic [2:0]            hist_men,
  output logic [2:0]            hist_wen,
  output logic [2:0][7:0]       hist_addr,
  output logic [15:0]           hist_wdata,
  input  logic [2:0][15:0]      hist_rdata,
  input  logic [2:0][15:0]      hist_bist_rdata,

  // response SRAM
  output logic                  resp_men,
  output logic                  resp_wen,
  output logic [7:0]            resp_addr,
  output logic [15:0]           resp_wdata,
  input  logic [15:0]           resp_rdata,
  input  logic [15:0]           resp_bist_rdata,

  // curve buffer SRAMs
  output logic [1:0]            curve_men,
  output logic [1:0]            curve_wen,
  output logic [1:0][7:0]       curve_addr,
  output logic [63:0]           curve_wdata,
  input  logic [1:0][63:0]      curve_rdata,
  input  logic [1:0][63:0]      curve_bist_rdata,

  // BIST port of every SRAM
  output logic                  sram_bist_en,
  output logic [5:0]            sram_bist_men,
  output logic                  sram_bist_wen,
  output logic                  sram_bist_ren,
  output logic [7:0]            sram_bist_addr,
  output logic [63:0]           sram_bist_wdata
);

  import fitter_pkg::*;

  localparam logic [9:0] OFFSET_IDLE = 10'h3FF;

  logic              hist_wr_valid_q;
  logic [1:0]        hist_wr_slot_q;
  logic [7:0]        hist_wr_addr_q;
  logic [15:0]       hist_wr_data_q;
  logic              cmd_start_q;
  logic              cmd_gen_phase_q;
  logic              cmd_gen_en_q;
  logic              cmd_acc_en_q;
  logic [1:0]        cmd_acc_slot_q;
  logic              par_valid_q;
  logic              par_phase_q;
  logic [21:0]       par_data_q;
  logic              resp_wr_valid_q;
  logic [7:0]        resp_wr_addr_q;
  logic [15:0]       resp_wr_data_q;
  logic              bist_en_q;
  logic [2:0]        bist_sel_q;
  logic              bist_men_q;
  logic              bist_wen_q;
  logic              bist_ren_q;
  logic [7:0]        bist_addr_q;
  logic [63:0]       bist_wdata_q;

  logic [9:0]        offset;
  logic              gen_phase;
  logic              acc_phase;
  logic              gen_enabled;
  logic [1:0]        acc_slot;
  logic [2:0]        par_word;
  logic [1:0][15:0]  par_d1;
  logic [1:0][15:0]  par_d2;
  logic [1:0][21:0]  par_a1;
  logic [1:0][21:0]  par_a2;
  logic [1:0][19:0]  par_b;
  logic [2:0]        hist_write;
  logic [1:0]        curve_write;
  logic              bist_read_1;
  logic              bist_read_2;
  logic [2:0]        bist_sel_1;
  logic [2:0]        bist_sel_2;

  // ---------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_wr_valid_q <= 1'b0;
      cmd_start_q     <= 1'b0;
      par_valid_q     <= 1'b0;
      resp_wr_valid_q <= 1'b0;
      bist_en_q       <= 1'b0;
      bist_men_q      <= 1'b0;
    end else begin
      hist_wr_valid_q <= hist_wr_valid;
      cmd_start_q     <= cmd_start;
      par_valid_q     <= par_valid;
      resp_wr_valid_q <= resp_wr_valid;
      bist_en_q       <= bist_en;
      bist_men_q      <= bist_men;
    end
  end

  always_ff @(posedge clk) begin
    hist_wr_slot_q  <= hist_wr_slot;
    hist_wr_addr_q  <= hist_wr_addr;
    hist_wr_data_q  <= hist_wr_data;
    cmd_gen_phase_q <= cmd_gen_phase;
    cmd_gen_en_q    <= cmd_gen_en;
    cmd_acc_en_q    <= cmd_acc_en;
    cmd_acc_slot_q  <= cmd_acc_slot;
    par_phase_q     <= par_phase;
    par_data_q      <= par_data;
    resp_wr_addr_q  <= resp_wr_addr;
    resp_wr_data_q  <= resp_wr_data;
    bist_sel_q      <= bist_sel;
    bist_wen_q      <= bist_wen;
    bist_ren_q      <= bist_ren;
    bist_addr_q     <= bist_addr;
    bist_wdata_q    <= bist_wdata;
  end

  // ---------------------------------------------------------------
  // Slot commands
  // ---------------------------------------------------------------
  // Offset 0 is the cycle in which cmd_start_q is high. The slot
  // registers below hold the command from offset 1 to the next start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset      <= OFFSET_IDLE;
      gen_enabled <= 1'b0;
      gen_phase   <= 1'b0;
      acc_slot    <= '0;
      gen_start   <= 1'b0;
    end else begin
      if (cmd_start_q) begin
        offset      <= 10'd1;
        gen_enabled <= cmd_gen_en_q;
        gen_phase   <= cmd_gen_phase_q;
        acc_slot    <= cmd_acc_slot_q;
      end else if (offset != OFFSET_IDLE) begin
        offset <= offset + 10'd1;
      end
      gen_start <= gen_enabled && offset == 10'(GEN_OFFSET - 1);
    end
  end

  assign acc_start = cmd_start_q && cmd_acc_en_q;

  // ---------------------------------------------------------------
  // Trial parameters
  // ---------------------------------------------------------------
  // The word count restarts whenever par_valid is low, so a broken
  // group cannot shift the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      par_word <= '0;
    end else if (!par_valid_q || par_word == 3'(PAR_WORDS - 1)) begin
      par_word <= '0;
    end else begin
      par_word <= par_word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (par_valid_q) begin
      case (par_word)
        3'd0:    par_d1[par_phase_q] <= par_data_q[15:0];
        3'd1:    par_d2[par_phase_q] <= par_data_q[15:0];
        3'd2:    par_a1[par_phase_q] <= par_data_q[21:0];
        3'd3:    par_a2[par_phase_q] <= par_data_q[21:0];
        default: par_b[par_phase_q]  <= par_data_q[19:0];
      endcase
    end
  end

  // The accumulator reads its amplitudes and offset throughout the pass.
  // At offset 0 the slot registers still hold the previous command, so
  // cmd_gen_phase_q selects in that cycle.
  assign acc_phase = cmd_start_q ? !cmd_gen_phase_q : !gen_phase;

  assign gen_d1 = par_d1[gen_phase];
  assign gen_d2 = par_d2[gen_phase];
  assign acc_a1 = par_a1[acc_phase];
  assign acc_a2 = par_a2[acc_phase];
  assign acc_b  = par_b[acc_phase];

  // ---------------------------------------------------------------
  // Histogram slots
  // ---------------------------------------------------------------
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      hist_write[slot] = hist_wr_valid_q && hist_wr_slot_q == 2'(slot);
      hist_men[slot]   = hist_write[slot] || (acc_hist_rd_en && acc_slot == 2'(slot));
      hist_wen[slot]   = hist_write[slot];
      hist_addr[slot]  = hist_write[slot] ? hist_wr_addr_q : acc_hist_rd_addr;
    end
  end

  assign hist_wdata = hist_wr_data_q;

  always_comb begin
    case (acc_slot)
      2'd0:    acc_hist_rd_data = hist_rdata[0];
      2'd1:    acc_hist_rd_data = hist_rdata[1];
      default: acc_hist_rd_data = hist_rdata[2];
    endcase
  end

  // ---------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------
  assign resp_men         = resp_wr_valid_q || gen_resp_rd_en;
  assign resp_wen         = resp_wr_valid_q;
  assign resp_addr        = resp_wr_valid_q ? resp_wr_addr_q : gen_resp_rd_addr;
  assign resp_wdata       = resp_wr_data_q;
  assign gen_resp_rd_data = resp_rdata;

  // ---------------------------------------------------------------
  // Curve buffers
  // ---------------------------------------------------------------
  // Buffer p is written by the generator while phase p generates and
  // read by the accumulator while phase p accumulates.
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      curve_write[buffer] = gen_curve_wr_en && gen_phase == 1'(buffer);
      curve_men[buffer]   = curve_write[buffer] || (acc_curve_rd_en && gen_phase != 1'(buffer));
      curve_wen[buffer]   = curve_write[buffer];
      curve_addr[buffer]  = curve_write[buffer] ? gen_curve_wr_addr : acc_curve_rd_addr;
    end
  end

  assign curve_wdata       = gen_curve_wr_data;
  assign acc_curve_rd_data = curve_rdata[!gen_phase];

  // ---------------------------------------------------------------
  // BIST
  // ---------------------------------------------------------------
  assign sram_bist_en    = bist_en_q;
  assign sram_bist_wen   = bist_wen_q;
  assign sram_bist_ren   = bist_ren_q;
  assign sram_bist_addr  = bist_addr_q;
  assign sram_bist_wdata = bist_wdata_q;

  always_comb begin
    for (int sram = 0; sram < 6; sram++) begin
      sram_bist_men[sram] = bist_men_q && bist_sel_q == 3'(sram);
    end
  end

  // read-back, two cycles behind the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_read_1 <= 1'b0;
      bist_read_2 <= 1'b0;
    end else begin
      bist_read_1 <= bist_men_q && bist_ren_q;
      bist_read_2 <= bist_read_1;
    end
  end

  always_ff @(posedge clk) begin
    bist_sel_1 <= bist_sel_q;
    bist_sel_2 <= bist_sel_1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_rdata <= '0;
    end else if (bist_read_2) begin
      case (bist_sel_2)
        3'd0:    bist_rdata <= {48'd0, hist_bist_rdata[0]};
        3'd1:    bist_rdata <= {48'd0, hist_bist_rdata[1]};
        3'd2:    bist_rdata <= {48'd0, hist_bist_rdata[2]};
        3'd3:    bist_rdata <= {48'd0, resp_bist_rdata};
        3'd4:    bist_rdata <= curve_bist_rdata[0];
        3'd5:    bist_rdata <= curve_bist_rdata[1];
        default: bist_rdata <= '0;
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Sum output
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= acc_sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_data <= acc_sum_data;
  end

  // ---------------------------------------------------------------
  // Schedule checks
  // ---------------------------------------------------------------
  // slot selects are not valid at offset 0
  assert property (@(posedge clk) disable iff (!rst_n)
    cmd_start_q |-> !acc_hist_rd_en && !acc_curve_rd_en && !gen_resp_rd_en && !gen_curve_wr_en);

  // last generator write by offset 699
  assert property (@(posedge clk) disable iff (!rst_n)
    gen_curve_wr_en |-> offset < 10'(SLOT_CYCLES));

  // sums leave the lane by offset 545
  assert property (@(posedge clk) disable iff (!rst_n)
    acc_sum_valid |-> offset < 10'(SUM_DEADLINE + SUM_WORDS - 1));

  // one user per SRAM port in a cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    !(resp_wr_valid_q && gen_resp_rd_en));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(hist_wr_valid_q && acc_hist_rd_en && hist_wr_slot_q == acc_slot));

endmodule
