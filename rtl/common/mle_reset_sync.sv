// =============================================================================
// mle_reset_sync.sv  Reset synchronizer, asynchronous assert
// =============================================================================

module mle_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;

  // These flops and the top's lane reset pipeline are the only asynchronously
  // reset flops of the design, and they stay off the scan chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end
    else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign rst_n_out = sync_q;

endmodule
