// ==========================================================================
// frame_sync_miter.sv
// Frame sync against a mutated copy, same inputs
// ==========================================================================

module frame_sync_miter #(
  parameter bit SIG_ERROR_WITH_VALID = 1'b0,
  parameter bit SIGNAL_GROUP_HELPERS = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctl_enable,
  input  logic [1:0]  ctl_preamble_sel,
  input  logic [6:0]  ctl_threshold,
  input  logic [3:0]  ctl_iter_limit,
  input  logic [2:0]  ctl_num_streams,
  input  logic [1:0]  ctl_position,
  input  logic        raw_valid,
  input  logic [7:0]  raw_bits,
  input  logic        late_valid,
  input  logic [7:0]  late_bits,
  input  logic        wr_in_reset,
  input  logic        match_valid,
  input  logic [3:0]  match_lane,
  input  logic [7:0]  match_rotation
);

  // match_valid, match_lane and match_rotation feed both copies only when
  // the correlator is replaced by correlator_stub.sv

  typedef struct packed {
    logic [1:0]  rotation;
    logic        sig_valid;
    logic [31:0] sig_word;
    logic        sig_error;
    logic        frm_start;
    logic        frm_rate;
    logic [3:0]  frm_iter_limit;
    logic [15:0] frm_words;
    logic        frm_abort;
    logic        pay_valid;
    logic [7:0]  pay_data;
    logic        lock;
  } ports_t;

  ports_t gold;
  ports_t gate;

  bbrx_frame_sync u_gold (
    .clk, .rst_n, .scan_en, .ctl_enable, .ctl_preamble_sel, .ctl_threshold,
    .ctl_iter_limit, .ctl_num_streams, .ctl_position, .raw_valid, .raw_bits,
    .late_valid, .late_bits, .wr_in_reset,
    .rotation       (gold.rotation),
    .sig_valid      (gold.sig_valid),
    .sig_word       (gold.sig_word),
    .sig_error      (gold.sig_error),
    .frm_start      (gold.frm_start),
    .frm_rate       (gold.frm_rate),
    .frm_iter_limit (gold.frm_iter_limit),
    .frm_words      (gold.frm_words),
    .frm_abort      (gold.frm_abort),
    .pay_valid      (gold.pay_valid),
    .pay_data       (gold.pay_data),
    .lock           (gold.lock)
  );

  bbrx_frame_sync_mutant u_gate (
    .clk, .rst_n, .scan_en, .ctl_enable, .ctl_preamble_sel, .ctl_threshold,
    .ctl_iter_limit, .ctl_num_streams, .ctl_position, .raw_valid, .raw_bits,
    .late_valid, .late_bits, .wr_in_reset,
    .rotation       (gate.rotation),
    .sig_valid      (gate.sig_valid),
    .sig_word       (gate.sig_word),
    .sig_error      (gate.sig_error),
    .frm_start      (gate.frm_start),
    .frm_rate       (gate.frm_rate),
    .frm_iter_limit (gate.frm_iter_limit),
    .frm_words      (gate.frm_words),
    .frm_abort      (gate.frm_abort),
    .pay_valid      (gate.pay_valid),
    .pay_data       (gate.pay_data),
    .lock           (gate.lock)
  );

  // The interface defines sig_error only with sig_valid
  ports_t mask;

  always_comb begin
    mask = '1;
    if (SIG_ERROR_WITH_VALID) begin
      mask.sig_error = gold.sig_valid;
    end
  end

  always_comb begin
    assert ((gold & mask) == (gate & mask));
  end

  // ------------------------------------------------------------------------
  // Induction helpers for a change of sig_group[7]
  // ------------------------------------------------------------------------

  // Every register of both copies is equal but bit 7 of sig_group and
  // held_group and chip_final. These may differ only where they are not
  // used: sig_group outside SIGNAL, held_group without held_chip and
  // chip_final without chip_valid. Together with the ports this is
  // inductive in one step.
  if (SIGNAL_GROUP_HELPERS) begin : g_helpers
    always_comb begin
      assert (u_gold.state == u_gate.state);
      assert (u_gold.rotation == u_gate.rotation);
      assert (u_gold.sig_group[6:0] == u_gate.sig_group[6:0]);
      assert (u_gold.frame_lane == u_gate.frame_lane);
      assert (u_gold.frame_streams == u_gate.frame_streams);
      assert (u_gold.frame_position == u_gate.frame_position);
      assert (u_gold.frame_iter_limit == u_gate.frame_iter_limit);
      assert (u_gold.previous == u_gate.previous);
      assert (u_gold.gap_count == u_gate.gap_count);
      assert (u_gold.gap_timeout == u_gate.gap_timeout);
      for (int n = 0; n < 3; n++) begin
        assert (u_gold.held_valid[n] == u_gate.held_valid[n]);
        assert (u_gold.held_data[n] == u_gate.held_data[n]);
      end
      assert (u_gold.held_chip == u_gate.held_chip);
      assert (u_gold.held_group[6:0] == u_gate.held_group[6:0]);
      assert (u_gold.chip_valid == u_gate.chip_valid);
      assert (u_gold.chip_count == u_gate.chip_count);
      assert (u_gold.chip_first == u_gate.chip_first);
      assert (u_gold.chip_last == u_gate.chip_last);
      assert (u_gold.bit_sum == u_gate.bit_sum);
      assert (u_gold.word_done == u_gate.word_done);
      assert (u_gold.check_done == u_gate.check_done);
      assert (u_gold.check_ok == u_gate.check_ok);
      assert (u_gold.divide_busy == u_gate.divide_busy);
      assert (u_gold.divide_steps == u_gate.divide_steps);
      assert (u_gold.divide_shift == u_gate.divide_shift);
      assert (u_gold.divide_rest == u_gate.divide_rest);
      assert (u_gold.cw_group == u_gate.cw_group);
      assert (u_gold.cw_ending == u_gate.cw_ending);
      assert (u_gold.bits_left == u_gate.bits_left);
      assert (u_gold.last_codeword == u_gate.last_codeword);

      assert ((u_gold.sig_group[7] == u_gate.sig_group[7]) || (u_gold.state == 3'd0));
      assert ((u_gold.held_group[7] == u_gate.held_group[7]) || !u_gold.held_chip);
      assert ((u_gold.chip_final == u_gate.chip_final) || !u_gold.chip_valid);
    end
  end

endmodule
