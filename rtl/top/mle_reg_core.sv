// =============================================================================
// mle_reg_core.sv  Core side of the register crossings
// =============================================================================

module mle_reg_core (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_scan_en,
  input  logic        test_mbist_en,

  // Fabric reset, asynchronous to this domain
  input  logic        fabric_rst_n,

  // Configuration request from the fabric
  input  logic        cfg_req,
  input  logic [20:0] cfg_data,
  output logic        cfg_ack,

  // Core configuration copy
  output logic        cfg_valid,
  output logic        cfg_run,
  output logic [7:0]  cfg_dead_time,
  output logic [11:0] cfg_step_limit,

  // Table-write request from the fabric, answered with accept or reject
  input  logic        tbl_req,
  output logic        tbl_ack,
  output logic        tbl_accept,
  output logic        table_start,
  input  logic        table_issue,

  // Core state for the table decision and the status
  input  logic        ingest_idle,
  input  logic        dispatcher_idle,
  input  logic        lanes_free,
  input  logic [3:0]  lane_busy,
  input  logic        ring_empty,
  input  logic [31:0] result_count,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [18:0] mbist_fail_bits,

  // Status snapshot to the fabric
  output logic        stat_req,
  output logic [57:0] stat_data,
  input  logic        stat_ack
);

  localparam logic        RESET_RUN        = 1'b0;
  localparam logic [7:0]  RESET_DEAD_TIME  = 8'd40;
  localparam logic [11:0] RESET_STEP_LIMIT = 12'd2048;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  // The fabric reset takes two stages and every toggle four, so a fabric
  // reset is seen here before any toggle that the reset changed.
  logic fabric_live;
  logic fabric_in_reset;
  logic cfg_req_sync;
  logic tbl_req_sync;
  logic stat_ack_sync;

  mle_sync #(.STAGES(2)) u_fabric_reset_sync (
    .clk (core_clk),
    .d   (fabric_rst_n),
    .q   (fabric_live)
  );

  mle_sync #(.STAGES(4)) u_cfg_req_sync (
    .clk (core_clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  mle_sync #(.STAGES(4)) u_tbl_req_sync (
    .clk (core_clk),
    .d   (tbl_req),
    .q   (tbl_req_sync)
  );

  mle_sync #(.STAGES(4)) u_stat_ack_sync (
    .clk (core_clk),
    .d   (stat_ack),
    .q   (stat_ack_sync)
  );

  assign fabric_in_reset = ~fabric_live;

  // ---------------------------------------------------------------------------
  // Handshake state
  // ---------------------------------------------------------------------------

  logic cfg_seen_q;
  logic tbl_seen_q;
  logic tbl_pending_q;
  logic stat_req_q;
  logic cfg_arrival;
  logic tbl_arrival;
  logic stat_load;
  logic accept;

  assign cfg_arrival = (cfg_req_sync != cfg_seen_q) & ~fabric_in_reset;
  assign tbl_arrival = (tbl_req_sync != tbl_seen_q) & ~fabric_in_reset & rst_n & ~tbl_pending_q;
  assign stat_load   = (stat_ack_sync == stat_req_q) & ~fabric_in_reset & rst_n;

  // Table entries are accepted only with ingest stopped, no pixel held and
  // every lane idle
  assign accept = ~test_mbist_en
                & ~cfg_run
                & ingest_idle
                & dispatcher_idle
                & lanes_free
                & (lane_busy == 4'd0);

  assign table_start = tbl_arrival & accept;

  // A reset on either side clears this side's half of the configuration and
  // status handshakes
  always_ff @(posedge core_clk) begin
    if (!rst_n || fabric_in_reset) begin
      cfg_seen_q <= 1'b0;
      stat_req_q <= 1'b0;
    end
    else begin
      cfg_seen_q <= cfg_req_sync;
      if (stat_load) begin
        stat_req_q <= ~stat_req_q;
      end
    end
  end

  // The table acknowledge survives a core reset. A rejected entry is
  // acknowledged on arrival, an accepted one on the edge that presents
  // tbl_valid to the lanes, whose reset follows two cycles later. A core reset
  // before that edge cancels both the write and the acknowledge, and the
  // fabric then withdraws the request.
  always_ff @(posedge core_clk) begin
    if (fabric_in_reset) begin
      tbl_seen_q <= 1'b0;
    end
    else if (tbl_arrival && !accept) begin
      tbl_seen_q <= tbl_req_sync;
    end
    else if (rst_n && tbl_pending_q && table_issue) begin
      tbl_seen_q <= ~tbl_seen_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || fabric_in_reset) begin
      tbl_pending_q <= 1'b0;
    end
    else if (table_start) begin
      tbl_pending_q <= 1'b1;
    end
    else if (table_issue) begin
      tbl_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end
    else if (cfg_arrival) begin
      cfg_valid <= 1'b1;
    end
  end

  assign cfg_ack  = cfg_seen_q;
  assign tbl_ack  = tbl_seen_q;
  assign stat_req = stat_req_q;

  // ---------------------------------------------------------------------------
  // Register block clock gate
  // ---------------------------------------------------------------------------

  logic register_enable;
  logic register_clk;

  assign register_enable = cfg_arrival | tbl_arrival | stat_load | ~rst_n;

  mle_clock_gate u_register_gate (
    .CLK  (core_clk),
    .ENA  (register_enable),
    .SE   (test_scan_en),
    .GCLK (register_clk)
  );

  // ---------------------------------------------------------------------------
  // Captured data
  // ---------------------------------------------------------------------------

  // Request data is held by the fabric from its toggle until the acknowledge
  // returns or this side has seen the fabric reset, and is captured here
  // only under the synchronized toggle.
  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      cfg_run        <= RESET_RUN;
      cfg_dead_time  <= RESET_DEAD_TIME;
      cfg_step_limit <= RESET_STEP_LIMIT;
    end
    else begin
      if (cfg_arrival) begin
        {cfg_run, cfg_dead_time, cfg_step_limit} <= cfg_data;
      end
    end
  end

  always_ff @(posedge register_clk) begin
    if (tbl_arrival) begin
      tbl_accept <= accept;
    end
  end

  // The snapshot is loaded only with its toggle and never in reset, so one
  // that is still crossing when the core reset asserts keeps its data.
  always_ff @(posedge register_clk) begin
    if (stat_load) begin
      stat_data <= {mbist_fail_bits,
                    result_count,
                    lane_busy,
                    mbist_fail,
                    mbist_done,
                    ~cfg_run & ingest_idle & dispatcher_idle & lanes_free
                    & (lane_busy == 4'd0) & ring_empty};
    end
  end

endmodule
