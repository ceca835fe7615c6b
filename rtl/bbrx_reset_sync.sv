// ==========================================================================
// bbrx_reset_sync.sv
// Two-stage reset synchronizer, synchronous assertion and release
// ==========================================================================

module bbrx_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Both edges are synchronous because ASAP7 scan flops have no asynchronous
  // reset, so the clock must run while the reset is asserted
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
