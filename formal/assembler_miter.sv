// ==========================================================================
// assembler_miter.sv
// Codeword assembler against a mutated copy, seen by the decoder
// ==========================================================================

module assembler_miter
  import bbrx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       frm_abort,
  input  logic       pay_valid,
  input  logic [7:0] pay_data,
  input  logic       frm_rate,
  input  logic [3:0] frm_iter_limit
);

  logic              gold_ready;
  logic              gate_ready;
  logic [N_BITS-1:0] gold_bits;
  logic [N_BITS-1:0] gate_bits;

  bbrx_cw_assembler u_gold (
    .clk, .rst_n, .scan_en, .frm_abort, .pay_valid, .pay_data,
    .cw_ready (gold_ready),
    .cw_bits  (gold_bits)
  );

  bbrx_cw_assembler_mutant u_gate (
    .clk, .rst_n, .scan_en, .frm_abort, .pay_valid, .pay_data,
    .cw_ready (gate_ready),
    .cw_bits  (gate_bits)
  );

  // The decoder reads the bank under decode only in its load cycle and
  // while it runs. Its success flag is cut free in the proof script, so
  // every stop from the first layer cycle to the iteration limit is covered.
  logic [K_R34-1:0] info_bits;
  logic             cw_done;
  logic             cw_fail;
  logic             reading;

  bbrx_ldpc_decoder u_decoder (
    .clk, .rst_n, .scan_en, .frm_rate, .frm_iter_limit,
    .cw_ready    (gold_ready),
    .cw_bits     (gold_bits),
    .info_bits   (info_bits),
    .sts_cw_done (cw_done),
    .sts_cw_fail (cw_fail)
  );

  assign reading = gold_ready | u_decoder.running;

  always_comb begin
    assert (gold_ready == gate_ready);
    assert (!reading || (gold_bits == gate_bits));
  end

endmodule
