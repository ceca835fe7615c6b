// ==========================================================================
// bbrx_stream.sv
// Stream partition: PHY port to decoded words
// ==========================================================================

module bbrx_stream
  import bbrx_pkg::*;
(
  // PHY, south edge
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [7:0]  phy_sample,
  output logic [1:0]  phy_phase_req,

  // Clock, reset and scan
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // Configuration
  input  logic        cfg_enable,
  input  logic [1:0]  cfg_preamble_sel,
  input  logic [6:0]  cfg_threshold,
  input  logic [3:0]  cfg_iter_limit,
  input  logic [2:0]  cfg_num_streams,
  input  logic [1:0]  cfg_position,
  input  logic [1:0]  cfg_phase_req,
  input  logic        cfg_phase_valid,

  // Signaling
  output logic        sig_valid,
  output logic [31:0] sig_word,
  output logic        sig_error,

  // Decoded data
  output logic [63:0] dec_data,
  output logic        dec_valid,
  output logic        dec_sof,
  output logic        dec_eof,
  output logic        dec_abort,
  output logic        dec_cw_fail,

  // Status
  output logic        sts_lock,
  output logic        sts_overflow,
  output logic        sts_underflow,
  output logic        sts_phase_busy,
  output logic        sts_cw_done,
  output logic        sts_cw_fail
);

  // ------------------------------------------------------------------------
  // Internal nets
  // ------------------------------------------------------------------------

  logic              rst_n;
  logic              rx_rst_sync_n;
  logic [7:0]        sample_q;

  logic              phase_toggle;
  logic [1:0]        phase_code;
  logic              phase_ack;

  logic              ctl_enable;
  logic [1:0]        ctl_preamble_sel;
  logic [6:0]        ctl_threshold;
  logic [3:0]        ctl_iter_limit;
  logic [2:0]        ctl_num_streams;
  logic [1:0]        ctl_position;

  logic              rd_valid;
  logic [7:0]        rd_data;
  logic              wr_in_reset;
  logic              overflow;
  logic              underflow;

  logic              raw_valid;
  logic [7:0]        raw_bits;
  logic              late_valid;
  logic [7:0]        late_bits;
  logic [1:0]        rotation;
  logic              lock;

  logic              frm_start;
  logic              frm_rate;
  logic [3:0]        frm_iter_limit;
  logic [15:0]       frm_words;
  logic              frm_abort;
  logic              pay_valid;
  logic [7:0]        pay_data;

  logic              cw_ready;
  logic [N_BITS-1:0] cw_bits;
  logic [K_R34-1:0]  info_bits;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // rx_clk side
  // ------------------------------------------------------------------------

  bbrx_phy_capture u_phy_capture (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .phy_sample    (phy_sample),
    .phy_phase_req (phy_phase_req),
    .rx_rst_sync_n (rx_rst_sync_n),
    .sample_q      (sample_q),
    .phase_toggle  (phase_toggle),
    .phase_code    (phase_code),
    .phase_ack     (phase_ack)
  );

  bbrx_elastic_buffer u_elastic_buffer (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_sync_n),
    .wr_data     (sample_q),
    .clk         (core_clk),
    .rst_n       (rst_n),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .wr_in_reset (wr_in_reset),
    .overflow    (overflow),
    .underflow   (underflow)
  );

  // ------------------------------------------------------------------------
  // Control and status
  // ------------------------------------------------------------------------

  bbrx_stream_ctrl u_stream_ctrl (
    .clk              (core_clk),
    .core_rst_n       (core_rst_n),
    .rst_n            (rst_n),
    .cfg_enable       (cfg_enable),
    .cfg_preamble_sel (cfg_preamble_sel),
    .cfg_threshold    (cfg_threshold),
    .cfg_iter_limit   (cfg_iter_limit),
    .cfg_num_streams  (cfg_num_streams),
    .cfg_position     (cfg_position),
    .cfg_phase_req    (cfg_phase_req),
    .cfg_phase_valid  (cfg_phase_valid),
    .ctl_enable       (ctl_enable),
    .ctl_preamble_sel (ctl_preamble_sel),
    .ctl_threshold    (ctl_threshold),
    .ctl_iter_limit   (ctl_iter_limit),
    .ctl_num_streams  (ctl_num_streams),
    .ctl_position     (ctl_position),
    .phase_toggle     (phase_toggle),
    .phase_code       (phase_code),
    .phase_ack        (phase_ack),
    .lock             (lock),
    .overflow         (overflow),
    .underflow        (underflow),
    .sts_lock         (sts_lock),
    .sts_overflow     (sts_overflow),
    .sts_underflow    (sts_underflow),
    .sts_phase_busy   (sts_phase_busy)
  );

  // ------------------------------------------------------------------------
  // Detection and frame sync
  // ------------------------------------------------------------------------

  bbrx_diff_detector u_diff_detector (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .in_valid   (rd_valid),
    .in_data    (rd_data),
    .rotation   (rotation),
    .raw_valid  (raw_valid),
    .raw_bits   (raw_bits),
    .late_valid (late_valid),
    .late_bits  (late_bits)
  );

  bbrx_frame_sync u_frame_sync (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .ctl_enable       (ctl_enable),
    .ctl_preamble_sel (ctl_preamble_sel),
    .ctl_threshold    (ctl_threshold),
    .ctl_iter_limit   (ctl_iter_limit),
    .ctl_num_streams  (ctl_num_streams),
    .ctl_position     (ctl_position),
    .raw_valid        (raw_valid),
    .raw_bits         (raw_bits),
    .late_valid       (late_valid),
    .late_bits        (late_bits),
    .rotation         (rotation),
    .wr_in_reset      (wr_in_reset),
    .sig_valid        (sig_valid),
    .sig_word         (sig_word),
    .sig_error        (sig_error),
    .frm_start        (frm_start),
    .frm_rate         (frm_rate),
    .frm_iter_limit   (frm_iter_limit),
    .frm_words        (frm_words),
    .frm_abort        (frm_abort),
    .pay_valid        (pay_valid),
    .pay_data         (pay_data),
    .lock             (lock)
  );

  // ------------------------------------------------------------------------
  // Decode chain
  // ------------------------------------------------------------------------

  bbrx_cw_assembler u_cw_assembler (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .frm_abort (frm_abort),
    .pay_valid (pay_valid),
    .pay_data  (pay_data),
    .cw_ready  (cw_ready),
    .cw_bits   (cw_bits)
  );

  bbrx_ldpc_decoder u_ldpc_decoder (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .frm_rate       (frm_rate),
    .frm_iter_limit (frm_iter_limit),
    .cw_ready       (cw_ready),
    .cw_bits        (cw_bits),
    .info_bits      (info_bits),
    .sts_cw_done    (sts_cw_done),
    .sts_cw_fail    (sts_cw_fail)
  );

  bbrx_out_packer u_out_packer (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .frm_start   (frm_start),
    .frm_abort   (frm_abort),
    .frm_rate    (frm_rate),
    .frm_words   (frm_words),
    .cw_ready    (cw_ready),
    .cw_done     (sts_cw_done),
    .cw_fail     (sts_cw_fail),
    .info_bits   (info_bits),
    .dec_data    (dec_data),
    .dec_valid   (dec_valid),
    .dec_sof     (dec_sof),
    .dec_eof     (dec_eof),
    .dec_abort   (dec_abort),
    .dec_cw_fail (dec_cw_fail)
  );

endmodule
