// =====================================================================
// ccm_reset_sync.sv
// Two-stage reset synchronizer
// =====================================================================

module ccm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic stage;

  // Assertion and release both pass the two stages. The domain's flops
  // reset synchronously, so an output that changed between edges could
  // leave some of them metastable at the first edge of reset.
  always_ff @(posedge clk) begin
    stage   <= ~rst_n_in;
    rst_out <= stage;
  end

endmodule
