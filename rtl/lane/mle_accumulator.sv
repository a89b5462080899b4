// =============================================================================
// mle_accumulator.sv  48-bit wrapping sum, one term a cycle
// =============================================================================

module mle_accumulator (
  input  logic        clk,
  input  logic        clear,
  input  logic [47:0] term,
  output logic [47:0] sum
);

  // The loop holds the adder alone; idle cycles bring a zero term.
  always_ff @(posedge clk) begin
    if (clear) begin
      sum <= '0;
    end
    else begin
      sum <= sum + term;
    end
  end

endmodule
