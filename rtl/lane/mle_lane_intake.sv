// =============================================================================
// mle_lane_intake.sv  Dispatch beats into headers and photon buffers
// =============================================================================

module mle_lane_intake (
  input  logic        clk,
  input  logic        rst_n,

  // Registered dispatch port
  input  logic        disp_valid,
  input  logic        disp_sop,
  input  logic        disp_last,
  input  logic [63:0] disp_data,

  // Buffer freed by the pixel that used it
  input  logic        release_valid,
  input  logic        release_buffer,

  // Buffer state
  output logic [1:0]  occupied,
  output logic [1:0]  header_valid,
  output logic [1:0]  filled,
  output logic [63:0] header0_buf0,
  output logic [63:0] header1_buf0,
  output logic [63:0] header0_buf1,
  output logic [63:0] header1_buf1,

  // Time-bin sum of the peak window's photons
  output logic [1:0]  window_valid,
  output logic [20:0] window_sum_buf0,
  output logic [20:0] window_sum_buf1,

  // Photon buffer write port
  output logic [1:0]  write_ce,
  output logic [6:0]  write_addr,
  output logic [63:0] write_data
);

  logic       fill_buffer;
  logic       photon_phase;
  logic       header1_next;
  logic       photon_beat;

  assign photon_beat = disp_valid & ~disp_sop & photon_phase;

  // Write port straight from the dispatch registers
  assign write_ce   = {photon_beat & fill_buffer, photon_beat & ~fill_buffer};
  assign write_data = disp_data;

  // Beat sequence: header word 0 (sop), header word 1, photon words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buffer  <= 1'b0;
      photon_phase <= 1'b0;
      header1_next <= 1'b0;
      write_addr   <= '0;
    end
    else if (disp_valid) begin
      if (disp_sop) begin
        header1_next <= 1'b1;
        photon_phase <= 1'b0;
        write_addr   <= '0;
      end
      else if (header1_next) begin
        header1_next <= 1'b0;
        photon_phase <= 1'b1;
      end
      else begin
        write_addr <= write_addr + 1'b1;
      end
      if (disp_last) begin
        fill_buffer <= ~fill_buffer;
      end
    end
  end

  // Header registers
  always_ff @(posedge clk) begin
    if (disp_valid && disp_sop) begin
      if (fill_buffer) begin
        header0_buf1 <= disp_data;
      end
      else begin
        header0_buf0 <= disp_data;
      end
    end
    if (disp_valid && !disp_sop && header1_next) begin
      if (fill_buffer) begin
        header1_buf1 <= disp_data;
      end
      else begin
        header1_buf0 <= disp_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window sum: time bins of the kept photons in coarse bins P - 1 to P + 1
  // ---------------------------------------------------------------------------

  logic [5:0]  window_first;
  logic [5:0]  window_last;
  logic [1:0]  last_records;

  always_ff @(posedge clk) begin
    if (disp_valid && disp_sop) begin
      window_first <= (disp_data[5:0] == 6'd0) ? 6'd0 : disp_data[5:0] - 6'd1;
      window_last  <= (disp_data[5:0] == 6'd63) ? 6'd63 : disp_data[5:0] + 6'd1;
      last_records <= disp_data[37:36];
    end
  end

  // The records of the last word beyond the photon count are padding
  logic [3:0]       record_kept;
  logic [3:0][11:0] window_bin;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      record_kept[i] = ~disp_last | (last_records == 2'd0) | (2'(i) < last_records);
      if (photon_beat && record_kept[i]
          && (disp_data[16*i+6 +: 6] >= window_first) && (disp_data[16*i+6 +: 6] <= window_last)) begin
        window_bin[i] = disp_data[16*i +: 12];
      end
      else begin
        window_bin[i] = '0;
      end
    end
  end

  // Three stages: selected bins, their sum, the accumulation
  logic [3:0][11:0] bin_q;
  logic [13:0]      word_sum;
  logic             photon_q;
  logic             photon_qq;
  logic             end_q;
  logic             end_qq;
  logic             buffer_q;
  logic             buffer_qq;

  always_ff @(posedge clk) begin
    bin_q     <= window_bin;
    word_sum  <= 14'(bin_q[0]) + 14'(bin_q[1]) + 14'(bin_q[2]) + 14'(bin_q[3]);
    buffer_q  <= fill_buffer;
    buffer_qq <= buffer_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      photon_q  <= 1'b0;
      photon_qq <= 1'b0;
      end_q     <= 1'b0;
      end_qq    <= 1'b0;
    end
    else begin
      photon_q  <= photon_beat;
      photon_qq <= photon_q;
      end_q     <= disp_valid & disp_last;
      end_qq    <= end_q;
    end
  end

  always_ff @(posedge clk) begin
    if (disp_valid && disp_sop && !fill_buffer) begin
      window_sum_buf0 <= '0;
    end
    else if (photon_qq && !buffer_qq) begin
      window_sum_buf0 <= window_sum_buf0 + 21'(word_sum);
    end
    if (disp_valid && disp_sop && fill_buffer) begin
      window_sum_buf1 <= '0;
    end
    else if (photon_qq && buffer_qq) begin
      window_sum_buf1 <= window_sum_buf1 + 21'(word_sum);
    end
  end

  // Buffer state flags
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic this_fill;
    logic this_release;

    assign this_fill    = disp_valid & (fill_buffer == b[0]);
    assign this_release = release_valid & (release_buffer == b[0]);

    always_ff @(posedge clk) begin
      if (!rst_n || this_release) begin
        occupied[b]     <= 1'b0;
        header_valid[b] <= 1'b0;
        filled[b]       <= 1'b0;
        window_valid[b] <= 1'b0;
      end
      else begin
        if (this_fill && disp_sop) begin
          occupied[b] <= 1'b1;
        end
        if (this_fill && !disp_sop && header1_next) begin
          header_valid[b] <= 1'b1;
        end
        if (this_fill && disp_last) begin
          filled[b] <= 1'b1;
        end
        if (end_qq && (buffer_qq == b[0])) begin
          window_valid[b] <= 1'b1;
        end
      end
    end
  end

endmodule
