// =============================================================================
// mle_coarse_hist.sv  Coarse histogram with snapshot bank
// =============================================================================

module mle_coarse_hist (
  input  logic           core_clk,
  input  logic           rst_n,
  input  logic           test_scan_en,

  // Increments from ingest, up to four a cycle
  input  logic [3:0]     inc_valid,
  input  logic [23:0]    inc_bin,
  input  logic           inc_last,

  output logic [63:0][9:0] snapshot,
  output logic           snapshot_loaded
);

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic live_enable;
  logic live_clk;
  logic snapshot_clk;

  assign live_enable = (|inc_valid) | inc_last | ~rst_n;

  mle_clock_gate u_live_gate (
    .CLK  (core_clk),
    .ENA  (live_enable),
    .SE   (test_scan_en),
    .GCLK (live_clk)
  );

  mle_clock_gate u_snapshot_gate (
    .CLK  (core_clk),
    .ENA  (inc_last),
    .SE   (test_scan_en),
    .GCLK (snapshot_clk)
  );

  // ---------------------------------------------------------------------------
  // Bin counters
  // ---------------------------------------------------------------------------

  logic [63:0][9:0] live_q;
  logic [63:0][2:0] hits;
  logic [63:0][9:0] next_count;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      hits[b] = 3'd0;
      for (int i = 0; i < 4; i++) begin
        hits[b] = hits[b] + {2'd0, inc_valid[i] & (inc_bin[6*i +: 6] == 6'(b))};
      end
      next_count[b] = live_q[b] + {7'd0, hits[b]};
    end
  end

  // The pixel's last beat copies its counts to the snapshot and clears the
  // live bank in the same cycle.
  always_ff @(posedge live_clk) begin
    if (!rst_n || inc_last) begin
      live_q <= '0;
    end
    else begin
      live_q <= next_count;
    end
  end

  always_ff @(posedge snapshot_clk) begin
    snapshot <= next_count;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      snapshot_loaded <= 1'b0;
    end
    else begin
      snapshot_loaded <= inc_last;
    end
  end

endmodule
