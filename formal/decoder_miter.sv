// ==========================================================================
// decoder_miter.sv
// LDPC decoder against a mutated copy, same inputs
// ==========================================================================

module decoder_miter
  import bbrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              frm_rate,
  input  logic [3:0]        frm_iter_limit,
  input  logic              cw_ready,
  input  logic [N_BITS-1:0] cw_bits
);

  logic [K_R34-1:0] gold_info;
  logic [K_R34-1:0] gate_info;
  logic             gold_done;
  logic             gate_done;
  logic             gold_fail;
  logic             gate_fail;

  bbrx_ldpc_decoder u_gold (
    .clk, .rst_n, .scan_en, .frm_rate, .frm_iter_limit, .cw_ready, .cw_bits,
    .info_bits   (gold_info),
    .sts_cw_done (gold_done),
    .sts_cw_fail (gold_fail)
  );

  bbrx_ldpc_decoder_mutant u_gate (
    .clk, .rst_n, .scan_en, .frm_rate, .frm_iter_limit, .cw_ready, .cw_bits,
    .info_bits   (gate_info),
    .sts_cw_done (gate_done),
    .sts_cw_fail (gate_fail)
  );

  always_comb begin
    assert ((gold_info == gate_info) && (gold_done == gate_done) && (gold_fail == gate_fail));
  end

endmodule
