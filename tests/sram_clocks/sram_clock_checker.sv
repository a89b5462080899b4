// =============================================================================
// sram_clock_checker.sv  SRAM clock edges against the bench's core_clk
// =============================================================================

module sram_clock_checker (
  input logic core_clk,
  input logic ram_clk,
  input logic ce_in
);
  timeunit 1ns;
  timeprecision 1ps;

  string   name;
  bit      running   = 1'b0;
  realtime core_edge = -1.0;

  // Macro edge still waiting for a core_clk edge in its time step
  bit      pending         = 1'b0;
  bit      pending_running = 1'b0;
  realtime pending_time    = -1.0;
  logic    pending_enable  = 1'b0;

  initial begin
    name = $sformatf("%m");
  end

  function automatic void judge_enable(realtime edge_time, logic enable);
    if (enable === 1'b0) begin
      $error("%s: clk rose at %0.3f ns with ce_in low", name, edge_time);
    end
  endfunction

  function automatic void judge_pending();
    if (pending && pending_running) begin
      $error("%s: clk rose at %0.3f ns without a rising edge of core_clk", name, pending_time);
    end
    pending = 1'b0;
  endfunction

  // Both clocks can rise in one time step in either order, so a macro edge
  // that comes first waits for its core_clk edge and fails only once a later
  // time step begins without one. Edges before core_clk first rises are
  // start-up settling and are not judged. Nor is an edge to an unknown level
  // or with an unknown enable, because a gate enable that the reset has not
  // reached yet makes the macro clock unknown, never a clean edge.

  // Reference edge
  always @(posedge core_clk) begin
    if (core_clk === 1'b1) begin
      if (pending && pending_time == $realtime) begin
        pending = 1'b0;
        judge_enable(pending_time, pending_enable);
      end
      else begin
        judge_pending();
      end
      running   = 1'b1;
      core_edge = $realtime;
    end
  end

  // Macro edge
  always @(posedge ram_clk) begin
    if (ram_clk === 1'b1) begin
      if (pending && pending_time != $realtime) begin
        judge_pending();
      end
      if (core_edge == $realtime) begin
        judge_enable($realtime, $sampled(ce_in));
      end
      else begin
        pending         = 1'b1;
        pending_running = running;
        pending_time    = $realtime;
        pending_enable  = $sampled(ce_in);
      end
    end
  end

  final begin
    judge_pending();
  end

endmodule

// Every SRAM model, against the bench's core clock
bind fakeram_256x64 sram_clock_checker u_clock_checker (
  .core_clk (mle_top_tb.core_clk),
  .ram_clk  (clk),
  .ce_in    (ce_in)
);

bind fakeram7_128x64 sram_clock_checker u_clock_checker (
  .core_clk (mle_top_tb.core_clk),
  .ram_clk  (clk),
  .ce_in    (ce_in)
);
