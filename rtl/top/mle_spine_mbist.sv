// =============================================================================
// mle_spine_mbist.sv  Spine memory BIST and lane result collection
// =============================================================================

module mle_spine_mbist (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              test_mbist_en,

  // BIST ports of u_burst_bank0, u_burst_bank1 and u_result_queue
  output logic [2:0]        bist_ce,
  output logic [2:0]        bist_we,
  output logic [2:0][7:0]   bist_addr,
  output logic [2:0][63:0]  bist_wdata,
  input  logic [2:0][63:0]  bist_rdata,

  // Lane BIST results
  input  logic [3:0]        stat_mbist_done,
  input  logic [3:0][3:0]   stat_mbist_fail,

  output logic              test_mbist_done,
  output logic              test_mbist_fail,
  output logic [18:0]       mbist_fail_bits
);

  // ---------------------------------------------------------------------------
  // Engines
  // ---------------------------------------------------------------------------

  logic [2:0] engine_done;
  logic [2:0] engine_fail;

  for (genvar m = 0; m < 3; m++) begin : g_engine
    mle_mbist_engine #(.ADDR_WIDTH(8)) u_engine (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .enable     (test_mbist_en),
      .bist_ce    (bist_ce[m]),
      .bist_we    (bist_we[m]),
      .bist_addr  (bist_addr[m]),
      .bist_wdata (bist_wdata[m]),
      .rd_data    (bist_rdata[m]),
      .done       (engine_done[m]),
      .fail       (engine_fail[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Result collection
  // ---------------------------------------------------------------------------

  logic [3:0]      lane_done_q;
  logic [3:0][3:0] lane_fail_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_done_q     <= 4'd0;
      lane_fail_q     <= '0;
      test_mbist_done <= 1'b0;
      test_mbist_fail <= 1'b0;
    end
    else begin
      lane_done_q     <= stat_mbist_done;
      lane_fail_q     <= stat_mbist_fail;
      test_mbist_done <= (&engine_done) & (&lane_done_q);
      test_mbist_fail <= (|engine_fail) | (|lane_fail_q);
    end
  end

  assign mbist_fail_bits = {lane_fail_q, engine_fail};

endmodule
