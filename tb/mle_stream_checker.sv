// =============================================================================
// mle_stream_checker.sv  AXI4-Stream port rules
// =============================================================================

module mle_stream_checker #(
  parameter int    WIDTH = 64,
  parameter string NAME  = "stream"
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             armed,
  input  logic             blocked,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  output int               errors
);
  timeunit 1ns;
  timeprecision 1ps;

  logic             stalled       = 1'b0;
  logic [WIDTH-1:0] stalled_value = '0;

  initial errors = 0;

  // Handshake rules
  always @(posedge clk) begin
    if (armed) begin
      if (valid && ready && !rst_n) begin
        errors = errors + 1;
        $display("ERROR %0.3f ns: %s handshake while its reset is asserted", $realtime, NAME);
      end
      if (valid && ready && blocked) begin
        errors = errors + 1;
        $display("ERROR %0.3f ns: %s handshake while test_mbist_en is high", $realtime, NAME);
      end
      if (stalled && rst_n && !valid) begin
        errors = errors + 1;
        $display("ERROR %0.3f ns: %s valid fell before its handshake", $realtime, NAME);
      end
      if (stalled && rst_n && valid && payload != stalled_value) begin
        errors = errors + 1;
        $display("ERROR %0.3f ns: %s payload changed while stalled: %h then %h",
                 $realtime, NAME, stalled_value, payload);
      end
    end
    stalled       <= rst_n && valid && !ready;
    stalled_value <= payload;
  end

  // A reset clears the stall
  always @(negedge rst_n) begin
    stalled <= 1'b0;
  end

endmodule
