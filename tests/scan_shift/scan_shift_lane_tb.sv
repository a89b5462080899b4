// =============================================================================
// scan_shift_lane_tb.sv  Scan shift bench of the placed lane
// =============================================================================

module scan_shift_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Shift clock, 100 MHz
  always #5 core_clk = ~core_clk;

  // Functional inputs idle, shift enabled from the start
  mle_lane dut (
    .core_clk         (core_clk),
    .core_rst_n       (1'b1),
    .cfg_lane_index   (2'd0),
    .disp_wake        (1'b0),
    .disp_valid       (1'b0),
    .disp_sop         (1'b0),
    .disp_last        (1'b0),
    .disp_data        (64'd0),
    .tbl_wake         (1'b0),
    .tbl_valid        (1'b0),
    .tbl_addr         (8'd0),
    .tbl_data         (64'd0),
    .res_valid        (),
    .res_data         (),
    .stat_buf_release (),
    .stat_busy        (),
    .stat_mbist_done  (),
    .stat_mbist_fail  (),
    .test_scan_en     (1'b1),
    .test_mbist_en    (1'b0),
    .test_scan_in     (scan_in),
    .test_scan_out    (scan_out)
  );

  scan_shift_check #(
    .CHAINS  (CHAINS),
    .SRAMS   (SRAMS),
    .LENGTHS (LENGTHS),
    .INVERTS (INVERTS)
  ) u_check (
    .clk         (core_clk),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .sram_enable (sram_enable)
  );

endmodule
