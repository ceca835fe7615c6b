// ==========================================================================
// bbrx_phy_capture.sv
// PHY sample capture and phase-request output
// ==========================================================================

module bbrx_phy_capture (
  input  logic       rx_clk,
  input  logic       rx_rst_n,
  input  logic [7:0] phy_sample,
  output logic [1:0] phy_phase_req,
  output logic       rx_rst_sync_n,
  output logic [7:0] sample_q,
  input  logic       phase_toggle,
  input  logic [1:0] phase_code,
  output logic       phase_ack
);

  // ------------------------------------------------------------------------
  // Reset and sample capture
  // ------------------------------------------------------------------------

  bbrx_reset_sync u_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .rst_n_out (rx_rst_sync_n)
  );

  // The capture flop takes no reset and no enable, so nothing sits between
  // the pin and its D input
  always_ff @(posedge rx_clk) begin
    sample_q <= phy_sample;
  end

  // ------------------------------------------------------------------------
  // Phase request, rx side of the toggle handshake
  // ------------------------------------------------------------------------

  logic       toggle_sync;
  logic       toggle_seen;
  logic [2:0] hold_count;
  logic       pending;
  logic       code_legal;

  bbrx_sync u_toggle_sync (
    .clk (rx_clk),
    .d   (phase_toggle),
    .q   (toggle_sync)
  );

  assign pending    = (toggle_sync != toggle_seen) && (phy_phase_req == 2'b00);
  assign code_legal = phase_code[1] ^ phase_code[0];

  // The code is stable while the toggle is in flight. An illegal code, which
  // only a core reset in mid-request can leave, is acknowledged unsent. The
  // hold count wraps to 0 as the request ends.
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_sync_n) begin
      phy_phase_req <= 2'b00;
      hold_count    <= 3'd0;
      toggle_seen   <= toggle_sync;
    end else if (pending) begin
      if (code_legal) begin
        phy_phase_req <= phase_code;
      end else begin
        toggle_seen <= toggle_sync;
      end
    end else if (phy_phase_req != 2'b00) begin
      hold_count <= hold_count + 3'd1;
      if (hold_count == 3'd7) begin
        phy_phase_req <= 2'b00;
        toggle_seen   <= toggle_sync;
      end
    end
  end

  assign phase_ack = toggle_seen;

endmodule
