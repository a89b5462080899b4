// =============================================================================
// mle_lane.sv  Estimator lane partition
// =============================================================================

module mle_lane
  import mle_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  cfg_lane_index,

  // Pixel dispatch
  input  logic        disp_wake,
  input  logic        disp_valid,
  input  logic        disp_sop,
  input  logic        disp_last,
  input  logic [63:0] disp_data,

  // Pulse-table write
  input  logic        tbl_wake,
  input  logic        tbl_valid,
  input  logic [7:0]  tbl_addr,
  input  logic [63:0] tbl_data,

  // Result and status
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        stat_buf_release,
  output logic        stat_busy,
  output logic        stat_mbist_done,
  output logic [3:0]  stat_mbist_fail,

  // Test
  input  logic        test_scan_en,
  input  logic        test_mbist_en,
  input  logic [7:0]  test_scan_in,
  output logic [7:0]  test_scan_out
);

  localparam int W      = MUL_WIDTH;
  localparam int DIGITS = (W + 1) / 2;

  // ---------------------------------------------------------------------------
  // Reset, root clock gate and its enable
  // ---------------------------------------------------------------------------

  logic lane_clk;
  logic rst_n;
  logic gate_enable;
  logic gate_hold;

  // Both flops sit on the ungated clock next to the gate. The enable resets
  // to open, so the lane's synchronous resets always see an edge.
  always_ff @(posedge core_clk) begin
    rst_n       <= core_rst_n;
    gate_enable <= ~core_rst_n | ~rst_n | test_mbist_en | disp_wake | tbl_wake | gate_hold;
  end

  mle_clock_gate u_clock_gate (
    .CLK  (core_clk),
    .ENA  (gate_enable),
    .SE   (test_scan_en),
    .GCLK (lane_clk)
  );

  // Scan chains are stitched in the layout
  assign test_scan_out = '0;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic        disp_valid_q;
  logic        disp_sop_q;
  logic        disp_last_q;
  logic [63:0] disp_data_q;
  logic        tbl_valid_q;
  logic [7:0]  tbl_addr_q;
  logic [63:0] tbl_data_q;
  logic [1:0]  lane_index_q;
  logic        mbist_q;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      disp_valid_q <= 1'b0;
      tbl_valid_q  <= 1'b0;
      mbist_q      <= 1'b0;
    end
    else begin
      disp_valid_q <= disp_valid;
      tbl_valid_q  <= tbl_valid;
      mbist_q      <= test_mbist_en;
    end
  end

  always_ff @(posedge lane_clk) begin
    disp_sop_q   <= disp_sop;
    disp_last_q  <= disp_last;
    disp_data_q  <= disp_data;
    tbl_addr_q   <= tbl_addr;
    tbl_data_q   <= tbl_data;
    lane_index_q <= cfg_lane_index;
  end

  // Memory BIST owns the SRAMs and the dispatch port is ignored
  logic dispatch_beat;
  logic table_write;

  assign dispatch_beat = disp_valid_q & ~mbist_q;
  assign table_write   = tbl_valid_q & ~mbist_q;

  // ---------------------------------------------------------------------------
  // Dispatch intake
  // ---------------------------------------------------------------------------

  logic [1:0]  occupied;
  logic [1:0]  header_valid;
  logic [1:0]  filled;
  logic [63:0] header0_buf0;
  logic [63:0] header1_buf0;
  logic [63:0] header0_buf1;
  logic [63:0] header1_buf1;
  logic [1:0]  window_valid;
  logic [20:0] window_sum_buf0;
  logic [20:0] window_sum_buf1;
  logic [1:0]  write_ce;
  logic [6:0]  write_addr;
  logic [63:0] write_data;
  logic        release_valid;
  logic        release_buffer;

  mle_lane_intake u_intake (
    .clk             (lane_clk),
    .rst_n           (rst_n),
    .disp_valid      (dispatch_beat),
    .disp_sop        (disp_sop_q),
    .disp_last       (disp_last_q),
    .disp_data       (disp_data_q),
    .release_valid   (release_valid),
    .release_buffer  (release_buffer),
    .occupied        (occupied),
    .header_valid    (header_valid),
    .filled          (filled),
    .header0_buf0    (header0_buf0),
    .header1_buf0    (header1_buf0),
    .header0_buf1    (header0_buf1),
    .header1_buf1    (header1_buf1),
    .window_valid    (window_valid),
    .window_sum_buf0 (window_sum_buf0),
    .window_sum_buf1 (window_sum_buf1),
    .write_ce        (write_ce),
    .write_addr      (write_addr),
    .write_data      (write_data)
  );

  // ---------------------------------------------------------------------------
  // Pixel setup
  // ---------------------------------------------------------------------------

  logic         setup_take;
  logic         setup_ready;
  logic [19:0]  setup_tau0;
  logic [35:0]  setup_signal_level;
  logic [W-1:0] setup_rho;
  logic         setup_low_signal;

  mle_lane_setup #(
    .W (W)
  ) u_setup (
    .clk             (lane_clk),
    .rst_n           (rst_n),
    .header_valid    (header_valid),
    .header0_buf0    (header0_buf0),
    .header1_buf0    (header1_buf0),
    .header0_buf1    (header0_buf1),
    .header1_buf1    (header1_buf1),
    .window_valid    (window_valid),
    .window_sum_buf0 (window_sum_buf0),
    .window_sum_buf1 (window_sum_buf1),
    .take            (setup_take),
    .ready           (setup_ready),
    .tau0            (setup_tau0),
    .signal_level    (setup_signal_level),
    .rho             (setup_rho),
    .low_signal      (setup_low_signal)
  );

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic        pixel_start;
  logic        pass_load;
  logic [4:0]  turn_count;
  logic        accumulator_clear;
  logic [7:0]  dead_time;
  logic [11:0] step_limit;
  logic [9:0]  photon_count;
  logic [19:0] tau;
  logic [15:0] signal_photons;
  logic        clamp_flag;
  logic        curvature_flag;
  logic [1:0]  read_ce;
  logic [6:0]  read_addr;
  logic        read_buffer;
  logic        word_load;
  logic        photon_valid;
  logic [1:0]  photon_slot;

  mle_lane_control u_control (
    .clk               (lane_clk),
    .core_rst_n        (core_rst_n),
    .rst_n             (rst_n),
    .lane_index        (lane_index_q),
    .filled            (filled),
    .header0_buf0      (header0_buf0),
    .header1_buf0      (header1_buf0),
    .header0_buf1      (header0_buf1),
    .header1_buf1      (header1_buf1),
    .setup_ready       (setup_ready),
    .setup_low_signal  (setup_low_signal),
    .setup_take        (setup_take),
    .pixel_start       (pixel_start),
    .pass_load         (pass_load),
    .turn_count        (turn_count),
    .accumulator_clear (accumulator_clear),
    .dead_time         (dead_time),
    .step_limit        (step_limit),
    .photon_count      (photon_count),
    .tau               (tau),
    .signal_photons    (signal_photons),
    .clamp_flag        (clamp_flag),
    .curvature_flag    (curvature_flag),
    .read_ce           (read_ce),
    .read_addr         (read_addr),
    .read_buffer       (read_buffer),
    .word_load         (word_load),
    .photon_valid      (photon_valid),
    .photon_slot       (photon_slot),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .release_valid     (release_valid),
    .release_buffer    (release_buffer)
  );

  assign stat_buf_release = release_valid;

  // ---------------------------------------------------------------------------
  // Photon buffers
  // ---------------------------------------------------------------------------

  logic [63:0] buf0_rd_data;
  logic [63:0] buf1_rd_data;
  logic [63:0] buf_rd_data;
  logic        buf0_bist_ce;
  logic        buf0_bist_we;
  logic [6:0]  buf0_bist_addr;
  logic [63:0] buf0_bist_wdata;
  logic        buf1_bist_ce;
  logic        buf1_bist_we;
  logic [6:0]  buf1_bist_addr;
  logic [63:0] buf1_bist_wdata;

  mle_sram_128x64 u_photon_buf0 (
    .clk          (lane_clk),
    .test_scan_en (test_scan_en),
    .func_ce      (write_ce[0] | read_ce[0]),
    .func_we      (write_ce[0]),
    .func_addr    (write_ce[0] ? write_addr : read_addr),
    .func_wdata   (write_data),
    .bist_sel     (mbist_q),
    .bist_ce      (buf0_bist_ce),
    .bist_we      (buf0_bist_we),
    .bist_addr    (buf0_bist_addr),
    .bist_wdata   (buf0_bist_wdata),
    .rd_data      (buf0_rd_data)
  );

  mle_sram_128x64 u_photon_buf1 (
    .clk          (lane_clk),
    .test_scan_en (test_scan_en),
    .func_ce      (write_ce[1] | read_ce[1]),
    .func_we      (write_ce[1]),
    .func_addr    (write_ce[1] ? write_addr : read_addr),
    .func_wdata   (write_data),
    .bist_sel     (mbist_q),
    .bist_ce      (buf1_bist_ce),
    .bist_we      (buf1_bist_we),
    .bist_addr    (buf1_bist_addr),
    .bist_wdata   (buf1_bist_wdata),
    .rd_data      (buf1_rd_data)
  );

  assign buf_rd_data = read_buffer ? buf1_rd_data : buf0_rd_data;

  // ---------------------------------------------------------------------------
  // Pulse tables, written together
  // ---------------------------------------------------------------------------

  logic        table_a_ce;
  logic [7:0]  table_a_addr;
  logic [63:0] table_a_rd_data;
  logic        table_b_ce;
  logic [7:0]  table_b_addr;
  logic [63:0] table_b_rd_data;
  logic        table_a_bist_ce;
  logic        table_a_bist_we;
  logic [7:0]  table_a_bist_addr;
  logic [63:0] table_a_bist_wdata;
  logic        table_b_bist_ce;
  logic        table_b_bist_we;
  logic [7:0]  table_b_bist_addr;
  logic [63:0] table_b_bist_wdata;

  mle_sram_256x64 u_pulse_table_a (
    .clk          (lane_clk),
    .test_scan_en (test_scan_en),
    .func_ce      (table_write | table_a_ce),
    .func_we      (table_write),
    .func_addr    (table_write ? tbl_addr_q : table_a_addr),
    .func_wdata   (tbl_data_q),
    .bist_sel     (mbist_q),
    .bist_ce      (table_a_bist_ce),
    .bist_we      (table_a_bist_we),
    .bist_addr    (table_a_bist_addr),
    .bist_wdata   (table_a_bist_wdata),
    .rd_data      (table_a_rd_data)
  );

  mle_sram_256x64 u_pulse_table_b (
    .clk          (lane_clk),
    .test_scan_en (test_scan_en),
    .func_ce      (table_write | table_b_ce),
    .func_we      (table_write),
    .func_addr    (table_write ? tbl_addr_q : table_b_addr),
    .func_wdata   (tbl_data_q),
    .bist_sel     (mbist_q),
    .bist_ce      (table_b_bist_ce),
    .bist_we      (table_b_bist_we),
    .bist_addr    (table_b_bist_addr),
    .bist_wdata   (table_b_bist_wdata),
    .rd_data      (table_b_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Photon pipeline and Newton step
  // ---------------------------------------------------------------------------

  logic signed [13:0] base_a;
  logic signed [13:0] base_b;
  logic [W-1:0]       rho_w;
  logic [1:0][3*DIGITS-1:0] m1_digits;
  logic [1:0][3*DIGITS-1:0] m2_digits;
  logic               m1_newton;
  logic               m2_newton;
  logic               m1_select;
  logic               m2_select;
  logic               m4_select;
  logic               recip_select;
  logic [W-1:0]       norm_a_next;
  logic [W-1:0]       norm_b_next;
  logic [2*W-1:0]     m1_product;
  logic [2*W-1:0]     m2_product;
  logic [2*W-1:0]     m4_product;
  logic [47:0]        term_r;
  logic [47:0]        term_sg;
  logic [47:0]        term_sc;
  logic [47:0]        term_bh;
  logic [47:0]        term_bd;
  logic [47:0]        term_bc;
  logic [47:0]        sum_r;
  logic [47:0]        sum_sg;
  logic [47:0]        sum_sc;
  logic [47:0]        sum_bh;
  logic [47:0]        sum_bd;
  logic [47:0]        sum_bc;

  mle_photon_pipe #(
    .W (W)
  ) u_photon_pipe (
    .clk             (lane_clk),
    .core_rst_n      (core_rst_n),
    .rst_n           (rst_n),
    .word_load       (word_load),
    .word_data       (buf_rd_data),
    .photon_valid    (photon_valid),
    .photon_slot     (photon_slot),
    .base_a          (base_a),
    .base_b          (base_b),
    .rho_w           (rho_w),
    .table_a_ce      (table_a_ce),
    .table_a_addr    (table_a_addr),
    .table_a_data    (table_a_rd_data),
    .table_b_ce      (table_b_ce),
    .table_b_addr    (table_b_addr),
    .table_b_data    (table_b_rd_data),
    .m1_digits       (m1_digits),
    .m2_digits       (m2_digits),
    .m1_newton       (m1_newton),
    .m2_newton       (m2_newton),
    .m1_select       (m1_select),
    .m2_select       (m2_select),
    .m4_select       (m4_select),
    .recip_select    (recip_select),
    .norm_a_next     (norm_a_next),
    .norm_b_next     (norm_b_next),
    .m1_product      (m1_product),
    .m2_product      (m2_product),
    .m4_product      (m4_product),
    .term_r          (term_r),
    .term_sg         (term_sg),
    .term_sc         (term_sc),
    .term_bh         (term_bh),
    .term_bd         (term_bd),
    .term_bc         (term_bc)
  );

  mle_accumulator u_acc_r  (.clk (lane_clk), .clear (accumulator_clear), .term (term_r),  .sum (sum_r));
  mle_accumulator u_acc_sg (.clk (lane_clk), .clear (accumulator_clear), .term (term_sg), .sum (sum_sg));
  mle_accumulator u_acc_sc (.clk (lane_clk), .clear (accumulator_clear), .term (term_sc), .sum (sum_sc));
  mle_accumulator u_acc_bh (.clk (lane_clk), .clear (accumulator_clear), .term (term_bh), .sum (sum_bh));
  mle_accumulator u_acc_bd (.clk (lane_clk), .clear (accumulator_clear), .term (term_bd), .sum (sum_bd));
  mle_accumulator u_acc_bc (.clk (lane_clk), .clear (accumulator_clear), .term (term_bc), .sum (sum_bc));

  mle_newton #(
    .W (W)
  ) u_newton (
    .clk             (lane_clk),
    .turn_count      (turn_count),
    .pixel_start     (pixel_start),
    .pass_load       (pass_load),
    .tau0            (setup_tau0),
    .signal_level    (setup_signal_level),
    .rho_in          (setup_rho),
    .dead_time       (dead_time),
    .step_limit      (step_limit),
    .photon_count    (photon_count),
    .sum_r           (sum_r),
    .sum_sg          (sum_sg),
    .sum_sc          (sum_sc),
    .sum_bh          (sum_bh),
    .sum_bd          (sum_bd),
    .sum_bc          (sum_bc),
    .m1_digits       (m1_digits),
    .m2_digits       (m2_digits),
    .m1_newton       (m1_newton),
    .m2_newton       (m2_newton),
    .m1_select       (m1_select),
    .m2_select       (m2_select),
    .m4_select       (m4_select),
    .recip_select    (recip_select),
    .norm_a_next     (norm_a_next),
    .norm_b_next     (norm_b_next),
    .m1_product      (m1_product),
    .m2_product      (m2_product),
    .m4_product      (m4_product),
    .base_a          (base_a),
    .base_b          (base_b),
    .rho_w           (rho_w),
    .tau             (tau),
    .signal_photons  (signal_photons),
    .clamp_flag      (clamp_flag),
    .curvature_flag  (curvature_flag)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST, one engine for each SRAM
  // ---------------------------------------------------------------------------

  logic [3:0] bist_done;
  logic [3:0] bist_fail;

  mle_mbist_engine #(
    .ADDR_WIDTH (7)
  ) u_bist_buf0 (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .enable     (mbist_q),
    .bist_ce    (buf0_bist_ce),
    .bist_we    (buf0_bist_we),
    .bist_addr  (buf0_bist_addr),
    .bist_wdata (buf0_bist_wdata),
    .rd_data    (buf0_rd_data),
    .done       (bist_done[0]),
    .fail       (bist_fail[0])
  );

  mle_mbist_engine #(
    .ADDR_WIDTH (7)
  ) u_bist_buf1 (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .enable     (mbist_q),
    .bist_ce    (buf1_bist_ce),
    .bist_we    (buf1_bist_we),
    .bist_addr  (buf1_bist_addr),
    .bist_wdata (buf1_bist_wdata),
    .rd_data    (buf1_rd_data),
    .done       (bist_done[1]),
    .fail       (bist_fail[1])
  );

  mle_mbist_engine #(
    .ADDR_WIDTH (8)
  ) u_bist_table_a (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .enable     (mbist_q),
    .bist_ce    (table_a_bist_ce),
    .bist_we    (table_a_bist_we),
    .bist_addr  (table_a_bist_addr),
    .bist_wdata (table_a_bist_wdata),
    .rd_data    (table_a_rd_data),
    .done       (bist_done[2]),
    .fail       (bist_fail[2])
  );

  mle_mbist_engine #(
    .ADDR_WIDTH (8)
  ) u_bist_table_b (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .enable     (mbist_q),
    .bist_ce    (table_b_bist_ce),
    .bist_we    (table_b_bist_we),
    .bist_addr  (table_b_bist_addr),
    .bist_wdata (table_b_bist_wdata),
    .rd_data    (table_b_rd_data),
    .done       (bist_done[3]),
    .fail       (bist_fail[3])
  );

  // ---------------------------------------------------------------------------
  // Status outputs and gate hold
  // ---------------------------------------------------------------------------

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      stat_busy       <= 1'b0;
      stat_mbist_done <= 1'b0;
      stat_mbist_fail <= '0;
    end
    else begin
      stat_busy       <= |occupied;
      stat_mbist_done <= &bist_done;
      stat_mbist_fail <= bist_fail;
    end
  end

  assign gate_hold = (|occupied) | stat_busy | res_valid | release_valid;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // No SRAM is enabled on a cycle without a write or a read whose data is
  // used. A photon buffer read lies within the pixel's words of a filled
  // buffer and loads the photon word register in the next cycle. A table read
  // follows a valid photon (the photon pipeline checks its address range),
  // and never meets a table write. BIST accesses are the March C- reads and
  // writes of the engines, which compare every word that they read.
  //
  // Every assertion is disabled by the reset pin as well as by its register,
  // because the register is random until the first edge after power-up, and
  // a look-back counts only when the lane was out of reset over its window.
  logic [7:0] last_word;

  assign last_word = 8'((photon_count - 10'd1) >> 2);

  a_buffer0_read: assert property (
    @(posedge lane_clk) disable iff (!core_rst_n || !rst_n)
    read_ce[0] && !mbist_q && !test_scan_en
    |-> !write_ce[0] && filled[0] && !read_buffer && (photon_count != '0) && ({1'b0, read_addr} <= last_word)
  );

  a_buffer0_used: assert property (
    @(posedge lane_clk) disable iff (!core_rst_n || !rst_n)
    read_ce[0] && !mbist_q && !test_scan_en |=> word_load
  );

  a_buffer1_read: assert property (
    @(posedge lane_clk) disable iff (!core_rst_n || !rst_n)
    read_ce[1] && !mbist_q && !test_scan_en
    |-> !write_ce[1] && filled[1] && read_buffer && (photon_count != '0) && ({1'b0, read_addr} <= last_word)
  );

  a_buffer1_used: assert property (
    @(posedge lane_clk) disable iff (!core_rst_n || !rst_n)
    read_ce[1] && !mbist_q && !test_scan_en |=> word_load
  );

  a_table_a_read: assert property (
    @(posedge lane_clk) disable iff (!core_rst_n || !rst_n)
    table_a_ce && !mbist_q && !test_scan_en && $past(rst_n) |-> !table_write && $past(photon_valid)
  );

  a_table_b_read: assert property (
    @(posedge lane_clk) disable iff (!core_rst_n || !rst_n)
    table_b_ce && !mbist_q && !test_scan_en && $past(rst_n) |-> !table_write && $past(photon_valid)
  );

endmodule
