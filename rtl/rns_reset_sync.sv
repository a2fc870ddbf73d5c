// ============================================================================
// rns_reset_sync.sv : core reset synchronizer
// ============================================================================

module rns_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // The stages have no reset of their own and shift in the raw level, so the
  // reset asserts within three edges and releases on the third clean one.
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n};
  end

  assign rst = ~stage[2];

endmodule
