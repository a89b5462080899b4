// =============================================================================
// mle_hist_finalize.sv  Peak search and pixel header
// =============================================================================

module mle_hist_finalize (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             test_scan_en,

  input  logic             start,
  input  logic [63:0][9:0] snapshot,

  // Pixel totals from ingest
  input  logic [9:0]       pixel_count,
  input  logic [15:0]      pixel_shots,
  input  logic             pixel_overflow,
  input  logic [7:0]       pixel_seq,
  input  logic [7:0]       pixel_dead_time,
  input  logic [11:0]      pixel_step_limit,

  // Header to the pixel queue
  output logic             header_valid,
  output logic [62:0]      header_word0,
  output logic [39:0]      header_word1
);

  // Pixels start at least nine cycles apart, so a stage register is read by
  // the later stages without being carried along, and the snapshot and the
  // pixel totals hold until the header is written.

  // ---------------------------------------------------------------------------
  // Stage valid bits and clock gates
  // ---------------------------------------------------------------------------

  // Each stage register has its own gate, opened by the valid bit of the
  // stage that loads it, so no stage register needs a load enable.
  logic [7:1] stage_valid_q;
  logic [6:0] stage_load;
  logic [6:0] stage_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end
    else begin
      stage_valid_q <= {stage_valid_q[6:1], start};
    end
  end

  assign stage_load   = {stage_valid_q[6:1], start};
  assign header_valid = stage_valid_q[7];

  for (genvar k = 0; k < 7; k++) begin : g_stage
    mle_clock_gate u_stage_gate (
      .CLK  (core_clk),
      .ENA  (stage_load[k]),
      .SE   (test_scan_en),
      .GCLK (stage_clk[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Four-way maximum, lowest index on ties
  // ---------------------------------------------------------------------------

  // The six comparisons run side by side, so a stage is one comparator deep
  function automatic logic [3:0] pick_of_four(input logic [3:0][9:0] value);
    logic ge01;
    logic ge02;
    logic ge03;
    logic ge12;
    logic ge13;
    logic ge23;
    ge01 = value[0] >= value[1];
    ge02 = value[0] >= value[2];
    ge03 = value[0] >= value[3];
    ge12 = value[1] >= value[2];
    ge13 = value[1] >= value[3];
    ge23 = value[2] >= value[3];
    pick_of_four[0] = ge01 & ge02 & ge03;
    pick_of_four[1] = ~ge01 & ge12 & ge13;
    pick_of_four[2] = ~ge02 & ~ge12 & ge23;
    pick_of_four[3] = ~ge03 & ~ge13 & ~ge23;
  endfunction

  function automatic logic [9:0] select_of_four(input logic [3:0][9:0] value,
                                                input logic [3:0] pick);
    select_of_four = '0;
    for (int i = 0; i < 4; i++) begin
      select_of_four = select_of_four | (value[i] & {10{pick[i]}});
    end
  endfunction

  function automatic logic [1:0] index_of_four(input logic [3:1] pick);
    index_of_four = {pick[3] | pick[2], pick[3] | pick[1]};
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: 64 bins to 16
  // ---------------------------------------------------------------------------

  logic [15:0][3:0] group_pick;
  logic [15:0][9:0] group_value_q;
  logic [15:0][1:0] group_index_q;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_pick[g] = pick_of_four(snapshot[4*g +: 4]);
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    for (int g = 0; g < 16; g++) begin
      group_value_q[g] <= select_of_four(snapshot[4*g +: 4], group_pick[g]);
      group_index_q[g] <= index_of_four(group_pick[g][3:1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: 16 to 4
  // ---------------------------------------------------------------------------

  logic [3:0][3:0] quarter_pick;
  logic [3:0][9:0] quarter_value_q;
  logic [3:0][3:0] quarter_index_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      quarter_pick[k] = pick_of_four(group_value_q[4*k +: 4]);
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    for (int k = 0; k < 4; k++) begin
      quarter_value_q[k] <= select_of_four(group_value_q[4*k +: 4], quarter_pick[k]);
      quarter_index_q[k] <= {index_of_four(quarter_pick[k][3:1]),
                             group_index_q[4*k + 0] & {2{quarter_pick[k][0]}}
                           | group_index_q[4*k + 1] & {2{quarter_pick[k][1]}}
                           | group_index_q[4*k + 2] & {2{quarter_pick[k][2]}}
                           | group_index_q[4*k + 3] & {2{quarter_pick[k][3]}}};
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: 4 to the peak
  // ---------------------------------------------------------------------------

  logic [3:0] final_pick;
  logic [5:0] peak_q;
  logic [9:0] peak_count_q;

  assign final_pick = pick_of_four(quarter_value_q);

  always_ff @(posedge stage_clk[2]) begin
    peak_count_q <= select_of_four(quarter_value_q, final_pick);
    peak_q       <= {index_of_four(final_pick[3:1]),
                     quarter_index_q[0] & {4{final_pick[0]}}
                   | quarter_index_q[1] & {4{final_pick[1]}}
                   | quarter_index_q[2] & {4{final_pick[2]}}
                   | quarter_index_q[3] & {4{final_pick[3]}}};
  end

  // ---------------------------------------------------------------------------
  // Stages 4 and 5: neighbours, one bin read a cycle
  // ---------------------------------------------------------------------------

  logic [5:0] neighbour_index;
  logic [9:0] neighbour_count;
  logic [9:0] left_count_q;
  logic [9:0] right_count_q;
  logic       edge_peak_q;

  assign neighbour_index = stage_valid_q[3] ? peak_q - 6'd1 : peak_q + 6'd1;
  assign neighbour_count = snapshot[neighbour_index];

  // Bins outside 0 to 63 count as zero
  always_ff @(posedge stage_clk[3]) begin
    left_count_q <= (peak_q == 6'd0) ? 10'd0 : neighbour_count;
    edge_peak_q  <= (peak_q == 6'd0) | (peak_q == 6'd63);
  end

  always_ff @(posedge stage_clk[4]) begin
    right_count_q <= (peak_q == 6'd63) ? 10'd0 : neighbour_count;
  end

  // ---------------------------------------------------------------------------
  // Stage 6: background sum
  // ---------------------------------------------------------------------------

  logic [9:0] bgsum_q;
  logic [9:0] bgsum;

  // The three window bins are kept photons, so the difference is never negative
  assign bgsum = pixel_count - peak_count_q - left_count_q - right_count_q;

  always_ff @(posedge stage_clk[5]) begin
    bgsum_q <= bgsum;
  end

  // ---------------------------------------------------------------------------
  // Stages 7 and 8: background level
  // ---------------------------------------------------------------------------

  logic [11:0] bg_level;

  mle_bg_level u_bg_level (
    .clk       (stage_clk[6]),
    .bgsum     (bgsum_q),
    .edge_peak (edge_peak_q),
    .bg_q      (bg_level)
  );

  // ---------------------------------------------------------------------------
  // Header words
  // ---------------------------------------------------------------------------

  assign header_word0 = {pixel_overflow,
                         pixel_shots,
                         pixel_count,
                         right_count_q,
                         left_count_q,
                         peak_count_q,
                         peak_q};

  assign header_word1 = {pixel_step_limit,
                         pixel_dead_time,
                         bg_level,
                         pixel_seq};

endmodule
