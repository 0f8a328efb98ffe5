// ---------------------------------------------------------------
// ingest.sv : histogram stream slave, lane and slot choice
// ---------------------------------------------------------------

module ingest
  import fitter_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // histogram stream
  input  logic [31:0]            hist_tdata,
  input  logic                   hist_tvalid,
  input  logic                   hist_tlast,
  output logic                   hist_tready,
  input  logic                   hist_block,
  input  logic                   bist_en,
  input  logic                   bist_request,

  // lane histogram writes
  output logic [LANES-1:0]       hist_wr_valid,
  output logic [LANES-1:0][1:0]  hist_wr_slot,
  output logic [LANES-1:0][7:0]  hist_wr_addr,
  output logic [LANES-1:0][15:0] hist_wr_data,

  // fit start
  input  logic [LANES-1:0]       start_ready,
  input  logic [LANES-1:0]       start_phase,
  input  logic                   slot_release,
  input  logic [2:0]             slot_release_lane,
  input  logic [1:0]             slot_release_slot,
  output logic                   claim_valid,
  output logic [2:0]             claim_lane,
  output logic                   claim_phase,
  output logic [1:0]             claim_slot,
  output logic                   claim_framing,

  // status
  output logic                   loading,
  output logic                   count_pixel,
  output logic                   count_framing
);

  localparam int LAST_BEAT  = BINS / 2 - 1;
  localparam int LANE_INDEX = $clog2(LANES);

  // start_ready shows a claim three cycles after the last beat's transfer,
  // so a first beat is not chosen before then, to avoid a lane whose
  // phases have just been taken.
  localparam int CLAIM_SETTLE = 3;

  logic                  tready;
  logic                  transfer;
  logic                  beat_last;
  logic                  gap_open;
  logic                  claim_settled;
  logic                  accept_next;
  logic                  pixel_open;
  logic                  dropping;
  logic                  filling;
  logic                  bist_pass;
  logic                  bist_hold;
  logic [6:0]            beat;
  logic [2:0]            lane;
  logic [1:0]            slot;
  logic [2:0]            next_lane;
  logic [1:0]            next_slot;
  logic                  next_phase;
  logic [LANES-1:0][2:0] slot_used;
  logic [7:0]            gap;
  logic                  select_valid;
  logic [2:0]            select_lane;
  logic [1:0]            select_slot;
  logic                  pixel_beat;
  logic                  pixel_first;
  logic                  pixel_last;
  logic [2:0]            beat_lane;
  logic [1:0]            beat_slot;
  logic                  high_pending;
  logic [7:0]            high_addr;
  logic [15:0]           high_data;
  logic [7:0]            fill_addr;
  logic                  write_valid;
  logic [2:0]            write_lane;
  logic [7:0]            write_addr;
  logic [15:0]           write_data;
  logic [LANE_INDEX-1:0] lane_id;
  logic [LANE_INDEX-1:0] select_id;
  logic [LANE_INDEX-1:0] release_id;

  // ---------------------------------------------------------------
  // Flow control
  // ---------------------------------------------------------------

  assign lane_id    = lane[LANE_INDEX-1:0];
  assign select_id  = select_lane[LANE_INDEX-1:0];
  assign release_id = slot_release_lane[LANE_INDEX-1:0];

  // hist_tready leaves a register, masked only by rst_n. It rises only
  // for a beat already seen on the port, whose hist_tlast is then stable,
  // so a last beat is taken only when its fit start is known to fit the
  // window.
  assign transfer      = tready && hist_tvalid;
  assign beat_last     = hist_tlast || beat == 7'(LAST_BEAT);
  assign gap_open      = gap == 8'(RELEASE_GAP - 1);
  assign claim_settled = gap >= 8'(CLAIM_SETTLE);

  // lane choice: lowest lane with a free slot and a start in the window
  always_comb begin
    select_valid = 1'b0;
    select_lane  = '0;
    select_slot  = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (start_ready[l] && !(&slot_used[l])) begin
        select_valid = 1'b1;
        select_lane  = 3'(l);
        select_slot  = !slot_used[l][0] ? 2'd0 : (!slot_used[l][1] ? 2'd1 : 2'd2);
      end
    end
  end

  // bist_en holds the port from the edge at which it is first sampled
  // high. A first beat already offered is taken at that edge, and its
  // pixel loads to its end so that the fitter can go idle for BIST.
  assign bist_hold = (bist_en || bist_request) && !bist_pass;

  always_comb begin
    accept_next = 1'b0;
    if (hist_tvalid && !transfer && !hist_block && !bist_hold && !filling) begin
      if (dropping) begin
        accept_next = 1'b1;
      end else if (!pixel_open) begin
        accept_next = select_valid && claim_settled && (!beat_last || gap_open);
      end else begin
        accept_next = !beat_last || (start_ready[lane_id] && gap_open);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready <= 1'b0;
    end else begin
      tready <= accept_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_next && !pixel_open) begin
      next_lane <= select_lane;
      next_slot <= select_slot;
    end
    if (accept_next) begin
      next_phase <= start_phase[pixel_open ? lane_id : select_id];
    end
  end

  // rst_n masks the port directly, so that no beat is handed over at
  // the edge that resets the ingest
  assign hist_tready = tready && rst_n;

  // ---------------------------------------------------------------
  // Pixel framing
  // ---------------------------------------------------------------

  assign pixel_beat  = transfer && !dropping;
  assign pixel_first = pixel_beat && !pixel_open;
  assign pixel_last  = pixel_beat && beat_last;
  assign beat_lane   = pixel_open ? lane : next_lane;
  assign beat_slot   = pixel_open ? slot : next_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_open <= 1'b0;
      bist_pass  <= 1'b0;
      dropping   <= 1'b0;
      beat       <= '0;
      lane       <= '0;
      slot       <= '0;
      gap        <= 8'(RELEASE_GAP - 1);
    end else begin
      pixel_open <= (pixel_open || pixel_first) && !pixel_last;

      if (pixel_first && bist_en && !bist_request) begin
        bist_pass <= !pixel_last;
      end else if (pixel_last) begin
        bist_pass <= 1'b0;
      end

      if (pixel_last && !hist_tlast) begin
        dropping <= 1'b1;
      end else if (transfer && hist_tlast) begin
        dropping <= 1'b0;
      end

      if (pixel_last) begin
        beat <= '0;
      end else if (pixel_beat) begin
        beat <= beat + 7'd1;
      end

      if (pixel_first) begin
        lane <= next_lane;
        slot <= next_slot;
      end

      if (pixel_last) begin
        gap <= 8'd1;
      end else if (!gap_open) begin
        gap <= gap + 8'd1;
      end
    end
  end

  // slots in use, from first beat to the pixel's last accumulator pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_used <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int s = 0; s < 3; s++) begin
          if (pixel_first && beat_lane == 3'(l) && beat_slot == 2'(s)) begin
            slot_used[l][s] <= 1'b1;
          end else if (slot_release && slot_release_lane == 3'(l) && slot_release_slot == 2'(s)) begin
            slot_used[l][s] <= 1'b0;
          end
        end
      end
    end
  end

  // claim of the fit start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid   <= 1'b0;
      claim_lane    <= '0;
      claim_phase   <= 1'b0;
      claim_slot    <= '0;
      claim_framing <= 1'b0;
    end else begin
      claim_valid <= pixel_last;
      if (pixel_last) begin
        claim_lane    <= beat_lane;
        claim_phase   <= next_phase;
        claim_slot    <= beat_slot;
        claim_framing <= !(hist_tlast && beat == 7'(LAST_BEAT));
      end
    end
  end

  assign count_pixel   = claim_valid;
  assign count_framing = claim_valid && claim_framing;

  // ---------------------------------------------------------------
  // Histogram writes
  // ---------------------------------------------------------------

  // A beat writes its low bin in the next cycle and its high bin in the
  // one after. A pixel ended early by hist_tlast is filled with zero bins
  // up to bin 255 while hist_tready stays low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_pending <= 1'b0;
      filling      <= 1'b0;
    end else begin
      high_pending <= pixel_beat;
      if (pixel_last && beat != 7'(LAST_BEAT)) begin
        filling <= 1'b1;
      end else if (!high_pending && fill_addr == 8'hFF) begin
        filling <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_beat) begin
      high_addr <= {beat, 1'b1};
      high_data <= hist_tdata[31:16];
    end
    if (pixel_last) begin
      fill_addr <= {beat + 7'd1, 1'b0};
    end else if (filling && !high_pending) begin
      fill_addr <= fill_addr + 8'd1;
    end
  end

  always_comb begin
    write_valid = pixel_beat || high_pending || filling;
    write_lane  = pixel_beat ? beat_lane : lane;
    if (pixel_beat) begin
      write_addr = {beat, 1'b0};
      write_data = hist_tdata[15:0];
    end else if (high_pending) begin
      write_addr = high_addr;
      write_data = high_data;
    end else begin
      write_addr = fill_addr;
      write_data = 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_wr_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        hist_wr_valid[l] <= write_valid && write_lane == 3'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (write_valid && write_lane == 3'(l)) begin
        hist_wr_slot[l] <= pixel_beat ? beat_slot : slot;
        hist_wr_addr[l] <= write_addr;
        hist_wr_data[l] <= write_data;
      end
    end
  end

  // ---------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------

  assign loading = pixel_open || claim_valid || high_pending || filling;

  // contracts
  assert property (@(posedge clk) disable iff (!rst_n)
    !(pixel_beat && (high_pending || filling)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(slot_release && !slot_used[release_id][slot_release_slot]));

endmodule
