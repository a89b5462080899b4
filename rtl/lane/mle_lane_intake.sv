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
      end
      else if (this_fill) begin
        if (disp_sop) begin
          occupied[b] <= 1'b1;
        end
        if (!disp_sop && header1_next) begin
          header_valid[b] <= 1'b1;
        end
        if (disp_last) begin
          filled[b] <= 1'b1;
        end
      end
    end
  end

endmodule
