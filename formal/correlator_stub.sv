// ==========================================================================
// correlator_stub.sv
// Correlator outputs as free inputs shared by both copies
// ==========================================================================

// Both copies of frame sync see one correlator output sequence, which the
// solver picks freely in every cycle. This covers every sequence the real
// correlator can give, and it leaves the frame sync without a gated clock.
module bbrx_correlator
  import bbrx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       flush,
  input  logic [1:0] preamble_sel,
  input  logic [6:0] threshold,
  input  logic       raw_valid,
  input  logic [7:0] raw_bits,
  output logic       match_valid,
  output logic [3:0] match_lane,
  output logic [7:0] match_rotation
);

  assign match_valid    = frame_sync_miter.match_valid;
  assign match_lane     = frame_sync_miter.match_lane;
  assign match_rotation = frame_sync_miter.match_rotation;

endmodule
