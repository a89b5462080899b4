// =============================================================================
// mle_booth_recoder.sv  Radix-4 Booth digits of a signed operand
// =============================================================================

// Digit j is {neg, two, one} in bits 3j+2 to 3j, for -2 to +2 times the
// multiplicand. The digits are registered ahead of the multiplier so that
// its first stage starts from flops.
module mle_booth_recoder #(
  parameter int WIDTH  = 16,
  parameter int DIGITS = (WIDTH + 1) / 2
) (
  input  logic [WIDTH-1:0]    multiplier,
  output logic [3*DIGITS-1:0] digits
);

  logic [2*DIGITS:0] window;

  assign window = {(2 * DIGITS)'(signed'(multiplier)), 1'b0};

  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      digits[3*j]   = window[2*j+1] ^ window[2*j];
      digits[3*j+1] = (window[2*j+2] & ~window[2*j+1] & ~window[2*j])
                    | (~window[2*j+2] & window[2*j+1] & window[2*j]);
      digits[3*j+2] = window[2*j+2];
    end
  end

endmodule
