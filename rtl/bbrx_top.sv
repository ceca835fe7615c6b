// ==========================================================================
// bbrx_top.sv
// Four-stream receiver top: realignment, output, registers
// ==========================================================================

module bbrx_top (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        rx_clk0,
  input  logic        rx_rst0_n,
  input  logic [7:0]  phy0_sample,
  output logic [1:0]  phy0_phase_req,
  input  logic        rx_clk1,
  input  logic        rx_rst1_n,
  input  logic [7:0]  phy1_sample,
  output logic [1:0]  phy1_phase_req,
  input  logic        rx_clk2,
  input  logic        rx_rst2_n,
  input  logic [7:0]  phy2_sample,
  output logic [1:0]  phy2_phase_req,
  input  logic        rx_clk3,
  input  logic        rx_rst3_n,
  input  logic [7:0]  phy3_sample,
  output logic [1:0]  phy3_phase_req,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  bbrx_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  bbrx_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .rst_n_out (apb_rst_sync_n)
  );

  // The top's own chains are stitched after placement
  assign scan_out[35:32] = 4'd0;

  // ------------------------------------------------------------------------
  // Stream partitions
  // ------------------------------------------------------------------------

  logic [3:0]       active_mask;
  logic [3:0]       sync_enable;
  logic [2:0]       num_streams;
  logic [3:0][1:0]  position;
  logic [6:0]       cfg_threshold;
  logic [3:0]       cfg_iter_limit;
  logic [7:0]       cfg_preamble_sel;
  logic [1:0]       cfg_phase_req;
  logic [3:0]       cfg_phase_valid;
  logic [3:0]       sig_valid;
  logic [3:0][31:0] sig_word;
  logic [3:0]       sig_error;
  logic [3:0][63:0] dec_data;
  logic [3:0]       dec_valid;
  logic [3:0]       dec_sof;
  logic [3:0]       dec_eof;
  logic [3:0]       dec_abort;
  logic [3:0]       dec_cw_fail;
  logic [3:0]       sts_lock;
  logic [3:0]       sts_overflow;
  logic [3:0]       sts_underflow;
  logic [3:0]       sts_phase_busy;
  logic [3:0]       sts_cw_done;
  logic [3:0]       sts_cw_fail;

  bbrx_stream u_stream0 (
    .rx_clk           (rx_clk0),
    .rx_rst_n         (rx_rst0_n),
    .phy_sample       (phy0_sample),
    .phy_phase_req    (phy0_phase_req),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0+:8]),
    .scan_out         (scan_out[0+:8]),
    .cfg_enable       (sync_enable[0]),
    .cfg_preamble_sel (cfg_preamble_sel[0+:2]),
    .cfg_threshold    (cfg_threshold),
    .cfg_iter_limit   (cfg_iter_limit),
    .cfg_num_streams  (num_streams),
    .cfg_position     (position[0]),
    .cfg_phase_req    (cfg_phase_req),
    .cfg_phase_valid  (cfg_phase_valid[0]),
    .sig_valid        (sig_valid[0]),
    .sig_word         (sig_word[0]),
    .sig_error        (sig_error[0]),
    .dec_data         (dec_data[0]),
    .dec_valid        (dec_valid[0]),
    .dec_sof          (dec_sof[0]),
    .dec_eof          (dec_eof[0]),
    .dec_abort        (dec_abort[0]),
    .dec_cw_fail      (dec_cw_fail[0]),
    .sts_lock         (sts_lock[0]),
    .sts_overflow     (sts_overflow[0]),
    .sts_underflow    (sts_underflow[0]),
    .sts_phase_busy   (sts_phase_busy[0]),
    .sts_cw_done      (sts_cw_done[0]),
    .sts_cw_fail      (sts_cw_fail[0])
  );

  bbrx_stream u_stream1 (
    .rx_clk           (rx_clk1),
    .rx_rst_n         (rx_rst1_n),
    .phy_sample       (phy1_sample),
    .phy_phase_req    (phy1_phase_req),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8+:8]),
    .scan_out         (scan_out[8+:8]),
    .cfg_enable       (sync_enable[1]),
    .cfg_preamble_sel (cfg_preamble_sel[2+:2]),
    .cfg_threshold    (cfg_threshold),
    .cfg_iter_limit   (cfg_iter_limit),
    .cfg_num_streams  (num_streams),
    .cfg_position     (position[1]),
    .cfg_phase_req    (cfg_phase_req),
    .cfg_phase_valid  (cfg_phase_valid[1]),
    .sig_valid        (sig_valid[1]),
    .sig_word         (sig_word[1]),
    .sig_error        (sig_error[1]),
    .dec_data         (dec_data[1]),
    .dec_valid        (dec_valid[1]),
    .dec_sof          (dec_sof[1]),
    .dec_eof          (dec_eof[1]),
    .dec_abort        (dec_abort[1]),
    .dec_cw_fail      (dec_cw_fail[1]),
    .sts_lock         (sts_lock[1]),
    .sts_overflow     (sts_overflow[1]),
    .sts_underflow    (sts_underflow[1]),
    .sts_phase_busy   (sts_phase_busy[1]),
    .sts_cw_done      (sts_cw_done[1]),
    .sts_cw_fail      (sts_cw_fail[1])
  );

  bbrx_stream u_stream2 (
    .rx_clk           (rx_clk2),
    .rx_rst_n         (rx_rst2_n),
    .phy_sample       (phy2_sample),
    .phy_phase_req    (phy2_phase_req),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[16+:8]),
    .scan_out         (scan_out[16+:8]),
    .cfg_enable       (sync_enable[2]),
    .cfg_preamble_sel (cfg_preamble_sel[4+:2]),
    .cfg_threshold    (cfg_threshold),
    .cfg_iter_limit   (cfg_iter_limit),
    .cfg_num_streams  (num_streams),
    .cfg_position     (position[2]),
    .cfg_phase_req    (cfg_phase_req),
    .cfg_phase_valid  (cfg_phase_valid[2]),
    .sig_valid        (sig_valid[2]),
    .sig_word         (sig_word[2]),
    .sig_error        (sig_error[2]),
    .dec_data         (dec_data[2]),
    .dec_valid        (dec_valid[2]),
    .dec_sof          (dec_sof[2]),
    .dec_eof          (dec_eof[2]),
    .dec_abort        (dec_abort[2]),
    .dec_cw_fail      (dec_cw_fail[2]),
    .sts_lock         (sts_lock[2]),
    .sts_overflow     (sts_overflow[2]),
    .sts_underflow    (sts_underflow[2]),
    .sts_phase_busy   (sts_phase_busy[2]),
    .sts_cw_done      (sts_cw_done[2]),
    .sts_cw_fail      (sts_cw_fail[2])
  );

  bbrx_stream u_stream3 (
    .rx_clk           (rx_clk3),
    .rx_rst_n         (rx_rst3_n),
    .phy_sample       (phy3_sample),
    .phy_phase_req    (phy3_phase_req),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[24+:8]),
    .scan_out         (scan_out[24+:8]),
    .cfg_enable       (sync_enable[3]),
    .cfg_preamble_sel (cfg_preamble_sel[6+:2]),
    .cfg_threshold    (cfg_threshold),
    .cfg_iter_limit   (cfg_iter_limit),
    .cfg_num_streams  (num_streams),
    .cfg_position     (position[3]),
    .cfg_phase_req    (cfg_phase_req),
    .cfg_phase_valid  (cfg_phase_valid[3]),
    .sig_valid        (sig_valid[3]),
    .sig_word         (sig_word[3]),
    .sig_error        (sig_error[3]),
    .dec_data         (dec_data[3]),
    .dec_valid        (dec_valid[3]),
    .dec_sof          (dec_sof[3]),
    .dec_eof          (dec_eof[3]),
    .dec_abort        (dec_abort[3]),
    .dec_cw_fail      (dec_cw_fail[3]),
    .sts_lock         (sts_lock[3]),
    .sts_overflow     (sts_overflow[3]),
    .sts_underflow    (sts_underflow[3]),
    .sts_phase_busy   (sts_phase_busy[3]),
    .sts_cw_done      (sts_cw_done[3]),
    .sts_cw_fail      (sts_cw_fail[3])
  );

  // ------------------------------------------------------------------------
  // Realignment and merge
  // ------------------------------------------------------------------------

  logic [3:0]  ctrl_mask;
  logic        merge_idle;
  logic        frame_dropped;
  logic        fifo_can_reserve;
  logic        fifo_space;
  logic        fifo_reserve;
  logic        fifo_alloc;
  logic        fifo_release;
  logic        frame_closed;
  logic        merged_valid;
  logic [63:0] merged_data;
  logic        merged_last;
  logic        merged_close;
  logic        merged_error;
  logic [2:0]  merged_bytes;

  bbrx_deskew u_deskew (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .ctrl_mask        (ctrl_mask),
    .active_mask      (active_mask),
    .sync_enable      (sync_enable),
    .num_streams      (num_streams),
    .position         (position),
    .idle             (merge_idle),
    .frame_dropped    (frame_dropped),
    .sig_valid        (sig_valid),
    .sig_error        (sig_error),
    .sig_word         (sig_word),
    .dec_valid        (dec_valid),
    .dec_data         (dec_data),
    .dec_eof          (dec_eof),
    .dec_abort        (dec_abort),
    .dec_cw_fail      (dec_cw_fail),
    .sts_lock         (sts_lock),
    .fifo_can_reserve (fifo_can_reserve),
    .fifo_space       (fifo_space),
    .fifo_reserve     (fifo_reserve),
    .fifo_alloc       (fifo_alloc),
    .fifo_release     (fifo_release),
    .frame_closed     (frame_closed),
    .out_valid        (merged_valid),
    .out_data         (merged_data),
    .out_last         (merged_last),
    .out_close        (merged_close),
    .out_frame_error  (merged_error),
    .out_bytes        (merged_bytes)
  );

  // ------------------------------------------------------------------------
  // Frame check
  // ------------------------------------------------------------------------

  logic crc_done;
  logic crc_error;

  bbrx_crc32 u_crc (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .in_valid (merged_valid),
    .in_data  (merged_data),
    .in_last  (merged_last),
    .in_close (merged_close),
    .in_bytes (merged_bytes),
    .done     (crc_done),
    .error    (crc_error)
  );

  // ------------------------------------------------------------------------
  // Output FIFO and AXI4-Stream
  // ------------------------------------------------------------------------

  logic        rd_allow;
  logic        rd_issue;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        rd_last;
  logic [7:0]  rd_keep;
  logic [1:0]  rd_user;

  bbrx_payload_fifo u_payload (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .reserve        (fifo_reserve),
    .alloc          (fifo_alloc),
    .release_word   (fifo_release),
    .can_reserve    (fifo_can_reserve),
    .space          (fifo_space),
    .wr_valid       (merged_valid),
    .wr_data        (merged_data),
    .wr_last        (merged_last),
    .wr_close       (merged_close),
    .wr_frame_error (merged_error),
    .wr_bytes       (merged_bytes),
    .crc_done       (crc_done),
    .crc_error      (crc_error),
    .frame_closed   (frame_closed),
    .rd_allow       (rd_allow),
    .rd_issue       (rd_issue),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_last        (rd_last),
    .rd_keep        (rd_keep),
    .rd_user        (rd_user)
  );

  logic frame_sent;
  logic frame_sent_ok;
  logic frame_crc_error;
  logic frame_error;

  bbrx_axis_out u_axis (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .rd_issue        (rd_issue),
    .rd_allow        (rd_allow),
    .in_valid        (rd_valid),
    .in_data         (rd_data),
    .in_last         (rd_last),
    .in_keep         (rd_keep),
    .in_user         (rd_user),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .frame_sent      (frame_sent),
    .frame_sent_ok   (frame_sent_ok),
    .frame_crc_error (frame_crc_error),
    .frame_error     (frame_error)
  );

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  // No register has bits above 12, so the upper write data and strobes are
  // not taken. Accesses complete in the access phase whatever apb_penable
  // shows, so an access is started from apb_psel alone.

  bbrx_apb_regs u_regs (
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_sync_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .apb_paddr        (apb_paddr[11:2]),
    .apb_psel         (apb_psel),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata[12:0]),
    .apb_pstrb        (apb_pstrb[1:0]),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .cfg_mask         (ctrl_mask),
    .cfg_threshold    (cfg_threshold),
    .cfg_iter_limit   (cfg_iter_limit),
    .cfg_preamble_sel (cfg_preamble_sel),
    .cfg_phase_valid  (cfg_phase_valid),
    .cfg_phase_req    (cfg_phase_req),
    .sts_lock         (sts_lock),
    .sts_overflow     (sts_overflow),
    .sts_underflow    (sts_underflow),
    .sts_phase_busy   (sts_phase_busy),
    .sts_cw_done      (sts_cw_done),
    .sts_cw_fail      (sts_cw_fail),
    .sig_fail         (sig_valid & sig_error),
    .merge_idle       (merge_idle),
    .frame_sent       (frame_sent),
    .frame_sent_ok    (frame_sent_ok),
    .frame_dropped    (frame_dropped),
    .frame_crc_error  (frame_crc_error),
    .frame_error      (frame_error)
  );

endmodule
