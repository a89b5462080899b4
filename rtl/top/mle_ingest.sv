// =============================================================================
// mle_ingest.sv  Photon stream ingest and word packing
// =============================================================================

module mle_ingest (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_scan_en,
  input  logic        test_mbist_en,

  // Photon stream
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // Core configuration copy
  input  logic        cfg_valid,
  input  logic        cfg_run,
  input  logic [7:0]  cfg_dead_time,
  input  logic [11:0] cfg_step_limit,

  // Burst buffer
  input  logic [9:0]  burst_read_ptr,
  output logic        burst_write_valid,
  output logic [8:0]  burst_write_addr,
  output logic [63:0] burst_write_data,

  // Pixel queue slot returned by the dispatcher
  input  logic        pixel_pop,

  // Histogram increments
  output logic [3:0]  hist_inc_valid,
  output logic [23:0] hist_inc_bin,
  output logic        hist_last,

  // Pixel totals, held from the pixel's last beat to the next pixel's
  output logic [9:0]  pixel_count,
  output logic [15:0] pixel_shots,
  output logic        pixel_overflow,
  output logic [7:0]  pixel_seq,
  output logic [7:0]  pixel_dead_time,
  output logic [11:0] pixel_step_limit,

  output logic        ingest_idle
);

  // ---------------------------------------------------------------------------
  // Stream handshake
  // ---------------------------------------------------------------------------

  // Pixel ends are spaced at least nine cycles apart, so the snapshot bank
  // and every finalize stage register hold one pixel for nine cycles.
  localparam logic [3:0] PIXEL_GAP   = 4'd8;
  localparam logic [9:0] BURST_LIMIT = 10'd508;

  logic        tready_q;
  logic        tready_d;
  logic        accept;
  logic        last_accept;
  logic        mid_pixel_q;
  logic        mid_pixel_d;
  logic [3:0]  gap_q;
  logic [3:0]  gap_d;
  logic [2:0]  pending_q;
  logic [2:0]  pending_d;
  logic [9:0]  wr_ptr_q;
  logic [9:0]  burst_used;

  // The reset synchronizer output drops tready on the edge at which reset
  // asserts, before the synchronous reset of tready_q can act. The BIST pin
  // drops it at once, because the pin may rise while the clocks are stopped.
  // A first beat also needs RUN in the current configuration copy, whose D
  // and step limit the header takes at the same edge, because tready_q was
  // formed from the copy of the cycle before.
  assign s_axis_tready = tready_q & rst_n & ~test_mbist_en & (cfg_run | mid_pixel_q);
  assign accept        = s_axis_tvalid & s_axis_tready;
  assign last_accept   = accept & s_axis_tlast;

  assign mid_pixel_d = accept ? ~s_axis_tlast : mid_pixel_q;
  assign gap_d       = last_accept ? PIXEL_GAP : ((gap_q != 4'd0) ? gap_q - 4'd1 : 4'd0);
  assign pending_d   = pending_q + {2'd0, last_accept} - {2'd0, pixel_pop};
  assign burst_used  = wr_ptr_q - burst_read_ptr;

  // Up to three accepted words are not yet counted in wr_ptr_q. The stream
  // inputs arrive late, so they only select between two precomputed values.
  logic ready_common;
  logic ready_between;

  assign ready_common  = cfg_valid
                       & ~test_mbist_en
                       & ((pending_q - {2'd0, pixel_pop}) < 3'd4)
                       & (burst_used <= BURST_LIMIT);
  assign ready_between = ready_common
                       & (cfg_run | mid_pixel_q)
                       & (gap_q <= 4'd1);
  assign tready_d      = accept ? (~s_axis_tlast & ready_common) : ready_between;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tready_q    <= 1'b0;
      mid_pixel_q <= 1'b0;
      gap_q       <= 4'd0;
      pending_q   <= 3'd0;
    end
    else begin
      tready_q    <= tready_d;
      mid_pixel_q <= mid_pixel_d;
      gap_q       <= gap_d;
      pending_q   <= pending_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  // The beat register has a gate of its own on the accept, so the late
  // stream inputs drive one gate enable instead of 70 load enables.
  logic beat_valid_q;
  logic flush_q;
  logic beat_clk;
  logic ingest_enable;
  logic ingest_clk;

  assign ingest_enable = beat_valid_q | flush_q | ~rst_n;

  mle_clock_gate u_beat_gate (
    .CLK  (core_clk),
    .ENA  (accept),
    .SE   (test_scan_en),
    .GCLK (beat_clk)
  );

  mle_clock_gate u_ingest_gate (
    .CLK  (core_clk),
    .ENA  (ingest_enable),
    .SE   (test_scan_en),
    .GCLK (ingest_clk)
  );

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------

  logic [63:0] beat_data_q;
  logic [3:0]  beat_present_q;
  logic        beat_last_q;
  logic [7:0]  first_dead_time_q;
  logic [11:0] first_step_limit_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end
    else begin
      beat_valid_q <= accept;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_data_q    <= s_axis_tdata;
    beat_present_q <= {s_axis_tkeep[6], s_axis_tkeep[4], s_axis_tkeep[2], s_axis_tkeep[0]};
    beat_last_q    <= s_axis_tlast;
    if (!mid_pixel_q) begin
      first_dead_time_q  <= cfg_dead_time;
      first_step_limit_q <= cfg_step_limit;
    end
  end

  // ---------------------------------------------------------------------------
  // Record decode
  // ---------------------------------------------------------------------------

  logic [3:0][15:0] record;
  logic [3:0]       start_of_shot;
  logic [3:0]       photon;
  logic [3:0][1:0]  position;
  logic [2:0]       photons_in;
  logic [2:0]       shots_in;
  logic [2:0]       room_q;
  logic [3:0]       kept;
  logic [2:0]       kept_count;
  logic             dropped;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      record[i]        = beat_data_q[16*i +: 16];
      start_of_shot[i] = beat_valid_q & beat_present_q[i] & record[i][15];
      photon[i]        = beat_valid_q & beat_present_q[i] & ~record[i][14];
    end
  end

  // Position of each photon among the beat's photons
  assign position[0] = 2'd0;
  assign position[1] = {1'b0, photon[0]};
  assign position[2] = {1'b0, photon[0]} + {1'b0, photon[1]};
  assign position[3] = {1'b0, photon[0]} + {1'b0, photon[1]} + {1'b0, photon[2]};

  assign photons_in = {1'b0, position[3]} + {2'd0, photon[3]};
  assign shots_in   = {2'd0, start_of_shot[0]} + {2'd0, start_of_shot[1]}
                    + {2'd0, start_of_shot[2]} + {2'd0, start_of_shot[3]};

  // Photon limit of the pixel
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      kept[i] = photon[i] & ({1'b0, position[i]} < room_q);
    end
  end

  assign kept_count = (photons_in < room_q) ? photons_in : room_q;
  assign dropped    = (photons_in > room_q);

  // ---------------------------------------------------------------------------
  // Word packing
  // ---------------------------------------------------------------------------

  logic [2:0][15:0] leftover_q;
  logic [1:0]       leftover_count_q;
  logic [6:0][15:0] slot;
  logic [2:0]       total;
  logic             total_full;
  logic             pixel_end;
  logic             emit;
  logic [1:0]       remainder;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      slot[j] = 16'd0;
      if (j < 3 && j < int'(leftover_count_q)) begin
        slot[j] = leftover_q[j];
      end
      for (int i = 0; i < 4; i++) begin
        if (kept[i] && (int'(leftover_count_q) + int'(position[i]) == j)) begin
          slot[j] = slot[j] | record[i];
        end
      end
    end
  end

  assign total      = {1'b0, leftover_count_q} + kept_count;
  assign total_full = (total >= 3'd4);
  assign pixel_end  = (beat_valid_q & beat_last_q) | flush_q;
  assign emit       = total_full | (pixel_end & (total != 3'd0));
  assign remainder  = total_full ? 2'(total - 3'd4) : (pixel_end ? 2'd0 : total[1:0]);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flush_q           <= 1'b0;
      burst_write_valid <= 1'b0;
      hist_inc_valid    <= 4'd0;
      hist_last         <= 1'b0;
    end
    else begin
      flush_q           <= beat_valid_q & beat_last_q & total_full & (total != 3'd4);
      burst_write_valid <= emit;
      hist_inc_valid    <= kept;
      hist_last         <= beat_valid_q & beat_last_q;
    end
  end

  always_ff @(posedge ingest_clk) begin
    if (!rst_n) begin
      leftover_count_q <= 2'd0;
      wr_ptr_q         <= 10'd0;
    end
    else if (beat_valid_q || flush_q) begin
      leftover_count_q <= remainder;
      wr_ptr_q         <= wr_ptr_q + {9'd0, emit};
    end
  end

  always_ff @(posedge ingest_clk) begin
    if (beat_valid_q || flush_q) begin
      leftover_q       <= total_full ? slot[6:4] : slot[2:0];
      burst_write_addr <= wr_ptr_q[8:0];
      burst_write_data <= {slot[3], slot[2], slot[1], slot[0]};
      for (int i = 0; i < 4; i++) begin
        hist_inc_bin[6*i +: 6] <= record[i][11:6];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel totals
  // ---------------------------------------------------------------------------

  logic [9:0]  count_q;
  logic [9:0]  count_d;
  logic [9:0]  room_left;
  logic [15:0] shots_q;
  logic [16:0] shots_sum;
  logic [15:0] shots_d;
  logic        overflow_q;
  logic [7:0]  seq_q;

  assign count_d   = count_q + {7'd0, kept_count};
  assign room_left = 10'd512 - count_d;
  assign shots_sum = {1'b0, shots_q} + {14'd0, shots_in};
  assign shots_d   = shots_sum[16] ? 16'hFFFF : shots_sum[15:0];

  always_ff @(posedge ingest_clk) begin
    if (!rst_n) begin
      count_q    <= 10'd0;
      room_q     <= 3'd4;
      shots_q    <= 16'd0;
      overflow_q <= 1'b0;
      seq_q      <= 8'd0;
    end
    else if (beat_valid_q) begin
      if (beat_last_q) begin
        count_q    <= 10'd0;
        room_q     <= 3'd4;
        shots_q    <= 16'd0;
        overflow_q <= 1'b0;
        seq_q      <= seq_q + 8'd1;
      end
      else begin
        count_q    <= count_d;
        room_q     <= (room_left < 10'd4) ? room_left[2:0] : 3'd4;
        shots_q    <= shots_d;
        overflow_q <= overflow_q | dropped;
      end
    end
  end

  always_ff @(posedge ingest_clk) begin
    if (beat_valid_q && beat_last_q) begin
      pixel_count      <= count_d;
      pixel_shots      <= shots_d;
      pixel_overflow   <= overflow_q | dropped;
      pixel_seq        <= seq_q;
      pixel_dead_time  <= first_dead_time_q;
      pixel_step_limit <= first_step_limit_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------

  assign ingest_idle = ~tready_q
                     & ~mid_pixel_q
                     & ~beat_valid_q
                     & ~flush_q
                     & ~burst_write_valid
                     & (pending_q == 3'd0);

endmodule
