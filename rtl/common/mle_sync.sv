// =============================================================================
// mle_sync.sv  Multi-stage synchronizer for single-bit signals
// =============================================================================

module mle_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH  = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] chain_q;

  always_ff @(posedge clk) begin
    chain_q[0] <= d;
    for (int i = 1; i < STAGES; i++) begin
      chain_q[i] <= chain_q[i-1];
    end
  end

  assign q = chain_q[STAGES-1];

endmodule
