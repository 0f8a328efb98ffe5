// ---------------------------------------------------------------
// bist_access.sv : BIST port, mode sequence and lane decode
// ---------------------------------------------------------------

module bist_access #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // BIST port
  input  logic                  bist_en,
  input  logic [4:0]            bist_sel,
  input  logic [7:0]            bist_addr,
  input  logic [63:0]           bist_wdata,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  output logic [63:0]           bist_rdata,

  // mode
  input  logic                  busy,
  output logic                  bist_request,
  output logic                  bist_active,
  output logic                  bist_exit,

  // lanes
  output logic                  lane_bist_en,
  output logic [2:0]            lane_bist_sel,
  output logic [LANES-1:0]      lane_bist_men,
  output logic [LANES-1:0]      lane_bist_wen,
  output logic [LANES-1:0]      lane_bist_ren,
  output logic [7:0]            lane_bist_addr,
  output logic [63:0]           lane_bist_wdata,
  input  logic [LANES-1:0][63:0] lane_bist_rdata
);

  // ===============================================================
  // Timing
  // ===============================================================
  // The ingest can still take a first beat at the edge at which
  // bist_request rises, and busy shows its pixel two cycles later.
  // SETTLE_CYCLES waits one cycle more than that before busy is trusted.
  // A lane passes BIST accesses again three cycles after its input
  // register holds the new bist_en (one wrapper quiet cycle, the switch,
  // a second quiet cycle). An access reaches the wrapper two cycles
  // after its request cycle, so one cycle of SWITCH_CYCLES suffices and
  // one more is kept as margin. The same count covers the way back.
  // LANE_READ_CYCLES runs from the lane port to the lane's bist_rdata:
  // its input register, the SRAM access, the wrapper's read register
  // and its read-back register.
  localparam int SETTLE_CYCLES    = 3;
  localparam int SWITCH_CYCLES    = 2;
  localparam int LANE_READ_CYCLES = 4;
  localparam int TRACK_STAGES     = LANE_READ_CYCLES + 1;

  logic             enable_seen;
  logic [1:0]       wait_count;
  logic             settled;
  logic             switched;
  logic             access;
  logic [2:0]       lane_index;
  logic [2:0]       sram_index;
  logic             read_track [TRACK_STAGES];
  logic [2:0]       lane_track [TRACK_STAGES];
  logic             read_arrives;
  logic [2:0]       read_lane;

  // ===============================================================
  // Mode sequence
  // ===============================================================
  // lane_bist_en and bist_active step through idle, enter, active and
  // leave as a two-bit Gray sequence. bist_active falls one cycle after
  // the bist_exit pulse, so that RELOAD is set before it drops and the
  // ingest stays held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
    end else begin
      enable_seen <= bist_en;
    end
  end

  assign bist_request = enable_seen;
  assign settled      = (wait_count == 2'(SETTLE_CYCLES));
  assign switched     = (wait_count == 2'(SWITCH_CYCLES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_bist_en <= 1'b0;
      bist_active  <= 1'b0;
      bist_exit    <= 1'b0;
      wait_count   <= '0;
    end else begin
      bist_exit <= 1'b0;

      case ({lane_bist_en, bist_active})
        2'b00: begin
          if (!enable_seen) begin
            wait_count <= '0;
          end else if (!settled) begin
            wait_count <= wait_count + 2'd1;
          end else if (!busy) begin
            lane_bist_en <= 1'b1;
            wait_count   <= '0;
          end
        end

        2'b10: begin
          if (switched) begin
            bist_active <= 1'b1;
          end else begin
            wait_count <= wait_count + 2'd1;
          end
        end

        2'b11: begin
          if (!enable_seen) begin
            lane_bist_en <= 1'b0;
            wait_count   <= '0;
          end
        end

        default: begin
          if (bist_exit) begin
            bist_active <= 1'b0;
            wait_count  <= '0;
          end else if (switched) begin
            bist_exit <= 1'b1;
          end else begin
            wait_count <= wait_count + 2'd1;
          end
        end
      endcase
    end
  end

  // ===============================================================
  // Access decode
  // ===============================================================
  // An access passes only while the mode is fully active and bist_en is
  // still high in the request cycle.
  assign access     = bist_men && (bist_wen != bist_ren) && bist_en && lane_bist_en && bist_active;
  assign lane_index = 3'(bist_sel / 5'd6);
  assign sram_index = 3'(bist_sel % 5'd6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_bist_men <= '0;
      lane_bist_wen <= '0;
      lane_bist_ren <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_bist_men[lane] <= access && (lane_index == 3'(lane));
        lane_bist_wen[lane] <= access && (lane_index == 3'(lane)) && bist_wen;
        lane_bist_ren[lane] <= access && (lane_index == 3'(lane)) && bist_ren;
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_bist_sel   <= sram_index;
    lane_bist_addr  <= bist_addr;
    lane_bist_wdata <= bist_wdata;
  end

  // ===============================================================
  // Read-back
  // ===============================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < TRACK_STAGES; stage++) begin
        read_track[stage] <= 1'b0;
      end
    end else begin
      read_track[0] <= access && bist_ren;
      for (int stage = 1; stage < TRACK_STAGES; stage++) begin
        read_track[stage] <= read_track[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_track[0] <= lane_index;
    for (int stage = 1; stage < TRACK_STAGES; stage++) begin
      lane_track[stage] <= lane_track[stage-1];
    end
  end

  assign read_arrives = read_track[TRACK_STAGES-1];
  assign read_lane    = lane_track[TRACK_STAGES-1];

  // A select beyond the last lane reads 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_rdata <= '0;
    end else if (read_arrives) begin
      if (read_lane < 3'(LANES)) begin
        bist_rdata <= lane_bist_rdata[read_lane];
      end else begin
        bist_rdata <= '0;
      end
    end
  end

  // ===============================================================
  // Contracts
  // ===============================================================
  // hist_block stays high across the exit, because RELOAD is set by the
  // pulse while bist_active is still high.
  assert property (@(posedge clk) !rst_n || !bist_exit || bist_active);

  // lane accesses only in active mode, to one lane at a time
  assert property (@(posedge clk) !rst_n || lane_bist_men == '0 || (lane_bist_en && bist_active));
  assert property (@(posedge clk) !rst_n || (lane_bist_men & (lane_bist_men - 1'b1)) == '0);

endmodule
