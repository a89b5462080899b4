// =============================================================================
// scan_shift_top_tb.sv  Scan shift bench of the placed top and lanes
// =============================================================================

module scan_shift_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  logic              core_clk   = 1'b0;
  logic              fabric_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Both shift clocks at 100 MHz, in phase
  always #5 core_clk   = ~core_clk;
  always #5 fabric_clk = ~fabric_clk;

  // Functional inputs idle, shift enabled from the start
  mle_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (1'b1),
    .s_axis_tdata    (64'd0),
    .s_axis_tkeep    (8'd0),
    .s_axis_tlast    (1'b0),
    .s_axis_tvalid   (1'b0),
    .s_axis_tready   (),
    .m_axis_tdata    (),
    .m_axis_tlast    (),
    .m_axis_tvalid   (),
    .m_axis_tready   (1'b0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (),
    .ahb_hrdata      (),
    .ahb_hresp       (),
    .test_scan_en    (1'b1),
    .test_mbist_en   (1'b0),
    .test_scan_in    (scan_in),
    .test_scan_out   (scan_out),
    .test_mbist_done (),
    .test_mbist_fail ()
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
