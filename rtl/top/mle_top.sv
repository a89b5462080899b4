// =============================================================================
// mle_top.sv  Range estimator top: spine and four lanes
// =============================================================================

module mle_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  // Photon stream
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // Result stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // Registers
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Test
  input  logic        test_scan_en,
  input  logic        test_mbist_en,
  input  logic [39:0] test_scan_in,
  output logic [39:0] test_scan_out,
  output logic        test_mbist_done,
  output logic        test_mbist_fail
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic       core_rst_sync_n;
  logic       fabric_rst_sync_n;
  logic       lane_reset_stage_q;
  logic [3:0] lane_rst_n_q;

  mle_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  mle_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .rst_n_out (fabric_rst_sync_n)
  );

  // Lanes leave reset two cycles after the spine. The pipeline flops are
  // asserted asynchronously with the spine's reset, so a lane's reset pin
  // falls at once and is never random after power-up. Like the synchronizers,
  // they have no scan twin and stay off the chains.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      lane_reset_stage_q <= 1'b0;
      lane_rst_n_q       <= '0;
    end
    else begin
      lane_reset_stage_q <= 1'b1;
      lane_rst_n_q       <= {4{lane_reset_stage_q}};
    end
  end

  // ---------------------------------------------------------------------------
  // Lane signals
  // ---------------------------------------------------------------------------

  logic [3:0]       disp_wake;
  logic [3:0]       disp_valid;
  logic [3:0]       disp_sop;
  logic [3:0]       disp_last;
  logic [3:0][63:0] lane_data;
  logic [3:0]       tbl_wake;
  logic [3:0]       tbl_valid;
  logic [3:0][7:0]  tbl_addr;
  logic [3:0]       res_valid;
  logic [3:0][63:0] res_data;
  logic [3:0]       stat_buf_release;
  logic [3:0]       stat_busy;
  logic [3:0]       stat_mbist_done;
  logic [3:0][3:0]  stat_mbist_fail;
  logic [3:0][7:0]  lane_scan_out;

  // ---------------------------------------------------------------------------
  // Register block
  // ---------------------------------------------------------------------------

  logic        cfg_req;
  logic [20:0] cfg_data;
  logic        cfg_ack;
  logic        tbl_req;
  logic [7:0]  tbl_req_addr;
  logic [62:0] tbl_req_data;
  logic        tbl_ack;
  logic        tbl_accept;
  logic        stat_req;
  logic [57:0] stat_data;
  logic        stat_ack;

  logic        cfg_valid;
  logic        cfg_run;
  logic [7:0]  cfg_dead_time;
  logic [11:0] cfg_step_limit;
  logic        table_start;
  logic        table_issue;

  logic        ingest_idle;
  logic        dispatcher_idle;
  logic        lanes_free;
  logic [3:0]  lane_busy;
  logic        ring_empty;
  logic [31:0] result_count;
  logic [18:0] mbist_fail_bits;

  mle_reg_fabric u_reg_fabric (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .rst_n         (fabric_rst_sync_n),
    .core_rst_n    (core_rst_sync_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .cfg_req       (cfg_req),
    .cfg_data      (cfg_data),
    .cfg_ack       (cfg_ack),
    .tbl_req       (tbl_req),
    .tbl_addr      (tbl_req_addr),
    .tbl_data      (tbl_req_data),
    .tbl_ack       (tbl_ack),
    .tbl_accept    (tbl_accept),
    .stat_req      (stat_req),
    .stat_data     (stat_data),
    .stat_ack      (stat_ack)
  );

  mle_reg_core u_reg_core (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_scan_en    (test_scan_en),
    .test_mbist_en   (test_mbist_en),
    .fabric_rst_n    (fabric_rst_sync_n),
    .cfg_req         (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .cfg_valid       (cfg_valid),
    .cfg_run         (cfg_run),
    .cfg_dead_time   (cfg_dead_time),
    .cfg_step_limit  (cfg_step_limit),
    .tbl_req         (tbl_req),
    .tbl_ack         (tbl_ack),
    .tbl_accept      (tbl_accept),
    .table_start     (table_start),
    .table_issue     (table_issue),
    .ingest_idle     (ingest_idle),
    .dispatcher_idle (dispatcher_idle),
    .lanes_free      (lanes_free),
    .lane_busy       (lane_busy),
    .ring_empty      (ring_empty),
    .result_count    (result_count),
    .mbist_done      (test_mbist_done),
    .mbist_fail      (test_mbist_fail),
    .mbist_fail_bits (mbist_fail_bits),
    .stat_req        (stat_req),
    .stat_data       (stat_data),
    .stat_ack        (stat_ack)
  );

  // ---------------------------------------------------------------------------
  // Ingest and histogram
  // ---------------------------------------------------------------------------

  logic             burst_write_valid;
  logic [8:0]       burst_write_addr;
  logic [63:0]      burst_write_data;
  logic [9:0]       burst_read_ptr;
  logic             burst_read_request;
  logic             burst_read_grant;
  logic [63:0]      burst_read_data;
  logic             pixel_pop;
  logic [3:0]       hist_inc_valid;
  logic [23:0]      hist_inc_bin;
  logic             hist_last;
  logic [9:0]       pixel_count;
  logic [15:0]      pixel_shots;
  logic             pixel_overflow;
  logic [7:0]       pixel_seq;
  logic [7:0]       pixel_dead_time;
  logic [11:0]      pixel_step_limit;
  logic [63:0][9:0] snapshot;
  logic             snapshot_loaded;

  mle_ingest u_ingest (
    .core_clk          (core_clk),
    .rst_n             (core_rst_sync_n),
    .test_scan_en      (test_scan_en),
    .test_mbist_en     (test_mbist_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .cfg_valid         (cfg_valid),
    .cfg_run           (cfg_run),
    .cfg_dead_time     (cfg_dead_time),
    .cfg_step_limit    (cfg_step_limit),
    .burst_read_ptr    (burst_read_ptr),
    .burst_write_valid (burst_write_valid),
    .burst_write_addr  (burst_write_addr),
    .burst_write_data  (burst_write_data),
    .pixel_pop         (pixel_pop),
    .hist_inc_valid    (hist_inc_valid),
    .hist_inc_bin      (hist_inc_bin),
    .hist_last         (hist_last),
    .pixel_count       (pixel_count),
    .pixel_shots       (pixel_shots),
    .pixel_overflow    (pixel_overflow),
    .pixel_seq         (pixel_seq),
    .pixel_dead_time   (pixel_dead_time),
    .pixel_step_limit  (pixel_step_limit),
    .ingest_idle       (ingest_idle)
  );

  mle_coarse_hist u_coarse_hist (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_scan_en    (test_scan_en),
    .inc_valid       (hist_inc_valid),
    .inc_bin         (hist_inc_bin),
    .inc_last        (hist_last),
    .snapshot        (snapshot),
    .snapshot_loaded (snapshot_loaded)
  );

  // ---------------------------------------------------------------------------
  // Finalize and pixel queue
  // ---------------------------------------------------------------------------

  logic        header_valid;
  logic [62:0] header_word0;
  logic [39:0] header_word1;
  logic        head_valid;
  logic [62:0] head_word0;
  logic [39:0] head_word1;

  mle_hist_finalize u_hist_finalize (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_scan_en     (test_scan_en),
    .start            (snapshot_loaded),
    .snapshot         (snapshot),
    .pixel_count      (pixel_count),
    .pixel_shots      (pixel_shots),
    .pixel_overflow   (pixel_overflow),
    .pixel_seq        (pixel_seq),
    .pixel_dead_time  (pixel_dead_time),
    .pixel_step_limit (pixel_step_limit),
    .header_valid     (header_valid),
    .header_word0     (header_word0),
    .header_word1     (header_word1)
  );

  mle_pixel_queue u_pixel_queue (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_scan_en (test_scan_en),
    .push         (header_valid),
    .push_word0   (header_word0),
    .push_word1   (header_word1),
    .pop          (pixel_pop),
    .head_valid   (head_valid),
    .head_word0   (head_word0),
    .head_word1   (head_word1)
  );

  // ---------------------------------------------------------------------------
  // Burst buffer
  // ---------------------------------------------------------------------------

  logic [1:0]       burst_ce;
  logic [1:0]       burst_we;
  logic [1:0][7:0]  burst_addr;
  logic [63:0]      burst_wdata;
  logic [1:0][63:0] burst_rdata;
  logic [2:0]       bist_ce;
  logic [2:0]       bist_we;
  logic [2:0][7:0]  bist_addr;
  logic [2:0][63:0] bist_wdata;
  logic [2:0][63:0] bist_rdata;

  mle_burst_buffer u_burst_buffer (
    .core_clk     (core_clk),
    .write_valid  (burst_write_valid),
    .write_addr   (burst_write_addr),
    .write_data   (burst_write_data),
    .read_request (burst_read_request),
    .read_addr    (burst_read_ptr[8:0]),
    .read_grant   (burst_read_grant),
    .read_data    (burst_read_data),
    .bank_ce      (burst_ce),
    .bank_we      (burst_we),
    .bank_addr    (burst_addr),
    .bank_wdata   (burst_wdata),
    .bank_rdata   (burst_rdata)
  );

  mle_sram_256x64 u_burst_bank0 (
    .clk          (core_clk),
    .test_scan_en (test_scan_en),
    .func_ce      (burst_ce[0]),
    .func_we      (burst_we[0]),
    .func_addr    (burst_addr[0]),
    .func_wdata   (burst_wdata),
    .bist_sel     (test_mbist_en),
    .bist_ce      (bist_ce[0]),
    .bist_we      (bist_we[0]),
    .bist_addr    (bist_addr[0]),
    .bist_wdata   (bist_wdata[0]),
    .rd_data      (burst_rdata[0])
  );

  mle_sram_256x64 u_burst_bank1 (
    .clk          (core_clk),
    .test_scan_en (test_scan_en),
    .func_ce      (burst_ce[1]),
    .func_we      (burst_we[1]),
    .func_addr    (burst_addr[1]),
    .func_wdata   (burst_wdata),
    .bist_sel     (test_mbist_en),
    .bist_ce      (bist_ce[1]),
    .bist_we      (bist_we[1]),
    .bist_addr    (bist_addr[1]),
    .bist_wdata   (bist_wdata[1]),
    .rd_data      (burst_rdata[1])
  );

  assign bist_rdata[0] = burst_rdata[0];
  assign bist_rdata[1] = burst_rdata[1];

  // ---------------------------------------------------------------------------
  // Dispatcher
  // ---------------------------------------------------------------------------

  logic drain;

  mle_dispatcher u_dispatcher (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_scan_en     (test_scan_en),
    .head_valid       (head_valid),
    .head_word0       (head_word0),
    .head_word1       (head_word1),
    .pop              (pixel_pop),
    .read_request     (burst_read_request),
    .read_ptr         (burst_read_ptr),
    .read_grant       (burst_read_grant),
    .read_data        (burst_read_data),
    .drain            (drain),
    .table_start      (table_start),
    .table_addr       (tbl_req_addr),
    .table_data       (tbl_req_data),
    .table_issue      (table_issue),
    .stat_buf_release (stat_buf_release),
    .disp_wake        (disp_wake),
    .disp_valid       (disp_valid),
    .disp_sop         (disp_sop),
    .disp_last        (disp_last),
    .lane_data        (lane_data),
    .tbl_wake         (tbl_wake),
    .tbl_valid        (tbl_valid),
    .tbl_addr         (tbl_addr),
    .dispatcher_idle  (dispatcher_idle),
    .lanes_free       (lanes_free)
  );

  // ---------------------------------------------------------------------------
  // Result ring
  // ---------------------------------------------------------------------------

  logic        ring_ce;
  logic        ring_we;
  logic [7:0]  ring_addr;
  logic [63:0] ring_wdata;
  logic [63:0] ring_rdata;

  mle_result_ring u_result_ring (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rst_n         (core_rst_sync_n),
    .test_scan_en  (test_scan_en),
    .test_mbist_en (test_mbist_en),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .stat_busy     (stat_busy),
    .lane_busy     (lane_busy),
    .ram_ce        (ring_ce),
    .ram_we        (ring_we),
    .ram_addr      (ring_addr),
    .ram_wdata     (ring_wdata),
    .ram_rdata     (ring_rdata),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .drain         (drain),
    .result_count  (result_count),
    .ring_empty    (ring_empty)
  );

  mle_sram_256x64 u_result_queue (
    .clk          (core_clk),
    .test_scan_en (test_scan_en),
    .func_ce      (ring_ce),
    .func_we      (ring_we),
    .func_addr    (ring_addr),
    .func_wdata   (ring_wdata),
    .bist_sel     (test_mbist_en),
    .bist_ce      (bist_ce[2]),
    .bist_we      (bist_we[2]),
    .bist_addr    (bist_addr[2]),
    .bist_wdata   (bist_wdata[2]),
    .rd_data      (ring_rdata)
  );

  assign bist_rdata[2] = ring_rdata;

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  mle_spine_mbist u_spine_mbist (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_mbist_en   (test_mbist_en),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_rdata      (bist_rdata),
    .stat_mbist_done (stat_mbist_done),
    .stat_mbist_fail (stat_mbist_fail),
    .test_mbist_done (test_mbist_done),
    .test_mbist_fail (test_mbist_fail),
    .mbist_fail_bits (mbist_fail_bits)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  // The table entry travels on the lane data registers, so tbl_data and
  // disp_data of a lane share one register.
  mle_lane u_lane0 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n_q[0]),
    .cfg_lane_index   (2'd0),
    .disp_wake        (disp_wake[0]),
    .disp_valid       (disp_valid[0]),
    .disp_sop         (disp_sop[0]),
    .disp_last        (disp_last[0]),
    .disp_data        (lane_data[0]),
    .tbl_wake         (tbl_wake[0]),
    .tbl_valid        (tbl_valid[0]),
    .tbl_addr         (tbl_addr[0]),
    .tbl_data         (lane_data[0]),
    .res_valid        (res_valid[0]),
    .res_data         (res_data[0]),
    .stat_buf_release (stat_buf_release[0]),
    .stat_busy        (stat_busy[0]),
    .stat_mbist_done  (stat_mbist_done[0]),
    .stat_mbist_fail  (stat_mbist_fail[0]),
    .test_scan_en     (test_scan_en),
    .test_mbist_en    (test_mbist_en),
    .test_scan_in     (test_scan_in[7:0]),
    .test_scan_out    (lane_scan_out[0])
  );

  mle_lane u_lane1 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n_q[1]),
    .cfg_lane_index   (2'd1),
    .disp_wake        (disp_wake[1]),
    .disp_valid       (disp_valid[1]),
    .disp_sop         (disp_sop[1]),
    .disp_last        (disp_last[1]),
    .disp_data        (lane_data[1]),
    .tbl_wake         (tbl_wake[1]),
    .tbl_valid        (tbl_valid[1]),
    .tbl_addr         (tbl_addr[1]),
    .tbl_data         (lane_data[1]),
    .res_valid        (res_valid[1]),
    .res_data         (res_data[1]),
    .stat_buf_release (stat_buf_release[1]),
    .stat_busy        (stat_busy[1]),
    .stat_mbist_done  (stat_mbist_done[1]),
    .stat_mbist_fail  (stat_mbist_fail[1]),
    .test_scan_en     (test_scan_en),
    .test_mbist_en    (test_mbist_en),
    .test_scan_in     (test_scan_in[15:8]),
    .test_scan_out    (lane_scan_out[1])
  );

  mle_lane u_lane2 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n_q[2]),
    .cfg_lane_index   (2'd2),
    .disp_wake        (disp_wake[2]),
    .disp_valid       (disp_valid[2]),
    .disp_sop         (disp_sop[2]),
    .disp_last        (disp_last[2]),
    .disp_data        (lane_data[2]),
    .tbl_wake         (tbl_wake[2]),
    .tbl_valid        (tbl_valid[2]),
    .tbl_addr         (tbl_addr[2]),
    .tbl_data         (lane_data[2]),
    .res_valid        (res_valid[2]),
    .res_data         (res_data[2]),
    .stat_buf_release (stat_buf_release[2]),
    .stat_busy        (stat_busy[2]),
    .stat_mbist_done  (stat_mbist_done[2]),
    .stat_mbist_fail  (stat_mbist_fail[2]),
    .test_scan_en     (test_scan_en),
    .test_mbist_en    (test_mbist_en),
    .test_scan_in     (test_scan_in[23:16]),
    .test_scan_out    (lane_scan_out[2])
  );

  mle_lane u_lane3 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n_q[3]),
    .cfg_lane_index   (2'd3),
    .disp_wake        (disp_wake[3]),
    .disp_valid       (disp_valid[3]),
    .disp_sop         (disp_sop[3]),
    .disp_last        (disp_last[3]),
    .disp_data        (lane_data[3]),
    .tbl_wake         (tbl_wake[3]),
    .tbl_valid        (tbl_valid[3]),
    .tbl_addr         (tbl_addr[3]),
    .tbl_data         (lane_data[3]),
    .res_valid        (res_valid[3]),
    .res_data         (res_data[3]),
    .stat_buf_release (stat_buf_release[3]),
    .stat_busy        (stat_busy[3]),
    .stat_mbist_done  (stat_mbist_done[3]),
    .stat_mbist_fail  (stat_mbist_fail[3]),
    .test_scan_en     (test_scan_en),
    .test_mbist_en    (test_mbist_en),
    .test_scan_in     (test_scan_in[31:24]),
    .test_scan_out    (lane_scan_out[3])
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // No burst bank is enabled on a cycle without an access. A bank serves
  // either an ingest write or a granted dispatcher read, never both, and a
  // read word reaches a lane as a dispatch beat two cycles later. BIST
  // accesses are the engine's March C- reads and writes.
  for (genvar b = 0; b < 2; b++) begin : g_burst_check
    logic ingest_write;
    logic dispatch_read;

    assign ingest_write  = burst_write_valid & (burst_write_addr[0] == 1'(b));
    assign dispatch_read = burst_read_grant & (burst_read_ptr[0] == 1'(b));

    a_bank_access: assert property (
      @(posedge core_clk) disable iff (!core_rst_sync_n)
      burst_ce[b] && !test_mbist_en && !test_scan_en
      |-> (burst_we[b] ? ingest_write : dispatch_read) && !(ingest_write && dispatch_read)
    );

    a_bank_read_used: assert property (
      @(posedge core_clk) disable iff (!core_rst_sync_n)
      $past(burst_ce[b] && !burst_we[b] && !test_mbist_en && !test_scan_en, 2)
      && $past(core_rst_sync_n, 1) && $past(core_rst_sync_n, 2)
      |-> (disp_valid != 4'd0)
    );
  end

  // ---------------------------------------------------------------------------
  // Scan outputs
  // ---------------------------------------------------------------------------

  for (genvar l = 0; l < 4; l++) begin : g_lane_scan
    assign test_scan_out[8*l +: 8] = lane_scan_out[l];
  end

  // The top's own chains 32 to 39 are stitched in the layout
  assign test_scan_out[39:32] = 8'd0;

endmodule
