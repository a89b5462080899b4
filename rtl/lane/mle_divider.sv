// =============================================================================
// mle_divider.sv  Serial restoring divider, one quotient bit a cycle
// =============================================================================

// With QUOTIENT_WIDTH below DIVIDEND_WIDTH the dividend bits above the
// quotient load the remainder, and the caller must hold them below the
// divisor, so that the quotient fits. While invert is held high the
// quotient bits are stored inverted, which gives -q - 1.
module mle_divider #(
  parameter int DIVIDEND_WIDTH = 36,
  parameter int DIVISOR_WIDTH  = 16,
  parameter int QUOTIENT_WIDTH = DIVIDEND_WIDTH
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic                      invert,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      done,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int COUNT_BITS = $clog2(QUOTIENT_WIDTH + 1);

  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [DIVISOR_WIDTH-1:0]  divisor_q;
  logic [QUOTIENT_WIDTH-1:0] work;
  logic [COUNT_BITS-1:0]     count;
  logic [DIVISOR_WIDTH:0]    trial;
  logic [DIVISOR_WIDTH:0]    difference;
  logic                      fits;

  // One restoring step
  assign trial      = {remainder, work[QUOTIENT_WIDTH-1]};
  assign difference = trial - {1'b0, divisor_q};
  assign fits       = ~difference[DIVISOR_WIDTH];

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= DIVISOR_WIDTH'(dividend >> QUOTIENT_WIDTH);
      divisor_q <= divisor;
      work      <= dividend[QUOTIENT_WIDTH-1:0];
    end
    else if (count != '0) begin
      remainder <= fits ? difference[DIVISOR_WIDTH-1:0] : trial[DIVISOR_WIDTH-1:0];
      work      <= {work[QUOTIENT_WIDTH-2:0], fits ^ invert};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end
    else if (start) begin
      count <= COUNT_BITS'(QUOTIENT_WIDTH);
    end
    else if (count != '0) begin
      count <= count - 1'b1;
    end
  end

  assign done     = (count == '0);
  assign quotient = work;

endmodule
