// ==========================================================================
// bbrx_apb_regs.sv
// APB register file with handshake into the core clock
// ==========================================================================

module bbrx_apb_regs (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic [9:0]  apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [12:0] apb_pwdata,
  input  logic [1:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  output logic [3:0]  cfg_mask,
  output logic [6:0]  cfg_threshold,
  output logic [3:0]  cfg_iter_limit,
  output logic [7:0]  cfg_preamble_sel,
  output logic [3:0]  cfg_phase_valid,
  output logic [1:0]  cfg_phase_req,

  input  logic [3:0]  sts_lock,
  input  logic [3:0]  sts_overflow,
  input  logic [3:0]  sts_underflow,
  input  logic [3:0]  sts_phase_busy,
  input  logic [3:0]  sts_cw_done,
  input  logic [3:0]  sts_cw_fail,
  input  logic [3:0]  sig_fail,
  input  logic        merge_idle,
  input  logic        frame_sent,
  input  logic        frame_sent_ok,
  input  logic        frame_dropped,
  input  logic        frame_crc_error,
  input  logic        frame_error
);

  localparam logic [31:0] ID_VALUE = 32'h42425258;

  // ==========================================================================
  // APB side
  // ==========================================================================

  typedef enum logic [1:0] {
    A_IDLE,
    A_WAIT,
    A_DONE
  } apb_state_t;

  apb_state_t  apb_state;
  logic        req_toggle;
  logic        ack_sync;
  logic        ack_late;
  logic        alive_sync;
  logic        irq_sync;
  logic        launch;
  logic        handshake_idle;
  logic        hold_clk;
  logic [9:0]  hold_addr;
  logic [12:0] hold_wdata;
  logic [1:0]  hold_strb;
  logic        hold_write;
  logic        ack_toggle;
  logic        core_alive;
  logic        irq_level;
  logic [31:0] resp_rdata;

  bbrx_sync u_alive_sync (
    .clk (apb_clk),
    .d   (core_alive),
    .q   (alive_sync)
  );

  bbrx_sync u_ack_sync (
    .clk (apb_clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  bbrx_sync u_irq_sync (
    .clk (apb_clk),
    .d   (irq_level),
    .q   (irq_sync)
  );

  // The acknowledge takes one stage more than the alive flag. An acknowledge
  // forced by a core reset then never arrives before the flag that marks it
  // as an error. No reset, so that it keeps tracking through an APB reset.
  always_ff @(posedge apb_clk) begin
    ack_late <= ack_sync;
  end

  assign handshake_idle = (ack_late == req_toggle);
  assign launch         = (apb_state == A_IDLE) && apb_psel && alive_sync && handshake_idle;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_state   <= A_IDLE;
      req_toggle  <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      case (apb_state)
        A_IDLE: begin
          if (apb_psel && !alive_sync) begin
            apb_state   <= A_DONE;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
          end else if (launch) begin
            apb_state  <= A_WAIT;
            req_toggle <= !req_toggle;
          end
        end
        A_WAIT: begin
          if (!alive_sync) begin
            apb_state   <= A_DONE;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
          end else if (handshake_idle) begin
            apb_state   <= A_DONE;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata  <= hold_write ? 32'd0 : resp_rdata;
          end
        end
        default: begin
          apb_state   <= A_IDLE;
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase
    end
  end

  // Access held stable for the core side until the next launch; cleared by
  // an APB reset so that a request the reset leaves behind is a plain read
  bbrx_clock_gate u_hold_gate (
    .clk     (apb_clk),
    .en      (launch || !apb_rst_n),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!apb_rst_n) begin
      hold_addr  <= 10'd0;
      hold_wdata <= 13'd0;
      hold_strb  <= 2'd0;
      hold_write <= 1'b0;
    end else begin
      hold_addr  <= apb_paddr;
      hold_wdata <= apb_pwdata;
      hold_strb  <= apb_pstrb;
      hold_write <= apb_pwrite;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= irq_sync;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic req_sync;
  logic access;

  bbrx_sync u_req_sync (
    .clk (core_clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  assign access = (req_sync != ack_toggle);

  // The acknowledge follows the request one cycle later, in reset too, so a
  // request in flight during a core reset is answered without effect and the
  // handshake is aligned at release
  always_ff @(posedge core_clk) begin
    ack_toggle <= req_sync;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------------

  localparam logic [9:0] A_ID         = 10'h000;
  localparam logic [9:0] A_CTRL       = 10'h001;
  localparam logic [9:0] A_THRESHOLD  = 10'h002;
  localparam logic [9:0] A_ITER_LIMIT = 10'h003;
  localparam logic [9:0] A_PREAMBLE   = 10'h004;
  localparam logic [9:0] A_PHASE      = 10'h005;
  localparam logic [9:0] A_STATUS     = 10'h008;
  localparam logic [9:0] A_IRQ_STATUS = 10'h009;
  localparam logic [9:0] A_IRQ_ENABLE = 10'h00A;
  localparam logic [9:0] A_FRAMES_OK  = 10'h00C;
  localparam logic [9:0] A_DROPPED    = 10'h00D;
  localparam logic [9:0] A_CRC_ERRORS = 10'h00E;
  localparam logic [9:0] A_FRAME_ERRS = 10'h00F;
  localparam logic [9:0] A_CW_FAIL0   = 10'h010;
  localparam logic [9:0] A_CW_FAIL1   = 10'h011;
  localparam logic [9:0] A_CW_FAIL2   = 10'h012;
  localparam logic [9:0] A_CW_FAIL3   = 10'h013;

  logic [1:0] write_byte;

  assign write_byte = (access && hold_write) ? hold_strb : 2'd0;

  // ------------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------------

  logic [12:0] irq_status;
  logic [12:0] irq_enable;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_mask         <= 4'd0;
      cfg_threshold    <= 7'd48;
      cfg_iter_limit   <= 4'd12;
      cfg_preamble_sel <= 8'hE4;
      irq_enable       <= 13'd0;
    end else begin
      if ((hold_addr == A_CTRL) && write_byte[0]) begin
        cfg_mask <= hold_wdata[3:0];
      end
      if ((hold_addr == A_THRESHOLD) && write_byte[0]) begin
        cfg_threshold <= hold_wdata[6:0];
      end
      if ((hold_addr == A_ITER_LIMIT) && write_byte[0]) begin
        cfg_iter_limit <= hold_wdata[3:0];
      end
      if ((hold_addr == A_PREAMBLE) && write_byte[0]) begin
        cfg_preamble_sel <= hold_wdata[7:0];
      end
      if ((hold_addr == A_IRQ_ENABLE) && write_byte[0]) begin
        irq_enable[7:0] <= hold_wdata[7:0];
      end
      if ((hold_addr == A_IRQ_ENABLE) && write_byte[1]) begin
        irq_enable[12:8] <= hold_wdata[12:8];
      end
    end
  end

  // Phase request: codes 01 and 10 only
  logic phase_write;

  assign phase_write = (hold_addr == A_PHASE) && write_byte[0] && (hold_wdata[1] != hold_wdata[0]);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_phase_valid <= 4'd0;
      cfg_phase_req   <= 2'd0;
    end else begin
      cfg_phase_valid <= 4'd0;
      if (phase_write) begin
        cfg_phase_valid[hold_wdata[5:4]] <= 1'b1;
        cfg_phase_req                    <= hold_wdata[1:0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Interrupts
  // ------------------------------------------------------------------------

  logic [3:0]  overflow_seen;
  logic [12:0] irq_event;
  logic [12:0] irq_clear;

  assign irq_event = {
    |(sts_cw_done & sts_cw_fail),
    sts_overflow & ~overflow_seen,
    sig_fail,
    frame_error,
    frame_crc_error,
    frame_dropped,
    frame_sent
  };

  assign irq_clear[7:0]  = ((hold_addr == A_IRQ_STATUS) && write_byte[0]) ? hold_wdata[7:0] : 8'd0;
  assign irq_clear[12:8] = ((hold_addr == A_IRQ_STATUS) && write_byte[1]) ? hold_wdata[12:8] : 5'd0;

  // A hardware event in the cycle of a clearing write wins
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow_seen <= 4'd0;
      irq_status    <= 13'd0;
      irq_level     <= 1'b0;
    end else begin
      overflow_seen <= sts_overflow;
      irq_status    <= (irq_status & ~irq_clear) | irq_event;
      irq_level     <= |(irq_status & irq_enable);
    end
  end

  // ------------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------------

  // Frame counters are split in halves, with the carry into the upper half
  // taken from a flag that marks a full lower half, to keep a 32-bit carry
  // chain out of one cycle
  logic [3:0]       frame_event;
  logic [3:0][15:0] frame_count_low;
  logic [3:0][15:0] frame_count_high;
  logic [3:0]       frame_low_full;
  logic [3:0][15:0] cw_fail_count;

  assign frame_event = {frame_error, frame_crc_error, frame_dropped, frame_sent_ok};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      frame_count_low  <= '0;
      frame_count_high <= '0;
      frame_low_full   <= 4'd0;
      cw_fail_count    <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (frame_event[i]) begin
          frame_count_low[i] <= frame_count_low[i] + 16'd1;
          frame_low_full[i]  <= (frame_count_low[i] == 16'hFFFE);
          if (frame_low_full[i]) begin
            frame_count_high[i] <= frame_count_high[i] + 16'd1;
          end
        end
        if (sts_cw_done[i] && sts_cw_fail[i]) begin
          cw_fail_count[i] <= cw_fail_count[i] + 16'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read data, returned with the acknowledge
  // ------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        resp_clk;

  always_comb begin
    case (hold_addr)
      A_ID:         read_value = ID_VALUE;
      A_CTRL:       read_value = {28'd0, cfg_mask};
      A_THRESHOLD:  read_value = {25'd0, cfg_threshold};
      A_ITER_LIMIT: read_value = {28'd0, cfg_iter_limit};
      A_PREAMBLE:   read_value = {24'd0, cfg_preamble_sel};
      A_PHASE:      read_value = {28'd0, sts_phase_busy};
      A_STATUS:     read_value = {19'd0, merge_idle, sts_underflow, sts_overflow, sts_lock};
      A_IRQ_STATUS: read_value = {19'd0, irq_status};
      A_IRQ_ENABLE: read_value = {19'd0, irq_enable};
      A_FRAMES_OK:  read_value = {frame_count_high[0], frame_count_low[0]};
      A_DROPPED:    read_value = {frame_count_high[1], frame_count_low[1]};
      A_CRC_ERRORS: read_value = {frame_count_high[2], frame_count_low[2]};
      A_FRAME_ERRS: read_value = {frame_count_high[3], frame_count_low[3]};
      A_CW_FAIL0:   read_value = {16'd0, cw_fail_count[0]};
      A_CW_FAIL1:   read_value = {16'd0, cw_fail_count[1]};
      A_CW_FAIL2:   read_value = {16'd0, cw_fail_count[2]};
      A_CW_FAIL3:   read_value = {16'd0, cw_fail_count[3]};
      default:      read_value = 32'd0;
    endcase
  end

  bbrx_clock_gate u_resp_gate (
    .clk     (core_clk),
    .en      (access && core_rst_n && !hold_write),
    .test_en (scan_en),
    .gclk    (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    resp_rdata <= read_value;
  end

endmodule
