// =============================================================================
// mle_normalizer.sv  Two-stage norm and justify of a 64-bit value
// =============================================================================

// norm: scale = max(0, nbits - WIDTH) and mantissa = value >>> scale.
// justify (value > 0): scale = bitlen and the mantissa holds the top WIDTH
// bits with the leading one in its MSB. Both are the top WIDTH bits of the
// value shifted left, so one shifter serves both. mantissa_next is the
// mantissa of the next cycle, for operand registers that load it together
// with the mantissa register. HOLD = 0 leaves out the mantissa register for
// a caller whose own registers take every new mantissa as it appears.
module mle_normalizer #(
  parameter int WIDTH = 16,
  parameter bit HOLD  = 1'b1
) (
  input  logic             clk,
  input  logic             load,
  input  logic             justify,
  input  logic [63:0]      value,
  output logic [WIDTH-1:0] mantissa,
  output logic [WIDTH-1:0] mantissa_next,
  output logic [6:0]       scale
);

  logic [63:0] magnitude;
  logic [6:0]  length;
  logic [6:0]  left_shift;

  logic             load_q;
  logic             justify_q;
  logic [63:0]      value_q;
  logic [6:0]       length_q;
  logic [5:0]       left_shift_q;
  logic [5:0]       left_shift_low_q;
  logic [6:0]       sign_bits;
  logic [63:0]      aligned;
  logic [63:0]      aligned_low;
  logic [WIDTH-1:0] shifted;

  // Stage 1: bit length of the magnitude and the aligning shift
  assign magnitude = value ^ {64{value[63]}};

  mle_bitlen #(
    .WIDTH (64)
  ) u_bitlen (
    .value  (magnitude),
    .length (length)
  );

  always_comb begin
    if (justify) begin
      left_shift = 7'd64 - length;
    end
    else if (length >= 7'(WIDTH)) begin
      left_shift = 7'd63 - length;
    end
    else begin
      left_shift = 7'(64 - WIDTH);
    end
  end

  always_ff @(posedge clk) begin
    load_q <= load;
    if (load) begin
      value_q          <= value;
      length_q         <= length;
      justify_q        <= justify;
      left_shift_q     <= left_shift[5:0];
      left_shift_low_q <= left_shift[5:0];
    end
  end

  // Stage 2: shift and scale. The shift amount has a second register for
  // the low half of the mantissa, because one register would drive every
  // select of the shifter.
  assign aligned     = value_q << left_shift_q;
  assign aligned_low = value_q << left_shift_low_q;
  assign shifted     = {aligned[63:64-WIDTH/2], aligned_low[63-WIDTH/2:64-WIDTH]};
  assign sign_bits   = length_q + 7'd1;

  if (HOLD) begin : g_hold
    assign mantissa_next = load_q ? shifted : mantissa;

    always_ff @(posedge clk) begin
      mantissa <= mantissa_next;
    end
  end
  else begin : g_pass
    assign mantissa_next = shifted;
    assign mantissa      = mantissa_next;
  end

  always_ff @(posedge clk) begin
    if (load_q) begin
      if (justify_q) begin
        scale <= length_q;
      end
      else if (sign_bits > 7'(WIDTH)) begin
        scale <= sign_bits - 7'(WIDTH);
      end
      else begin
        scale <= '0;
      end
    end
  end

endmodule
