// =============================================================================
// mle_multiplier.sv  Two-stage signed Booth multiplier with addend
// =============================================================================

// The first stage selects the partial products by the registered Booth
// digits of the multiplier and reduces them and the addend to a sum and a
// carry row, which are registered. The carry-propagate add is the second
// stage, and the caller registers its result. The digits come in two equal
// copies, one for the low and one for the high half of the multiplicand
// bits, so that no digit register drives a whole row.
module mle_multiplier #(
  parameter int WIDTH  = 16,
  parameter int DIGITS = (WIDTH + 1) / 2
) (
  input  logic                          clk,
  input  logic        [1:0][3*DIGITS-1:0] digits,
  input  logic signed [WIDTH-1:0]         multiplicand,
  input  logic        [2*WIDTH-1:0]       addend,
  output logic signed [2*WIDTH-1:0]       product
);

  localparam int PW   = 2 * WIDTH;
  localparam int ROWS = 11;
  localparam int HALF = (WIDTH + 1) / 2;

  // Sign-extension constant, minus the sum of 2^(WIDTH + 2j)
  function automatic logic [PW-1:0] sign_constant();
    logic [PW-1:0] total;
    total = '0;
    for (int j = 0; j < DIGITS; j++) begin
      total = total + (PW'(1) << (WIDTH + 2 * j));
    end
    return -total;
  endfunction

  localparam logic [PW-1:0] SIGN_CONSTANT = sign_constant();

  logic [WIDTH:0]      cand_ext;
  logic [WIDTH:0]      cand_double;
  logic [PW-1:0]       rows [ROWS];
  logic [PW-1:0]       neg_bits;

  assign cand_ext    = {multiplicand[WIDTH-1], multiplicand};
  assign cand_double = {multiplicand, 1'b0};

  // Radix-4 partial products
  always_comb begin
    logic           one;
    logic           two;
    logic           neg;
    logic [WIDTH:0] partial;

    neg_bits = '0;
    for (int r = 0; r < ROWS; r++) begin
      rows[r] = '0;
    end
    for (int j = 0; j < DIGITS; j++) begin
      for (int i = 0; i <= WIDTH; i++) begin
        one        = digits[i >= HALF][3*j];
        two        = digits[i >= HALF][3*j+1];
        neg        = digits[i >= HALF][3*j+2];
        partial[i] = ((one & cand_ext[i]) | (two & cand_double[i])) ^ neg;
      end
      rows[j]  = PW'({~partial[WIDTH], partial[WIDTH-1:0]}) << (2 * j);
      neg_bits = neg_bits | (PW'(digits[0][3*j+2]) << (2 * j));
    end
    rows[DIGITS]     = SIGN_CONSTANT | neg_bits;
    rows[DIGITS + 1] = addend;
  end

  // Carry-save reduction, eleven rows to two
  function automatic logic [2*PW-1:0] compress(logic [PW-1:0] a, logic [PW-1:0] b, logic [PW-1:0] c);
    logic [PW-1:0] sum;
    logic [PW-1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [PW-1:0] level1 [8];
  logic [PW-1:0] level2 [6];
  logic [PW-1:0] level3 [4];
  logic [PW-1:0] level4 [3];
  logic [PW-1:0] level5 [2];

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
  assign level1[6]              = rows[9];
  assign level1[7]              = rows[10];

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign level2[4]              = level1[6];
  assign level2[5]              = level1[7];

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2]              = level3[3];

  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);

  // Stage registers
  logic [PW-1:0] sum_q;
  logic [PW-1:0] carry_q;

  always_ff @(posedge clk) begin
    sum_q   <= level5[0];
    carry_q <= level5[1];
  end

  // Carry-propagate add
  assign product = sum_q + carry_q;

endmodule
