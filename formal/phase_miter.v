// ==========================================================================
// phase_miter.v
// Phase-request handshake against a mutated core side
// ==========================================================================

// Plain Verilog, read with read_verilog -formal, because the clocks are
// made from the solver's global clock, which read_slang does not take
module phase_miter #(
  parameter RX_CLOCK_RUNS = 1
) (
  input       rx_toggle,
  input       core_rst_n,
  input       rx_rst_n,
  input       cfg_enable,
  input [1:0] cfg_preamble_sel,
  input [6:0] cfg_threshold,
  input [3:0] cfg_iter_limit,
  input [2:0] cfg_num_streams,
  input [1:0] cfg_position,
  input [1:0] cfg_phase_req,
  input       cfg_phase_valid,
  input       lock,
  input       overflow,
  input       underflow
);

  // ------------------------------------------------------------------------
  // Clocks in steps of the solver
  // ------------------------------------------------------------------------

  // core_clk has a period of 6 steps. rx_clk toggles when the solver asks,
  // after at least 2 steps; with RX_CLOCK_RUNS it must toggle within 5, so
  // its period is 4 to 10 steps, which holds 864 MHz against 1.152 GHz
  // (8 steps) with any offset in ppm. Without it rx_clk may stop.
  reg       core_clk = 1'b0;
  reg [1:0] core_steps = 2'd0;
  reg       rx_clk = 1'b0;
  reg [2:0] rx_steps = 3'd0;
  wire      rx_turn;
  wire      core_rise;

  assign rx_turn   = (rx_steps >= 3'd1) && (rx_toggle || (RX_CLOCK_RUNS && (rx_steps >= 3'd4)));
  assign core_rise = !core_clk && (core_steps >= 2'd2);

  always @($global_clock) begin
    if (core_steps >= 2'd2) begin
      core_steps <= 2'd0;
      core_clk   <= !core_clk;
    end else begin
      core_steps <= core_steps + 2'd1;
    end
    if (rx_turn) begin
      rx_steps <= 3'd0;
      rx_clk   <= !rx_clk;
    end else if (rx_steps != 3'd7) begin
      rx_steps <= rx_steps + 3'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Core reset held for three apb_clk cycles
  // ------------------------------------------------------------------------

  // The interface asks for 30 ns, 34 core_clk cycles
  reg       core_rst_past = 1'b0;
  reg [5:0] reset_edges = 6'd0;

  always @($global_clock) begin
    core_rst_past <= core_rst_n;
    if (core_rst_n) begin
      reset_edges <= 6'd0;
    end else if (core_rise && (reset_edges != 6'd63)) begin
      reset_edges <= reset_edges + 6'd1;
    end
  end

  always @* begin
    assume (core_rst_past || !core_rst_n || (reset_edges >= 6'd34));
  end

  // ------------------------------------------------------------------------
  // Core side and rx side of both versions
  // ------------------------------------------------------------------------

  wire        gold_rst_n;
  wire        gold_enable;
  wire [1:0]  gold_preamble_sel;
  wire [6:0]  gold_threshold;
  wire [3:0]  gold_iter_limit;
  wire [2:0]  gold_num_streams;
  wire [1:0]  gold_position;
  wire        gold_toggle;
  wire [1:0]  gold_code;
  wire        gold_ack;
  wire [3:0]  gold_status;
  wire [1:0]  gold_phase_req;
  wire        gold_rx_rst_n;
  wire [7:0]  gold_sample;

  wire        gate_rst_n;
  wire        gate_enable;
  wire [1:0]  gate_preamble_sel;
  wire [6:0]  gate_threshold;
  wire [3:0]  gate_iter_limit;
  wire [2:0]  gate_num_streams;
  wire [1:0]  gate_position;
  wire        gate_toggle;
  wire [1:0]  gate_code;
  wire        gate_ack;
  wire [3:0]  gate_status;
  wire [1:0]  gate_phase_req;
  wire        gate_rx_rst_n;
  wire [7:0]  gate_sample;

  bbrx_stream_ctrl u_gold_ctrl (
    .clk              (core_clk),
    .core_rst_n       (core_rst_n),
    .rst_n            (gold_rst_n),
    .cfg_enable       (cfg_enable),
    .cfg_preamble_sel (cfg_preamble_sel),
    .cfg_threshold    (cfg_threshold),
    .cfg_iter_limit   (cfg_iter_limit),
    .cfg_num_streams  (cfg_num_streams),
    .cfg_position     (cfg_position),
    .cfg_phase_req    (cfg_phase_req),
    .cfg_phase_valid  (cfg_phase_valid),
    .ctl_enable       (gold_enable),
    .ctl_preamble_sel (gold_preamble_sel),
    .ctl_threshold    (gold_threshold),
    .ctl_iter_limit   (gold_iter_limit),
    .ctl_num_streams  (gold_num_streams),
    .ctl_position     (gold_position),
    .phase_toggle     (gold_toggle),
    .phase_code       (gold_code),
    .phase_ack        (gold_ack),
    .lock             (lock),
    .overflow         (overflow),
    .underflow        (underflow),
    .sts_lock         (gold_status[0]),
    .sts_overflow     (gold_status[1]),
    .sts_underflow    (gold_status[2]),
    .sts_phase_busy   (gold_status[3])
  );

  bbrx_phy_capture u_gold_capture (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .phy_sample    (8'd0),
    .phy_phase_req (gold_phase_req),
    .rx_rst_sync_n (gold_rx_rst_n),
    .sample_q      (gold_sample),
    .phase_toggle  (gold_toggle),
    .phase_code    (gold_code),
    .phase_ack     (gold_ack)
  );

  bbrx_stream_ctrl_mutant u_gate_ctrl (
    .clk              (core_clk),
    .core_rst_n       (core_rst_n),
    .rst_n            (gate_rst_n),
    .cfg_enable       (cfg_enable),
    .cfg_preamble_sel (cfg_preamble_sel),
    .cfg_threshold    (cfg_threshold),
    .cfg_iter_limit   (cfg_iter_limit),
    .cfg_num_streams  (cfg_num_streams),
    .cfg_position     (cfg_position),
    .cfg_phase_req    (cfg_phase_req),
    .cfg_phase_valid  (cfg_phase_valid),
    .ctl_enable       (gate_enable),
    .ctl_preamble_sel (gate_preamble_sel),
    .ctl_threshold    (gate_threshold),
    .ctl_iter_limit   (gate_iter_limit),
    .ctl_num_streams  (gate_num_streams),
    .ctl_position     (gate_position),
    .phase_toggle     (gate_toggle),
    .phase_code       (gate_code),
    .phase_ack        (gate_ack),
    .lock             (lock),
    .overflow         (overflow),
    .underflow        (underflow),
    .sts_lock         (gate_status[0]),
    .sts_overflow     (gate_status[1]),
    .sts_underflow    (gate_status[2]),
    .sts_phase_busy   (gate_status[3])
  );

  bbrx_phy_capture u_gate_capture (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .phy_sample    (8'd0),
    .phy_phase_req (gate_phase_req),
    .rx_rst_sync_n (gate_rx_rst_n),
    .sample_q      (gate_sample),
    .phase_toggle  (gate_toggle),
    .phase_code    (gate_code),
    .phase_ack     (gate_ack)
  );

  // Every port of the partition that these units drive
  always @* begin
    assert ({gold_rst_n, gold_enable, gold_preamble_sel, gold_threshold, gold_iter_limit,
             gold_num_streams, gold_position, gold_status, gold_phase_req}
            == {gate_rst_n, gate_enable, gate_preamble_sel, gate_threshold, gate_iter_limit,
                gate_num_streams, gate_position, gate_status, gate_phase_req});
  end

endmodule
