// =============================================================================
// mle_divider.sv  Serial restoring divider, one or two quotient bits a cycle
// =============================================================================

// With QUOTIENT_WIDTH below DIVIDEND_WIDTH the dividend bits above the
// quotient load the remainder, and the caller must hold them below the
// divisor, so that the quotient fits. While invert is held high the
// quotient bits are stored inverted, which gives -q - 1. With STEP = 2 the
// quotient width must be even, and the remainder is compared with one, two
// and three divisors at once.
module mle_divider #(
  parameter int DIVIDEND_WIDTH = 36,
  parameter int DIVISOR_WIDTH  = 16,
  parameter int QUOTIENT_WIDTH = DIVIDEND_WIDTH,
  parameter int STEP           = 1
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

  localparam int COUNT_BITS = $clog2(QUOTIENT_WIDTH / STEP + 1);
  localparam int TW         = DIVISOR_WIDTH + STEP;

  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [QUOTIENT_WIDTH-1:0] work;
  logic [COUNT_BITS-1:0]     count;
  logic [TW-1:0]             trial;
  logic [DIVISOR_WIDTH-1:0]  remainder_next;
  logic [STEP-1:0]           digit;

  assign trial = {remainder, work[QUOTIENT_WIDTH-1:QUOTIENT_WIDTH-STEP]};

  if (STEP == 1) begin : g_radix2
    logic [DIVISOR_WIDTH-1:0] divisor_q;
    logic [TW-1:0]            difference;

    always_ff @(posedge clk) begin
      if (start) begin
        divisor_q <= divisor;
      end
    end

    // One restoring step
    assign difference     = trial - {1'b0, divisor_q};
    assign digit          = ~difference[TW-1];
    assign remainder_next = digit[0] ? difference[DIVISOR_WIDTH-1:0] : trial[DIVISOR_WIDTH-1:0];
  end
  else begin : g_radix4
    logic [DIVISOR_WIDTH-1:0] divisor_q;
    logic [DIVISOR_WIDTH+1:0] divisor3_q;
    logic [TW:0]              difference1;
    logic [TW:0]              difference2;
    logic [TW:0]              difference3;

    always_ff @(posedge clk) begin
      if (start) begin
        divisor_q  <= divisor;
        divisor3_q <= (DIVISOR_WIDTH+2)'(divisor) + {1'b0, divisor, 1'b0};
      end
    end

    // Two restoring steps: the largest multiple of the divisor that fits
    assign difference1 = {1'b0, trial} - (TW+1)'(divisor_q);
    assign difference2 = {1'b0, trial} - (TW+1)'({divisor_q, 1'b0});
    assign difference3 = {1'b0, trial} - (TW+1)'(divisor3_q);

    always_comb begin
      if (!difference3[TW]) begin
        digit          = 2'd3;
        remainder_next = difference3[DIVISOR_WIDTH-1:0];
      end
      else if (!difference2[TW]) begin
        digit          = 2'd2;
        remainder_next = difference2[DIVISOR_WIDTH-1:0];
      end
      else if (!difference1[TW]) begin
        digit          = 2'd1;
        remainder_next = difference1[DIVISOR_WIDTH-1:0];
      end
      else begin
        digit          = 2'd0;
        remainder_next = trial[DIVISOR_WIDTH-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= DIVISOR_WIDTH'(dividend >> QUOTIENT_WIDTH);
      work      <= dividend[QUOTIENT_WIDTH-1:0];
    end
    else if (count != '0) begin
      remainder <= remainder_next;
      work      <= {work[QUOTIENT_WIDTH-STEP-1:0], digit ^ {STEP{invert}}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end
    else if (start) begin
      count <= COUNT_BITS'(QUOTIENT_WIDTH / STEP);
    end
    else if (count != '0) begin
      count <= count - 1'b1;
    end
  end

  assign done     = (count == '0);
  assign quotient = work;

endmodule
