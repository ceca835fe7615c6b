// ==========================================================================
// bbrx_stream_ctrl.sv
// Core reset, configuration registers, status and phase request
// ==========================================================================

module bbrx_stream_ctrl (
  input  logic       clk,
  input  logic       core_rst_n,
  output logic       rst_n,
  input  logic       cfg_enable,
  input  logic [1:0] cfg_preamble_sel,
  input  logic [6:0] cfg_threshold,
  input  logic [3:0] cfg_iter_limit,
  input  logic [2:0] cfg_num_streams,
  input  logic [1:0] cfg_position,
  input  logic [1:0] cfg_phase_req,
  input  logic       cfg_phase_valid,
  output logic       ctl_enable,
  output logic [1:0] ctl_preamble_sel,
  output logic [6:0] ctl_threshold,
  output logic [3:0] ctl_iter_limit,
  output logic [2:0] ctl_num_streams,
  output logic [1:0] ctl_position,
  output logic       phase_toggle,
  output logic [1:0] phase_code,
  input  logic       phase_ack,
  input  logic       lock,
  input  logic       overflow,
  input  logic       underflow,
  output logic       sts_lock,
  output logic       sts_overflow,
  output logic       sts_underflow,
  output logic       sts_phase_busy
);

  bbrx_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_n)
  );

  // ------------------------------------------------------------------------
  // Configuration inputs
  // ------------------------------------------------------------------------

  logic [1:0] phase_req_q;
  logic       phase_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_enable       <= 1'b0;
      ctl_preamble_sel <= 2'd0;
      ctl_threshold    <= 7'd0;
      ctl_iter_limit   <= 4'd0;
      ctl_num_streams  <= 3'd0;
      ctl_position     <= 2'd0;
      phase_req_q      <= 2'd0;
      phase_valid_q    <= 1'b0;
    end else begin
      ctl_enable       <= cfg_enable;
      ctl_preamble_sel <= cfg_preamble_sel;
      ctl_threshold    <= cfg_threshold;
      ctl_iter_limit   <= cfg_iter_limit;
      ctl_num_streams  <= cfg_num_streams;
      ctl_position     <= cfg_position;
      phase_req_q      <= cfg_phase_req;
      phase_valid_q    <= cfg_phase_valid;
    end
  end

  // ------------------------------------------------------------------------
  // Phase request, core side of the toggle handshake
  // ------------------------------------------------------------------------

  logic ack_sync;
  logic phase_busy;
  logic phase_accept;

  bbrx_sync u_ack_sync (
    .clk (clk),
    .d   (phase_ack),
    .q   (ack_sync)
  );

  assign phase_busy   = (phase_toggle != ack_sync);
  assign phase_accept = phase_valid_q && !phase_busy && (phase_req_q[1] ^ phase_req_q[0]);

  // The code register changes only with the toggle, so it is stable while
  // the rx side samples it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_toggle   <= 1'b0;
      phase_code     <= 2'd0;
      sts_phase_busy <= 1'b0;
    end else begin
      if (phase_accept) begin
        phase_toggle <= !phase_toggle;
        phase_code   <= phase_req_q;
      end
      sts_phase_busy <= phase_accept || phase_busy;
    end
  end

  // ------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_lock      <= 1'b0;
      sts_overflow  <= 1'b0;
      sts_underflow <= 1'b0;
    end else begin
      sts_lock      <= lock;
      sts_overflow  <= overflow;
      sts_underflow <= underflow;
    end
  end

endmodule
