// =============================================================================
// mle_reciprocal.sv  Reciprocal by seed table and linear step
// =============================================================================

module mle_reciprocal #(
  parameter int WIDTH  = 16,
  parameter int DIGITS = (WIDTH + 1) / 2
) (
  input  logic                     clk,
  input  logic [WIDTH-1:0]         mantissa,
  output logic [WIDTH-1:0]         reciprocal,
  output logic [3:0][3*DIGITS-1:0] reciprocal_digits
);

  localparam int FRAC = WIDTH - 7;
  localparam int PW   = 2 * WIDTH;

  // Seeds round(2^23 / (64 + j)), rounded half up, and the negated
  // differences, so that the slope product needs no negation
  function automatic logic [64:0][17:0] seed_table();
    logic [64:0][17:0] table_value;
    for (int j = 0; j <= 64; j++) begin
      table_value[j] = 18'(((1 << 24) + 64 + j) / (2 * (64 + j)));
    end
    return table_value;
  endfunction

  function automatic logic [63:0][11:0] slope_table();
    logic [64:0][17:0] seeds;
    logic [63:0][11:0] table_value;
    seeds = seed_table();
    for (int j = 0; j < 64; j++) begin
      table_value[j] = 12'(seeds[j+1] - seeds[j]);
    end
    return table_value;
  endfunction

  localparam logic [64:0][17:0] SEED  = seed_table();
  localparam logic [63:0][11:0] SLOPE = slope_table();

  logic [5:0]          index;
  logic [3*DIGITS-1:0] frac_digits;
  logic [17:0]         seed_q;
  logic [11:0]         slope_q;
  logic [1:0][3*DIGITS-1:0] frac_digits_q;

  // Table stage
  assign index = mantissa[WIDTH-2:WIDTH-7];

  mle_booth_recoder #(
    .WIDTH (WIDTH)
  ) u_frac_recoder (
    .multiplier (WIDTH'(mantissa[FRAC-1:0])),
    .digits     (frac_digits)
  );

  always_ff @(posedge clk) begin
    seed_q        <= SEED[index];
    slope_q       <= SLOPE[index];
    frac_digits_q <= {2{frac_digits}};
  end

  // Linear step: seed - floor(slope * frac / 2^FRAC), as
  // floor((seed * 2^FRAC + 2^FRAC - 1 - slope * frac) / 2^FRAC)
  logic [WIDTH-1:0] step_multiplicand;
  logic [PW-1:0]    step_addend;
  logic [PW-1:0]    step_sum;
  logic [17:0]      r17;

  assign step_multiplicand = WIDTH'(signed'(slope_q));
  assign step_addend       = (PW'(seed_q) << FRAC) | PW'({FRAC{1'b1}});

  mle_multiplier #(
    .WIDTH (WIDTH)
  ) u_m3 (
    .clk          (clk),
    .digits       (frac_digits_q),
    .multiplicand (step_multiplicand),
    .addend       (step_addend),
    .product      (step_sum)
  );

  assign r17 = step_sum[FRAC+17:FRAC];

  // Result, limited to the largest positive WIDTH-bit value, and its digits
  // in four copies, two for each of the multipliers that it feeds
  logic [WIDTH-1:0]    reciprocal_next;
  logic [3*DIGITS-1:0] reciprocal_next_digits;

  assign reciprocal_next = r17[17] ? {1'b0, {(WIDTH-1){1'b1}}} : WIDTH'(r17 >> (18 - WIDTH));

  mle_booth_recoder #(
    .WIDTH (WIDTH)
  ) u_result_recoder (
    .multiplier (reciprocal_next),
    .digits     (reciprocal_next_digits)
  );

  always_ff @(posedge clk) begin
    reciprocal        <= reciprocal_next;
    reciprocal_digits <= {4{reciprocal_next_digits}};
  end

endmodule
