// =============================================================================
// mle_bg_level.sv  Background level by constant reciprocal
// =============================================================================

module mle_bg_level (
  input  logic        clk,
  input  logic [9:0]  bgsum,
  input  logic        edge_peak,
  output logic [11:0] bg_q
);

  // bg_q = floor(256 * bgsum / nbg), nbg = 62 for an edge peak and 61 otherwise,
  // taken as floor(bgsum * K >> 15) with K = 135301 (62) or 137519 (61).
  // The two constants are exact for bgsum 0 to 512 only.
  //   135301 = 2^17 + 2^12 + 2^7 + 2^2 + 1
  //   137519 = 2^17 + 2^13 + 2^8 + 2^6 - 2^11 - 2^4 - 1

  logic [26:0] x;
  logic [26:0] plus_edge;
  logic [26:0] plus_inner;
  logic [26:0] minus_inner;
  logic [26:0] plus_edge_q;
  logic [26:0] plus_inner_q;
  logic [26:0] other_q;
  logic        edge_q;
  logic [26:0] product;

  assign x = {17'd0, bgsum};

  // Stage one: partial sums, both kept so that the edge flag selects after
  // the adders
  assign plus_edge   = {bgsum, bgsum, 7'd0} + {5'd0, bgsum, bgsum, 2'd0};
  assign plus_inner  = {bgsum, 1'b0, bgsum, 6'd0} + (x << 13) + (x << 8);
  assign minus_inner = {6'd0, bgsum, 1'b0, bgsum} + (x << 4);

  always_ff @(posedge clk) begin
    plus_edge_q  <= plus_edge;
    plus_inner_q <= plus_inner;
    other_q      <= edge_peak ? x : ~minus_inner;
    edge_q       <= edge_peak;
  end

  // Stage two: final sum, the inverted operand taking its carry-in
  assign product = (edge_q ? plus_edge_q : plus_inner_q) + other_q + {26'd0, ~edge_q};
  assign bg_q    = product[26:15];

endmodule
