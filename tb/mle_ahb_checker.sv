// =============================================================================
// mle_ahb_checker.sv  AHB-Lite slave response rules
// =============================================================================

module mle_ahb_checker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       armed,
  input  logic       hsel,
  input  logic [1:0] htrans,
  input  logic       hready,
  input  logic       hreadyout,
  input  logic       hresp,
  output int         errors
);
  timeunit 1ns;
  timeprecision 1ps;

  logic data_phase  = 1'b0;
  logic error_first = 1'b0;

  initial errors = 0;

  always @(posedge clk) begin
    if (armed) begin

      // Slave held idle in reset
      if (!rst_n && (!hreadyout || hresp)) begin
        errors = errors + 1;
        $display("ERROR %0.3f ns: AHB slave not ready with OKAY while fabric_rst_n is low", $realtime);
      end

      // Two-cycle ERROR response
      if (rst_n && error_first && !(hresp && hreadyout)) begin
        errors = errors + 1;
        $display("ERROR %0.3f ns: AHB ERROR response not completed in its second cycle", $realtime);
      end
      if (rst_n && hresp && hreadyout && !error_first) begin
        errors = errors + 1;
        $display("ERROR %0.3f ns: AHB ERROR response without its first cycle", $realtime);
      end

      // Wait states and ERROR only in a data phase
      if (rst_n && !data_phase && (!hreadyout || hresp)) begin
        errors = errors + 1;
        $display("ERROR %0.3f ns: AHB wait or ERROR with no transfer in its data phase", $realtime);
      end
    end

    error_first <= rst_n && hresp && !hreadyout;
    if (!rst_n) begin
      data_phase <= 1'b0;
    end else if (hready) begin
      data_phase <= hsel && htrans[1];
    end
  end

endmodule
