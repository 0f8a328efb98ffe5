// ---------------------------------------------------------------
// register_file.sv : registers, counters and response write path
// ---------------------------------------------------------------

module register_file
  import fitter_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // request from the AXI4-Lite domain
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_word,
  input  logic [31:0] request_wdata,
  input  logic        request_full_strobe,

  // answer to the AXI4-Lite domain
  output logic        answer,
  output logic        answer_error,
  output logic [31:0] answer_rdata,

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

  // ===============================================================
  // Register map
  // ===============================================================
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_LANES      = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_PIXELS     = 12'h010;
  localparam logic [11:0] ADDR_RESULTS    = 12'h014;
  localparam logic [11:0] ADDR_LATE       = 12'h018;
  localparam logic [11:0] ADDR_FRAMING    = 12'h01C;
  localparam logic [11:0] ADDR_CLAMPED    = 12'h020;
  localparam logic [11:0] ADDR_REFUSED    = 12'h024;
  localparam logic [11:0] ADDR_SEED_A1    = 12'h040;
  localparam logic [11:0] ADDR_SEED_D1    = 12'h044;
  localparam logic [11:0] ADDR_SEED_A2    = 12'h048;
  localparam logic [11:0] ADDR_SEED_D2    = 12'h04C;
  localparam logic [11:0] ADDR_SEED_B     = 12'h050;
  localparam logic [11:0] ADDR_A_MAX      = 12'h054;
  localparam logic [11:0] ADDR_B_MAX      = 12'h058;
  localparam logic [11:0] ADDR_D_MIN      = 12'h05C;
  localparam logic [11:0] ADDR_D_MAX      = 12'h060;
  localparam logic [11:0] ADDR_DAMPING    = 12'h064;
  localparam logic [11:0] ADDR_DAMP_FLOOR = 12'h068;

  localparam logic [31:0] BLOCK_ID = 32'h4C46_0001;

  // counter order
  localparam int PIXELS  = 0;
  localparam int RESULTS = 1;
  localparam int LATE    = 2;
  localparam int FRAMING = 3;
  localparam int CLAMPED = 4;
  localparam int REFUSED = 5;
  localparam int COUNTERS = 6;

  logic [11:0]         address;
  logic                start;
  logic                config_hit;
  logic                response_hit;
  logic                write_error;
  logic                write_accept;
  logic                read_error;
  logic [31:0]         read_value;
  logic [31:0]         status;
  logic [COUNTERS-1:0] events;
  logic                reload;
  logic [31:0]         counts [COUNTERS];
  logic [8:0]          load_next;
  logic [8:0]          load_word;

  // ===============================================================
  // Access decode
  // ===============================================================
  // A request is carried out in the first cycle in which it is seen.
  // answer follows request, so it also returns low after the AXI4-Lite
  // side has taken the answer and dropped the request.
  assign address      = {request_word, 2'b00};
  assign start        = request && !answer;
  assign config_hit   = (address >= ADDR_SEED_A1) && (address <= ADDR_DAMP_FLOOR);
  assign response_hit = (address[11:10] == 2'b01);

  assign write_error  = !(config_hit || response_hit) || !request_full_strobe || busy || bist_request || bist_active;
  assign write_accept = start && request_write && !write_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer <= 1'b0;
    end else begin
      answer <= request;
    end
  end

  // ===============================================================
  // Configuration registers
  // ===============================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg.seed_a1    <= 22'h003E80;
      cfg.seed_d1    <= 16'hE7A2;
      cfg.seed_a2    <= 22'h003E80;
      cfg.seed_d2    <= 16'hF9AE;
      cfg.seed_b     <= 20'h00000;
      cfg.a_max      <= 22'h3FFFFF;
      cfg.b_max      <= 20'hFFFFF;
      cfg.d_min      <= 16'h1000;
      cfg.d_max      <= 16'hFF00;
      cfg.l_init     <= 7'h76;
      cfg.l_min      <= 7'h62;
      cfg.l_max      <= 7'h1E;
      cfg.l_up       <= 4'h3;
      cfg.l_down     <= 4'h3;
      cfg.damp_floor <= 32'h3580_0000;
    end else if (write_accept) begin
      case (address)
        ADDR_SEED_A1:    cfg.seed_a1    <= request_wdata[21:0];
        ADDR_SEED_D1:    cfg.seed_d1    <= request_wdata[15:0];
        ADDR_SEED_A2:    cfg.seed_a2    <= request_wdata[21:0];
        ADDR_SEED_D2:    cfg.seed_d2    <= request_wdata[15:0];
        ADDR_SEED_B:     cfg.seed_b     <= request_wdata[19:0];
        ADDR_A_MAX:      cfg.a_max      <= request_wdata[21:0];
        ADDR_B_MAX:      cfg.b_max      <= request_wdata[19:0];
        ADDR_D_MIN:      cfg.d_min      <= request_wdata[15:0];
        ADDR_D_MAX:      cfg.d_max      <= request_wdata[15:0];
        ADDR_DAMPING: begin
          cfg.l_init <= request_wdata[6:0];
          cfg.l_min  <= request_wdata[14:8];
          cfg.l_max  <= request_wdata[22:16];
          cfg.l_up   <= request_wdata[27:24];
          cfg.l_down <= request_wdata[31:28];
        end
        ADDR_DAMP_FLOOR: cfg.damp_floor <= request_wdata;
        default: ;
      endcase
    end
  end

  // ===============================================================
  // Response write path
  // ===============================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_wr_valid <= 1'b0;
    end else begin
      resp_wr_valid <= write_accept && response_hit;
    end
  end

  always_ff @(posedge clk) begin
    resp_wr_addr <= request_word[7:0];
    resp_wr_data <= request_wdata[15:0];
  end

  // response load sequence
  // load_next is the word that continues an ascending load from word 0.
  // Any other response write breaks the load, and a write to word 0
  // starts a new one. Word 255 in sequence clears RELOAD.
  assign load_word = {1'b0, request_word[7:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload    <= 1'b1;
      load_next <= '0;
    end else if (bist_exit) begin
      reload    <= 1'b1;
      load_next <= '0;
    end else if (write_accept && response_hit) begin
      if (load_word == 9'd0) begin
        load_next <= 9'd1;
      end else if (load_word == load_next) begin
        load_next <= load_next + 9'd1;
      end else begin
        load_next <= '0;
      end

      if (load_word == 9'd255 && load_next == 9'd255) begin
        reload <= 1'b0;
      end
    end
  end

  // ingest gating
  assign hist_block = reload || bist_active || overdue;

  // ===============================================================
  // Counters
  // ===============================================================
  assign events[PIXELS]  = count_pixel;
  assign events[RESULTS] = count_result;
  assign events[LATE]    = count_late;
  assign events[FRAMING] = count_framing;
  assign events[CLAMPED] = count_clamped;
  assign events[REFUSED] = start && request_write && write_error;

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n) begin
        counts[index] <= '0;
      end else if (events[index]) begin
        counts[index] <= counts[index] + 32'd1;
      end
    end
  end

  // ===============================================================
  // Read data
  // ===============================================================
  assign status = {28'd0, overdue, reload, bist_active, busy};

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (address)
      ADDR_ID:         read_value = BLOCK_ID;
      ADDR_LANES:      read_value = 32'(LANES);
      ADDR_STATUS:     read_value = status;
      ADDR_PIXELS:     read_value = counts[PIXELS];
      ADDR_RESULTS:    read_value = counts[RESULTS];
      ADDR_LATE:       read_value = counts[LATE];
      ADDR_FRAMING:    read_value = counts[FRAMING];
      ADDR_CLAMPED:    read_value = counts[CLAMPED];
      ADDR_REFUSED:    read_value = counts[REFUSED];
      ADDR_SEED_A1:    read_value = 32'(cfg.seed_a1);
      ADDR_SEED_D1:    read_value = 32'(cfg.seed_d1);
      ADDR_SEED_A2:    read_value = 32'(cfg.seed_a2);
      ADDR_SEED_D2:    read_value = 32'(cfg.seed_d2);
      ADDR_SEED_B:     read_value = 32'(cfg.seed_b);
      ADDR_A_MAX:      read_value = 32'(cfg.a_max);
      ADDR_B_MAX:      read_value = 32'(cfg.b_max);
      ADDR_D_MIN:      read_value = 32'(cfg.d_min);
      ADDR_D_MAX:      read_value = 32'(cfg.d_max);
      ADDR_DAMPING:    read_value = {cfg.l_down, cfg.l_up, 1'b0, cfg.l_max, 1'b0, cfg.l_min, 1'b0, cfg.l_init};
      ADDR_DAMP_FLOOR: read_value = cfg.damp_floor;
      default:         read_error = !response_hit;
    endcase
  end

  // answer registers
  // They change only when a request starts, so they hold while the
  // AXI4-Lite side takes them.
  always_ff @(posedge clk) begin
    if (start) begin
      answer_error <= request_write ? write_error : read_error;
      answer_rdata <= read_value;
    end
  end

endmodule
