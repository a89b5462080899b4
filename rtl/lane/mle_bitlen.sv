// =============================================================================
// mle_bitlen.sv  Position of the highest set bit, plus one
// =============================================================================

module mle_bitlen #(
  parameter int WIDTH = 64,
  parameter int LOG   = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] value,
  output logic [LOG:0]     length
);

  localparam int SPAN = 1 << LOG;

  // Binary tree of (found, position) pairs, log depth
  always_comb begin
    logic           found    [LOG+1][SPAN];
    logic [LOG-1:0] position [LOG+1][SPAN];

    for (int level = 0; level <= LOG; level++) begin
      for (int g = 0; g < SPAN; g++) begin
        found[level][g]    = 1'b0;
        position[level][g] = '0;
      end
    end

    for (int g = 0; g < WIDTH; g++) begin
      found[0][g] = value[g];
    end

    for (int level = 1; level <= LOG; level++) begin
      for (int g = 0; g < (SPAN >> level); g++) begin
        found[level][g] = found[level-1][2*g+1] | found[level-1][2*g];
        if (found[level-1][2*g+1]) begin
          position[level][g] = position[level-1][2*g+1] | LOG'(1 << (level - 1));
        end
        else begin
          position[level][g] = position[level-1][2*g];
        end
      end
    end

    length = found[LOG][0] ? ((LOG+1)'(position[LOG][0]) + 1'b1) : '0;
  end

endmodule
