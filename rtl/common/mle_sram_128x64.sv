// =============================================================================
// mle_sram_128x64.sv  128x64 SRAM wrapper with BIST port
// =============================================================================

module mle_sram_128x64 (
  input  logic        clk,
  input  logic        test_scan_en,

  // Functional port
  input  logic        func_ce,
  input  logic        func_we,
  input  logic [6:0]  func_addr,
  input  logic [63:0] func_wdata,

  // BIST port
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata,

  output logic [63:0] rd_data
);

  logic        ce;
  logic        ram_clk;
  logic        we;
  logic [6:0]  addr;
  logic [63:0] wdata;

  // BIST multiplexer
  assign we    = bist_sel ? bist_we    : func_we;
  assign addr  = bist_sel ? bist_addr  : func_addr;
  assign wdata = bist_sel ? bist_wdata : func_wdata;

  // Scan shift never enables the macro
  assign ce = (bist_sel ? bist_ce : func_ce) & ~test_scan_en;

  // The macro draws clock power on every edge, enabled or not, so its clock
  // runs only on the edges it is accessed on. Scan shift keeps it closed.
  mle_clock_gate u_clock_gate (
    .CLK  (clk),
    .ENA  (ce),
    .SE   (1'b0),
    .GCLK (ram_clk)
  );

  fakeram7_128x64 u_ram (
    .rd_out  (rd_data),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (ram_clk),
    .ce_in   (ce)
  );

endmodule
