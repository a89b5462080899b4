// =============================================================================
// sram_clock_probe.sv  Clock edges and accesses at every SRAM macro
// =============================================================================

module sram_clock_probe (
  input logic clk,
  input logic ce_in
);
  timeunit 1ns;
  timeprecision 1ps;

  // Window of the count, in ns
  real from_ns;
  real to_ns;

  longint unsigned edges      = 0;
  longint unsigned accesses   = 0;
  longint unsigned extra      = 0;
  longint unsigned missing    = 0;
  longint unsigned unknown    = 0;
  realtime         first_miss = -1.0;

  // Events of the current time step
  realtime         step_time      = -1.0;
  bit              step_reference = 1'b0;
  bit              step_access    = 1'b0;
  longint unsigned step_edges     = 0;

  initial begin
    if (!$value$plusargs("sram_clock_from=%f", from_ns)) begin
      from_ns = 0.0;
    end
    if (!$value$plusargs("sram_clock_to=%f", to_ns)) begin
      to_ns = -1.0;
    end
  end

  function automatic bit in_window(realtime now);
    return (now >= from_ns * 1.0ns) && ((to_ns < 0.0) || (now < to_ns * 1.0ns));
  endfunction

  function automatic void note_miss(realtime now);
    if (first_miss < 0.0) begin
      first_miss = now;
    end
  endfunction

  // A step with an access needs exactly one edge, and any other step none.
  // Both clocks can rise in one time step in either order, so a step is
  // judged only once a later one begins, or at the end.
  function automatic void close_step();
    if (step_time >= 0.0) begin
      if (step_reference && step_access) begin
        if (step_edges == 0) begin
          missing++;
          note_miss(step_time);
        end
        else if (step_edges > 1) begin
          extra += step_edges - 1;
          note_miss(step_time);
        end
      end
      else if (step_edges > 0) begin
        extra += step_edges;
        note_miss(step_time);
      end
    end
    step_time      = -1.0;
    step_reference = 1'b0;
    step_access    = 1'b0;
    step_edges     = 0;
  endfunction

  function automatic void open_step(realtime now);
    if (now != step_time) begin
      close_step();
      step_time = now;
    end
  endfunction

  // Reference edge: an access if ce_in was high just before it
  // SRAM_CLOCK_REFERENCE names the bench's core clock, which defines the
  // cycles. The macro's own clock can be gated, so it cannot.
  always @(posedge `SRAM_CLOCK_REFERENCE) begin
    if (in_window($realtime)) begin
      open_step($realtime);
      step_reference = 1'b1;
      if ($sampled(ce_in) === 1'b1) begin
        step_access = 1'b1;
        accesses++;
      end
      else if ($sampled(ce_in) !== 1'b0) begin
        unknown++;
        note_miss($realtime);
      end
    end
  end

  // Edge at the macro's clk pin
  always @(posedge clk) begin
    if (in_window($realtime)) begin
      if (clk === 1'b1) begin
        open_step($realtime);
        step_edges++;
        edges++;
      end
      else begin
        unknown++;
        note_miss($realtime);
      end
    end
  end

  final begin
    close_step();
    $display("SRAM_CLOCK %m edges %0d accesses %0d extra %0d missing %0d unknown %0d first_miss_ns %0.3f",
             edges, accesses, extra, missing, unknown, (first_miss < 0.0) ? -1.0 : first_miss / 1.0ns);
  end

endmodule

// Every SRAM model
bind fakeram_256x64 sram_clock_probe u_clock_probe (.clk(clk), .ce_in(ce_in));
bind fakeram7_128x64 sram_clock_probe u_clock_probe (.clk(clk), .ce_in(ce_in));
