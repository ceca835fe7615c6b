// ==========================================================================
// bbrx_tb.sv
// Self-checking testbench of the receiver top
// ==========================================================================

module bbrx_tb;

  // ------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------

  localparam int MAX_LINES    = 20480;
  localparam int MAX_FRAMES   = 4096;
  localparam int MAX_ERRORS   = 20;
  localparam real RX_NOMINAL_NS = 1000.0 / 864.0;
  localparam real APB_HALF_NS   = 5.0;

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD      = 12'h008;
  localparam logic [11:0] ADDR_ITER_LIMIT     = 12'h00C;
  localparam logic [11:0] ADDR_PREAMBLE_SEL   = 12'h010;
  localparam logic [11:0] ADDR_PHASE          = 12'h014;
  localparam logic [11:0] ADDR_STATUS         = 12'h020;
  localparam logic [11:0] ADDR_IRQ_STATUS     = 12'h024;
  localparam logic [11:0] ADDR_IRQ_ENABLE     = 12'h028;
  localparam logic [11:0] ADDR_FRAMES_OK      = 12'h030;
  localparam logic [11:0] ADDR_FRAMES_DROPPED = 12'h034;
  localparam logic [11:0] ADDR_CRC_ERRORS     = 12'h038;
  localparam logic [11:0] ADDR_FRAME_ERRORS   = 12'h03C;
  localparam logic [11:0] ADDR_CW_FAIL0       = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4242_5258;

  // How the frame hit by a reset or by backpressure may end
  localparam int CUT_NONE  = 0;
  localparam int CUT_CLOSE = 1;
  localparam int CUT_OPEN  = 2;
  localparam int CUT_DROP  = 3;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rx_clk [4];
  logic        rx_rst_n [4];
  logic [7:0]  phy_sample [4];
  logic [1:0]  phase_req [4];

  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;

  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  logic        scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  bbrx_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk0         (rx_clk[0]),
    .rx_clk1         (rx_clk[1]),
    .rx_clk2         (rx_clk[2]),
    .rx_clk3         (rx_clk[3]),
    .rx_rst0_n       (rx_rst_n[0]),
    .rx_rst1_n       (rx_rst_n[1]),
    .rx_rst2_n       (rx_rst_n[2]),
    .rx_rst3_n       (rx_rst_n[3]),
    .phy0_sample     (phy_sample[0]),
    .phy1_sample     (phy_sample[1]),
    .phy2_sample     (phy_sample[2]),
    .phy3_sample     (phy_sample[3]),
    .phy0_phase_req  (phase_req[0]),
    .phy1_phase_req  (phase_req[1]),
    .phy2_phase_req  (phase_req[2]),
    .phy3_phase_req  (phase_req[3]),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ------------------------------------------------------------------------
  // Case data
  // ------------------------------------------------------------------------

  logic [7:0]  phy_mem [4 * MAX_LINES];
  logic [75:0] axis_mem [MAX_LINES];
  logic [31:0] frame_mem [MAX_FRAMES];
  logic [31:0] cfg_mem [4];
  logic [31:0] len_mem [4];
  logic [31:0] count_mem [2];

  // Decoder vectors; the default result files are those of the RTL's
  // decoder row count
  localparam int CODEWORDS = 23;
  localparam int GROUPS    = 84;

  logic [7:0]  cw_mem [(CODEWORDS + 4) * GROUPS];
  logic [31:0] meta_mem [(CODEWORDS + 4) * 3];
  logic [63:0] info_mem [CODEWORDS * 8];

  int phy_len [4];
  int axis_count;
  int frame_count;
  int burst_start [4][8];
  int burst_digital [4][8];
  int burst_found [4];

  // ------------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------------

  string test_name;
  string case_name;
  int    seed;
  real   core_period_ns;
  real   rx_ppm [4];
  real   rx_phase_ns [4];
  bit    clocks_set = 1'b0;

  int    cut_mode [MAX_FRAMES];
  bit    crc_unchecked [MAX_FRAMES];
  int    limit_line_on = -1;
  int    limit_line_off = -1;
  int    derived_line_on = -1;
  int    cuts_expected = 0;
  int    threshold_override = -1;
  int    expected_phase [4][4];
  int    expected_dropped = 0;
  int    expected_cw_fail [4];
  bit    hold_tready = 1'b0;
  int    stall_max = 12;

  int    errors = 0;

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  // A core clock held low until core_hold_until_ns stands for a stopped PLL
  real core_hold_until_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.868;
    end
    forever begin
      #(core_period_ns / 2.0);
      if (core_clk || $realtime >= core_hold_until_ns) begin
        core_clk = ~core_clk;
      end
    end
  end

  initial begin
    #(1.7);
    forever begin
      #(APB_HALF_NS);
      apb_clk = ~apb_clk;
    end
  end

  // Each edge is placed at its exact time from the start, so the ppm offset
  // holds on average although every delay is rounded to 1 ps. A clock held
  // low until rx_hold_until_ns stands for a PHY that has lost its input, and
  // the samples of the edges it misses are lost with it.
  real rx_hold_until_ns [4];
  int  rx_missed [4];

  for (genvar s = 0; s < 4; s++) begin : g_rx_clock
    initial begin
      real half_ns;
      real edge_ns;
      bit  rising;
      rx_clk[s] = 1'b0;
      rx_hold_until_ns[s] = 0.0;
      rx_missed[s] = 0;
      wait (clocks_set);
      half_ns = RX_NOMINAL_NS / (1.0 + rx_ppm[s] * 1.0e-6) / 2.0;
      edge_ns = rx_phase_ns[s];
      rising = 1'b1;
      forever begin
        #(edge_ns - $realtime);
        rx_clk[s] = rising && $realtime >= rx_hold_until_ns[s];
        if (rising && !rx_clk[s]) begin
          rx_missed[s]++;
        end
        rising = !rising;
        edge_ns = edge_ns + half_ns;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Failure reporting
  // ------------------------------------------------------------------------

  // The delay keeps the calling process from printing after the verdict
  task automatic stop_failed();
    $display("BENCH FAIL");
    $finish;
    #1000.0;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("%0.1f ns ERROR %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      stop_failed();
    end
  endtask

  function automatic logic [63:0] keep_mask(input logic [7:0] keep);
    logic [63:0] mask;
    for (int b = 0; b < 8; b++) begin
      mask[8*b +: 8] = {8{keep[b]}};
    end
    return mask;
  endfunction

  // ------------------------------------------------------------------------
  // PHY streams
  // ------------------------------------------------------------------------

  bit stream_go = 1'b0;
  int line_next [4];
  int rx_reset_on [4];
  int rx_reset_off [4];
  int rx_stop_line [4];

  for (genvar s = 0; s < 4; s++) begin : g_phy
    initial begin
      line_next[s] = 0;
      rx_reset_on[s] = -1;
      rx_reset_off[s] = -1;
      rx_stop_line[s] = -1;
      phy_sample[s] = '0;
    end

    // Line n of the file is driven after edge n of the running clock, so the
    // port holds it in the n-th cycle after the start. Lines of the edges
    // that a stopped clock missed are skipped.
    always @(posedge rx_clk[s]) begin
      int line;
      line = line_next[s] + rx_missed[s];
      rx_missed[s] = 0;
      if (stream_go) begin
        if (line < phy_len[s]) begin
          phy_sample[s] <= phy_mem[s * MAX_LINES + line];
        end else begin
          phy_sample[s] <= 8'($urandom);
        end
        if (line == rx_reset_on[s]) begin
          rx_rst_n[s] <= 1'b0;
        end
        if (line == rx_reset_off[s]) begin
          rx_rst_n[s] <= 1'b1;
        end
        if (line == rx_stop_line[s]) begin
          rx_hold_until_ns[s] = $realtime + 150.0;
        end
        line_next[s] <= line + 1;
      end else begin
        phy_sample[s] <= 8'($urandom);
      end
    end
  end

  task automatic stop_rx_clock(input int s);
    rx_hold_until_ns[s] = 1.0e9;
    $display("%0.1f ns rx_clk%0d stopped at line %0d", $realtime, s, line_next[s]);
  endtask

  task automatic start_rx_clock(input int s);
    $display("%0.1f ns rx_clk%0d restarts at line %0d, %0d cycles lost", $realtime, s,
             line_next[s] + rx_missed[s], rx_missed[s]);
    rx_hold_until_ns[s] = $realtime;
    @(posedge rx_clk[s]);
  endtask

  // Phase index of one symbol from its I and Q samples
  function automatic int phase_index(input logic i_bit, input logic q_bit);
    case ({i_bit, q_bit})
      2'b11:   return 0;
      2'b01:   return 1;
      2'b00:   return 2;
      default: return 3;
    endcase
  endfunction

  // Bursts of stream s: the analog training is a run of one repeated delta,
  // which neither random bits nor the payload produce over 64 symbols
  task automatic find_bursts(input int s);
    int previous;
    int delta;
    int run_delta;
    int run_length;
    int symbol;
    int k;
    burst_found[s] = 0;
    previous = 0;
    run_delta = -1;
    run_length = 0;
    for (int line = 0; line < phy_len[s]; line++) begin
      for (int n = 0; n < 4; n++) begin
        symbol = 4 * line + n;
        k = phase_index(phy_mem[s * MAX_LINES + line][n], phy_mem[s * MAX_LINES + line][n + 4]);
        delta = (k - previous + 4) % 4;
        previous = k;
        if (delta == run_delta) begin
          run_length++;
        end else begin
          if (run_length >= 64 && burst_found[s] > 0) begin
            burst_digital[s][burst_found[s] - 1] = symbol / 4;
          end
          run_delta = delta;
          run_length = 1;
        end
        if (run_length == 64 && burst_found[s] < 8) begin
          burst_start[s][burst_found[s]] = (symbol - 63) / 4;
          burst_digital[s][burst_found[s]] = -1;
          burst_found[s]++;
        end
      end
    end
  endtask

  task automatic wait_line(input int s, input int line);
    while (line_next[s] < line) begin
      @(posedge rx_clk[s]);
    end
  endtask

  // ------------------------------------------------------------------------
  // Phase request monitor
  // ------------------------------------------------------------------------

  int phase_cycles [4];
  int phase_code [4];
  int phase_count [4][4];

  // Stops rx_clk3 in the cycle after its armed request appears on the pins
  bit phase_stop_armed = 1'b0;

  always @(posedge rx_clk[3]) begin
    if (phase_stop_armed && phase_req[3] != 2'b00) begin
      rx_hold_until_ns[3] = $realtime + 400.0;
      phase_stop_armed = 1'b0;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_phase
    initial begin
      phase_cycles[s] = 0;
      for (int c = 0; c < 4; c++) begin
        phase_count[s][c] = 0;
      end
    end

    always @(posedge rx_clk[s]) begin
      if (rx_rst_n[s] && clocks_set) begin
        if (phase_req[s] == 2'b11) begin
          fail($sformatf("phy%0d_phase_req is 11", s));
        end
        if (phase_req[s] != 2'b00) begin
          if (phase_cycles[s] > 0 && phase_req[s] != 2'(phase_code[s])) begin
            fail($sformatf("phy%0d_phase_req changed code during a request", s));
          end
          phase_code[s] = int'(phase_req[s]);
          phase_cycles[s]++;
        end else if (phase_cycles[s] > 0) begin
          if (phase_cycles[s] != 8) begin
            fail($sformatf("phy%0d_phase_req held for %0d rx_clk cycles, expected 8", s, phase_cycles[s]));
          end
          phase_count[s][phase_code[s]]++;
          phase_cycles[s] = 0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // AXI4-Stream ready
  // ------------------------------------------------------------------------

  int stall_left = 0;

  always @(posedge core_clk) begin
    if (hold_tready) begin
      m_axis_tready <= 1'b0;
    end else if (stall_left > 0) begin
      m_axis_tready <= 1'b0;
      stall_left <= stall_left - 1;
    end else if ($urandom_range(15) == 0) begin
      m_axis_tready <= 1'b0;
      stall_left <= int'($urandom_range(stall_max - 1));
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // AXI4-Stream checker
  // ------------------------------------------------------------------------

  int  frame_index = 0;
  int  frame_offset = 0;
  int  transfers = 0;
  int  frames_delivered = 0;
  int  frames_seen_ok = 0;
  int  frames_seen_crc = 0;
  int  frames_seen_error = 0;
  int  frames_cut = 0;
  int  frames_abandoned = 0;
  bit  frame_delivered = 1'b0;
  bit  check_outputs_zero = 1'b0;

  // The core side's registers have synchronous resets behind a two-stage
  // synchronizer, so the outputs are undefined until core_rst_n has been
  // low for three core_clk edges. On a netlist that starts with random or
  // all-ones registers they can show a transfer in that time; nothing
  // before the first reset has acted is counted.
  int  core_reset_edges = 0;
  bit  core_reset_acted = 1'b0;

  real window_start_ns = 0.0;
  real window_end_ns = 0.0;

  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic [7:0]  held_keep;
  logic        held_last;
  logic [1:0]  held_user;

  function automatic int frame_length(input int f);
    if (f + 1 < frame_count) begin
      return int'(frame_mem[f + 1]) - int'(frame_mem[f]);
    end
    return axis_count - int'(frame_mem[f]);
  endfunction

  task automatic count_frame_end(input logic [1:0] user);
    frame_delivered = 1'b1;
    frames_delivered++;
    if (user == 2'b00) begin
      frames_seen_ok++;
    end
    if (user[0]) begin
      frames_seen_crc++;
    end
    if (user[1]) begin
      frames_seen_error++;
    end
  endtask

  // A frame dropped whole leaves no transfer at all
  task automatic pass_dropped_frames();
    while (frame_offset == 0 && frame_index < frame_count && cut_mode[frame_index] == CUT_DROP) begin
      $display("%0.1f ns frame %0d dropped whole as expected", $realtime, frame_index);
      frame_index++;
    end
  endtask

  task automatic check_transfer();
    logic [75:0] expected;
    logic [63:0] mask;
    bit          agrees;

    pass_dropped_frames();
    if (frame_index >= frame_count) begin
      fail($sformatf("transfer after the last expected frame: tdata %h tkeep %h tlast %b", m_axis_tdata, m_axis_tkeep, m_axis_tlast));
      return;
    end

    // Closing transfer of a frame cut short
    if (cut_mode[frame_index] == CUT_CLOSE && m_axis_tkeep == 8'h00 && m_axis_tlast) begin
      if (!m_axis_tuser[1]) begin
        fail($sformatf("frame %0d closed early without the frame-error bit", frame_index));
      end
      $display("%0.1f ns frame %0d closed early after %0d of %0d transfers", $realtime, frame_index, frame_offset, frame_length(frame_index));
      count_frame_end(m_axis_tuser);
      frames_cut++;
      frame_index++;
      frame_offset = 0;
      return;
    end

    // Bit 75 of an expected transfer, 0 in the case files, marks data
    // that the bench cannot predict
    expected = axis_mem[int'(frame_mem[frame_index]) + frame_offset];
    mask = expected[75] ? 64'h0 : keep_mask(expected[71:64]);
    agrees = ((m_axis_tdata & mask) == (expected[63:0] & mask))
              && (m_axis_tkeep == expected[71:64])
              && (m_axis_tlast == expected[72])
              && (!expected[72] || m_axis_tuser[1] == expected[74])
              && (!expected[72] || crc_unchecked[frame_index] || m_axis_tuser[0] == expected[73]);
    if (!agrees) begin
      fail($sformatf("frame %0d transfer %0d: got tdata %h tkeep %h tlast %b tuser %b, expected tdata %h tkeep %h tlast %b tuser %b",
                     frame_index, frame_offset, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser,
                     expected[63:0], expected[71:64], expected[72], expected[74:73]));
    end

    if (frame_index == 0 && frame_offset == 100) begin
      window_start_ns = $realtime;
    end
    if (frame_index == 0 && frame_offset == 2368) begin
      window_end_ns = $realtime;
    end

    frame_offset++;
    if (m_axis_tlast) begin
      if (cut_mode[frame_index] != CUT_NONE) begin
        fail($sformatf("frame %0d was expected to be cut but was delivered whole", frame_index));
      end
      count_frame_end(m_axis_tuser);
      frame_index++;
      frame_offset = 0;
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n && core_reset_edges < 3) begin
      core_reset_edges++;
    end
    if (core_reset_edges >= 3) begin
      core_reset_acted <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (clocks_set && core_reset_acted) begin
      // A transfer offered and not taken stays as it is
      if (held_valid) begin
        if (!m_axis_tvalid || m_axis_tdata != held_data || m_axis_tkeep != held_keep
            || m_axis_tlast != held_last || m_axis_tuser != held_user) begin
          if (core_rst_n) begin
            fail("AXI4-Stream transfer changed or withdrawn before tready");
          end
        end
      end
      held_valid <= m_axis_tvalid && !m_axis_tready && core_rst_n;
      held_data <= m_axis_tdata;
      held_keep <= m_axis_tkeep;
      held_last <= m_axis_tlast;
      held_user <= m_axis_tuser;

      if (check_outputs_zero) begin
        if (m_axis_tvalid || m_axis_tlast || m_axis_tkeep != 8'h00 || m_axis_tuser != 2'b00 || m_axis_tdata != 64'h0) begin
          fail("AXI4-Stream outputs not 0 while the core side is in reset");
        end
      end

      if (m_axis_tvalid && m_axis_tready) begin
        transfers++;
        check_transfer();
      end
    end
  end

  // ------------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------------

  // With at_edge set the caller has just seen a rising edge of apb_clk, so
  // the setup phase starts in the cycle that follows it
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, input bit at_edge,
                            output logic [31:0] rdata, output bit error);
    int cycles;
    if (!at_edge) begin
      @(posedge apb_clk);
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    apb_pstrb <= write ? strobe : 4'h0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    cycles = 0;
    do begin
      @(posedge apb_clk);
      cycles++;
    end while (!apb_pready && cycles < 200);
    if (!apb_pready) begin
      fail($sformatf("APB access to %h got no pready in 200 cycles", address));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, address, wdata, 4'hF, 1'b0, rdata, error);
    if (error) begin
      fail($sformatf("APB write to %h completed with pslverr", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    apb_access(1'b0, address, 32'h0, 4'h0, 1'b0, rdata, error);
    if (error) begin
      fail($sformatf("APB read of %h completed with pslverr", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, rdata, expected));
    end
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) begin
      @(posedge apb_clk);
    end
  endtask

  // ------------------------------------------------------------------------
  // Configuration and status
  // ------------------------------------------------------------------------

  task automatic program_configuration();
    if (threshold_override >= 0) begin
      cfg_mem[2] = 32'(threshold_override);
    end
    apb_write(ADDR_PREAMBLE_SEL, cfg_mem[1]);
    apb_write(ADDR_THRESHOLD, cfg_mem[2]);
    apb_write(ADDR_ITER_LIMIT, cfg_mem[3]);
    apb_write(ADDR_CTRL, cfg_mem[0]);
    apb_expect(ADDR_PREAMBLE_SEL, cfg_mem[1] & 32'hFF, "PREAMBLE_SEL");
    apb_expect(ADDR_THRESHOLD, cfg_mem[2] & 32'h7F, "THRESHOLD");
    apb_expect(ADDR_ITER_LIMIT, cfg_mem[3] & 32'hF, "ITER_LIMIT");
    apb_expect(ADDR_CTRL, cfg_mem[0] & 32'hF, "CTRL");
  endtask

  // Elastic buffers clean and the merge idle
  task automatic check_status_idle();
    logic [31:0] status;
    apb_read(ADDR_STATUS, status);
    if (status[7:4] != 4'h0) begin
      fail($sformatf("STATUS shows elastic-buffer overflow on streams %b", status[7:4]));
    end
    if (status[11:8] != 4'h0) begin
      fail($sformatf("STATUS shows elastic-buffer underflow on streams %b", status[11:8]));
    end
    if (status[3:0] != 4'h0) begin
      fail($sformatf("STATUS shows sync lock %b after the last burst", status[3:0]));
    end
    if (!status[12]) begin
      fail("STATUS does not show the merge idle after the last frame");
    end
    if (status[31:13] != '0) begin
      fail($sformatf("STATUS unused bits read %h", status[31:13]));
    end
    $display("STATUS %h", status);
  endtask

  task automatic check_counters();
    logic [31:0] expected_irq;
    bit          any_cw_fail;
    apb_expect(ADDR_FRAMES_OK, 32'(frames_seen_ok), "FRAMES_OK");
    apb_expect(ADDR_FRAMES_DROPPED, 32'(expected_dropped), "FRAMES_DROPPED");
    apb_expect(ADDR_CRC_ERRORS, 32'(frames_seen_crc), "CRC_ERRORS");
    apb_expect(ADDR_FRAME_ERRORS, 32'(frames_seen_error), "FRAME_ERRORS");
    any_cw_fail = 1'b0;
    for (int s = 0; s < 4; s++) begin
      apb_expect(ADDR_CW_FAIL0 + 12'(4 * s), 32'(expected_cw_fail[s]), $sformatf("CW_FAIL%0d", s));
      if (expected_cw_fail[s] != 0) begin
        any_cw_fail = 1'b1;
      end
    end
    expected_irq = '0;
    // Frame delivered is taken as any frame closed with tlast, with or
    // without an error bit
    expected_irq[0] = frames_delivered > 0;
    expected_irq[1] = expected_dropped > 0;
    expected_irq[2] = frames_seen_crc > 0;
    expected_irq[3] = frames_seen_error > 0;
    expected_irq[12] = any_cw_fail;
    if (case_name == "errors") begin
      expected_irq[4] = 1'b1;
      expected_irq[6] = 1'b1;
    end
    if (case_name == "decoder") begin
      expected_irq[7:4] = 4'hF;
    end
    apb_expect(ADDR_IRQ_STATUS, expected_irq, "IRQ_STATUS");
  endtask

  // ------------------------------------------------------------------------
  // Register checks
  // ------------------------------------------------------------------------

  task automatic check_register_file();
    logic [31:0] rdata;
    bit          error;

    // Reset values
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL reset value");
    apb_expect(ADDR_THRESHOLD, 32'd48, "THRESHOLD reset value");
    apb_expect(ADDR_ITER_LIMIT, 32'd12, "ITER_LIMIT reset value");
    apb_expect(ADDR_PREAMBLE_SEL, 32'hE4, "PREAMBLE_SEL reset value");
    apb_expect(ADDR_PHASE, 32'h0, "PHASE reset value");
    apb_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    apb_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    apb_expect(ADDR_FRAMES_OK, 32'h0, "FRAMES_OK reset value");
    apb_expect(ADDR_FRAMES_DROPPED, 32'h0, "FRAMES_DROPPED reset value");
    apb_expect(ADDR_CRC_ERRORS, 32'h0, "CRC_ERRORS reset value");
    apb_expect(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS reset value");
    for (int s = 0; s < 4; s++) begin
      apb_expect(ADDR_CW_FAIL0 + 12'(4 * s), 32'h0, $sformatf("CW_FAIL%0d reset value", s));
    end
    apb_expect(ADDR_STATUS, 32'h1000, "STATUS after reset");
    if (apb_irq !== 1'b0) begin
      fail("apb_irq set after reset");
    end

    // Unlisted addresses read 0, ignore writes and complete without error
    apb_access(1'b1, 12'h018, 32'hFFFF_FFFF, 4'hF, 1'b0, rdata, error);
    if (error) begin
      fail("write to unlisted address 018 completed with pslverr");
    end
    apb_expect(12'h018, 32'h0, "unlisted address 018");
    apb_expect(12'h050, 32'h0, "unlisted address 050");
    apb_expect(12'hFFC, 32'h0, "unlisted address FFC");

    // Read-write fields and their widths
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    apb_expect(ADDR_CTRL, 32'hF, "CTRL all ones");
    apb_write(ADDR_CTRL, 32'hFFFF_FFF5);
    apb_expect(ADDR_CTRL, 32'h5, "CTRL 5");
    apb_write(ADDR_CTRL, 32'h0);
    apb_expect(ADDR_CTRL, 32'h0, "CTRL 0");
    apb_write(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    apb_expect(ADDR_THRESHOLD, 32'h7F, "THRESHOLD all ones");
    apb_write(ADDR_THRESHOLD, 32'h0000_0055);
    apb_expect(ADDR_THRESHOLD, 32'h55, "THRESHOLD 55");
    apb_write(ADDR_ITER_LIMIT, 32'hFFFF_FFFA);
    apb_expect(ADDR_ITER_LIMIT, 32'hA, "ITER_LIMIT A");
    apb_write(ADDR_PREAMBLE_SEL, 32'hFFFF_FF1B);
    apb_expect(ADDR_PREAMBLE_SEL, 32'h1B, "PREAMBLE_SEL 1B");
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(ADDR_IRQ_ENABLE, 32'h1FFF, "IRQ_ENABLE all ones");
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_0AAA);
    apb_expect(ADDR_IRQ_ENABLE, 32'hAAA, "IRQ_ENABLE AAA");
    if (apb_irq !== 1'b0) begin
      fail("apb_irq set with IRQ_STATUS clear");
    end

    // Byte strobes: only byte 0 holds fields of these registers
    apb_access(1'b1, ADDR_THRESHOLD, 32'h0000_0011, 4'hE, 1'b0, rdata, error);
    apb_expect(ADDR_THRESHOLD, 32'h55, "THRESHOLD after a write without byte 0");
    apb_access(1'b1, ADDR_THRESHOLD, 32'h0000_0022, 4'h1, 1'b0, rdata, error);
    apb_expect(ADDR_THRESHOLD, 32'h22, "THRESHOLD after a write of byte 0");
    apb_access(1'b1, ADDR_IRQ_ENABLE, 32'h0000_1FFF, 4'h2, 1'b0, rdata, error);
    apb_expect(ADDR_IRQ_ENABLE, 32'h1FAA, "IRQ_ENABLE after a write of byte 1");
    apb_access(1'b1, ADDR_PREAMBLE_SEL, 32'h0000_00C6, 4'h0, 1'b0, rdata, error);
    apb_expect(ADDR_PREAMBLE_SEL, 32'h1B, "PREAMBLE_SEL after a write without strobes");

    // Read-only registers ignore writes
    apb_write(ADDR_ID, 32'h0);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_write(ADDR_FRAMES_OK, 32'h1234);
    apb_expect(ADDR_FRAMES_OK, 32'h0, "FRAMES_OK after a write");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'h1000, "STATUS after a write");

    // W1C on a clear register sets nothing
    apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write of ones");

    // Phase requests of both codes on every stream; codes 00 and 11 are
    // ignored
    for (int n = 0; n < 4; n++) begin
      apb_write(ADDR_PHASE, 32'h0000_0001 | 32'(n << 4));
      apb_cycles(10);
      if (n == 3) begin
        phase_stop_armed = 1'b1;
      end
      apb_write(ADDR_PHASE, 32'h0000_0002 | 32'(n << 4));
      apb_cycles(10);
      expected_phase[n][1] = 1;
      expected_phase[n][2] = 1;
    end
    check_phase_busy_held();
    apb_write(ADDR_PHASE, 32'h0000_0020);
    apb_write(ADDR_PHASE, 32'h0000_0003);
    apb_cycles(10);
    apb_expect(ADDR_PHASE, 32'h0, "PHASE busy bits after the requests");

    // One more request leaves stream 1's handshake at the odd phase, where
    // a core reset alone must not send a request of its own
    apb_write(ADDR_PHASE, 32'h0000_0011);
    expected_phase[1][1] = 2;
    apb_cycles(10);
    check_phase_requests();

    // A core reset alone returns the configuration to its reset values,
    // and APB accesses meanwhile complete with pslverr and no effect
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    apb_cycles(6);
    apb_access(1'b0, ADDR_ID, 32'h0, 4'h0, 1'b0, rdata, error);
    if (!error || rdata !== 32'h0) begin
      fail($sformatf("read during core reset: pslverr %b rdata %h, expected 1 and 0", error, rdata));
    end
    apb_access(1'b1, ADDR_ITER_LIMIT, 32'h3, 4'hF, 1'b0, rdata, error);
    if (!error) begin
      fail("write during core reset completed without pslverr");
    end
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    apb_cycles(8);
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after core reset");
    apb_expect(ADDR_THRESHOLD, 32'd48, "THRESHOLD after core reset");
    apb_expect(ADDR_ITER_LIMIT, 32'd12, "ITER_LIMIT after core reset");
    apb_expect(ADDR_PREAMBLE_SEL, 32'hE4, "PREAMBLE_SEL after core reset");
    apb_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after core reset");
    apb_cycles(20);
    check_phase_requests();

    // Core reset asserted in the access phase of a write
    fork
      apb_access(1'b1, ADDR_THRESHOLD, 32'h33, 4'hF, 1'b0, rdata, error);
      begin
        repeat (2) begin
          @(posedge apb_clk);
        end
        core_rst_n <= 1'b0;
      end
    join
    if (!error) begin
      fail("write cut by a core reset completed without pslverr");
    end
    apb_cycles(6);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    apb_cycles(8);
    apb_expect(ADDR_THRESHOLD, 32'd48, "THRESHOLD after a core reset during its write");
    check_phase_requests();
  endtask

  // Stream 3's second request is caught on its pins and its rx_clk stopped
  // there for 400 ns. The request has not ended, so PHASE must show the
  // stream busy, and a request written meanwhile must be ignored.
  task automatic check_phase_busy_held();
    int cycles;
    cycles = 0;
    while (phase_stop_armed && cycles < 100) begin
      apb_cycles(1);
      cycles++;
    end
    if (phase_stop_armed) begin
      phase_stop_armed = 1'b0;
      fail("stream 3 sent no second phase request to stop its clock in");
      return;
    end
    apb_expect(ADDR_PHASE, 32'h8, "PHASE while stream 3 holds its request with rx_clk3 stopped");
    apb_write(ADDR_PHASE, 32'h0000_0031);
    while ($realtime < rx_hold_until_ns[3]) begin
      apb_cycles(1);
    end
    apb_cycles(10);
    apb_expect(ADDR_PHASE, 32'h0, "PHASE after stream 3's clock returned");
  endtask

  task automatic check_phase_requests();
    for (int n = 0; n < 4; n++) begin
      for (int c = 1; c < 3; c++) begin
        if (phase_count[n][c] != expected_phase[n][c]) begin
          fail($sformatf("stream %0d sent phase code %0d %0d times, expected %0d", n, c, phase_count[n][c], expected_phase[n][c]));
        end
      end
    end
  endtask

  // Interrupt of the first delivered frame, with only its enable set
  task automatic check_interrupt();
    logic [31:0] rdata;
    int          cycles;
    cycles = 0;
    while (!apb_irq && cycles < 200) begin
      @(posedge apb_clk);
      cycles++;
    end
    if (!apb_irq) begin
      fail("apb_irq not raised after the first frame with IRQ_ENABLE bit 0 set");
    end
    apb_read(ADDR_IRQ_STATUS, rdata);
    if (!rdata[0]) begin
      fail($sformatf("IRQ_STATUS %h misses the frame-delivered bit", rdata));
    end
    apb_write(ADDR_IRQ_STATUS, 32'h0);
    apb_read(ADDR_IRQ_STATUS, rdata);
    if (!rdata[0]) begin
      fail("IRQ_STATUS bit 0 cleared by a write of 0");
    end
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_cycles(4);
    if (apb_irq) begin
      fail("apb_irq still set with IRQ_ENABLE clear");
    end
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    apb_cycles(4);
    if (!apb_irq) begin
      fail("apb_irq not set again with IRQ_ENABLE bit 0");
    end
    apb_write(ADDR_IRQ_STATUS, 32'h1);
    apb_read(ADDR_IRQ_STATUS, rdata);
    if (rdata[0]) begin
      fail("IRQ_STATUS bit 0 not cleared by a write of 1");
    end
    apb_cycles(4);
    if (apb_irq) begin
      fail("apb_irq still set after IRQ_STATUS was cleared");
    end
    apb_write(ADDR_IRQ_ENABLE, 32'h1FFF);
  endtask

  // ------------------------------------------------------------------------
  // Reset scenarios
  // ------------------------------------------------------------------------

  // Core reset in the payload of frame 0, then configuration from the
  // first APB cycle after release; an access that early may fail, and is
  // then repeated
  task automatic run_core_reset();
    logic [31:0] rdata;
    bit          error;

    wait_line(0, burst_start[0][1] - 300);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (6) begin
      @(posedge core_clk);
    end
    check_outputs_zero = 1'b1;

    apb_cycles(6);
    apb_access(1'b0, ADDR_ID, 32'h0, 4'h0, 1'b0, rdata, error);
    if (!error || rdata !== 32'h0) begin
      fail($sformatf("read during core reset: pslverr %b rdata %h, expected 1 and 0", error, rdata));
    end
    apb_access(1'b1, ADDR_THRESHOLD, 32'h11, 4'hF, 1'b0, rdata, error);
    if (!error) begin
      fail("write during core reset completed without pslverr");
    end
    apb_cycles(10);

    @(posedge core_clk);
    check_outputs_zero = 1'b0;
    core_rst_n <= 1'b1;
    if (frame_offset > 0) begin
      $display("%0.1f ns frame %0d abandoned by core reset after %0d transfers", $realtime, frame_index, frame_offset);
      if (cut_mode[frame_index] != CUT_OPEN) begin
        fail($sformatf("core reset abandoned frame %0d, which no reset was meant to cut", frame_index));
      end
      frames_abandoned++;
      frame_index++;
      frame_offset = 0;
    end
    configure_after_core_reset(1);
  endtask

  task automatic configure_after_core_reset(input int next_frame);
    logic [31:0] rdata;
    bit          error;
    int          tries;

    @(posedge apb_clk);
    tries = 0;
    do begin
      apb_access(1'b1, ADDR_CTRL, cfg_mem[0], 4'hF, 1'b1, rdata, error);
      tries++;
      if (error) begin
        apb_read(ADDR_CTRL, rdata);
        if (rdata !== 32'h0) begin
          fail("write with pslverr after core reset took effect");
        end
        @(posedge apb_clk);
      end
    end while (error && tries < 8);
    if (error) begin
      fail("APB writes still fail 8 accesses after core reset");
    end
    $display("%0.1f ns CTRL written after core reset in %0d accesses", $realtime, tries);
    apb_expect(ADDR_THRESHOLD, 32'd48, "THRESHOLD after core reset");
    program_configuration();
    if (burst_digital[0][next_frame] > 0 && line_next[0] > burst_digital[0][next_frame] + 192) begin
      fail($sformatf("configuration after core reset finished too late for frame %0d", next_frame));
    end
  endtask

  // Clock stops fall 276 lines into a payload of 672 lines, far enough from
  // the next burst for the configuration after a core reset
  localparam int CLOCK_STOP_LINES = 1300;

  // rx_clk0 and rx_clk2 stop in the payload of frame 3, as when the PHY
  // loses lock. Both streams abort and the frame is closed with the
  // frame-error bit. The core side is then reset while both clocks are
  // stopped, and they run again only after the read sides have finished
  // their reset, so each write side never sees that reset. The stop lines
  // leave the write pointer at 12 on stream 0 and at 5 on stream 2 (RTL
  // simulation, seed 1), above and below the buffer's eight entries.
  task automatic run_clock_stop_core_reset();
    logic [31:0] status;
    real         deadline;

    wait_line(0, burst_start[0][3] + CLOCK_STOP_LINES + 3);
    stop_rx_clock(0);
    wait_line(2, burst_start[2][3] + CLOCK_STOP_LINES + 10);
    stop_rx_clock(2);

    deadline = $realtime + 2000.0;
    while (frame_index < 4 && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (frame_index < 4) begin
      fail("frame 3 not closed within 2 us of the clock stop");
    end

    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (6) begin
      @(posedge core_clk);
    end
    check_outputs_zero = 1'b1;
    apb_cycles(4);
    @(posedge core_clk);
    check_outputs_zero = 1'b0;
    core_rst_n <= 1'b1;
    if (frame_offset > 0) begin
      fail($sformatf("core reset with rx_clk stopped abandoned frame %0d after %0d transfers", frame_index, frame_offset));
    end
    repeat (40) begin
      @(posedge core_clk);
    end
    start_rx_clock(0);
    start_rx_clock(2);

    configure_after_core_reset(4);
    apb_read(ADDR_STATUS, status);
    if (status[11:8] != 4'h0 || status[7:4] != 4'h0) begin
      fail($sformatf("STATUS %h after rx_clk0 and rx_clk2 ran again, expected no overflow or underflow", status));
    end
  endtask

  // rx_clk0 stops near the end of the payload of frame 2, after stream 1's
  // abort has closed the frame, and stream 0 aborts in turn. Its rx reset is
  // asserted while the clock is stopped, which the rx side cannot see, and
  // is held until the clock has run for 20 cycles.
  task automatic run_clock_stop_rx_reset();
    wait_line(0, burst_start[0][2] + CLOCK_STOP_LINES + 300);
    stop_rx_clock(0);
    #(100.0);
    rx_rst_n[0] <= 1'b0;
    #(200.0);
    start_rx_clock(0);
    repeat (20) begin
      @(posedge rx_clk[0]);
    end
    rx_rst_n[0] <= 1'b1;
  endtask

  // APB reset during frame 2, over an access in progress, with apb_irq set
  task automatic run_apb_reset();
    logic [31:0] rdata;
    bit          error;

    apb_write(ADDR_IRQ_ENABLE, 32'h9);
    wait_line(0, burst_start[0][2] - 300);
    if (!apb_irq) begin
      fail("apb_irq not set after frame 0 with IRQ_ENABLE bits 0 and 3");
    end

    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= ADDR_STATUS;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    apb_rst_n <= 1'b0;
    @(posedge apb_clk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    repeat (3) begin
      @(posedge apb_clk);
    end
    repeat (20) begin
      @(posedge apb_clk);
      if (apb_pready !== 1'b0) begin
        fail("apb_pready not 0 while the APB side is in reset");
      end
      if (apb_irq !== 1'b0) begin
        fail("apb_irq not 0 while the APB side is in reset");
      end
    end

    apb_rst_n <= 1'b1;
    apb_access(1'b0, ADDR_ID, 32'h0, 4'h0, 1'b1, rdata, error);
    if (error || rdata !== ID_VALUE) begin
      fail($sformatf("first access after APB reset: pslverr %b rdata %h", error, rdata));
    end
    apb_expect(ADDR_CTRL, cfg_mem[0] & 32'hF, "CTRL after APB reset");
    apb_expect(ADDR_THRESHOLD, cfg_mem[2] & 32'h7F, "THRESHOLD after APB reset");
    apb_expect(ADDR_ITER_LIMIT, cfg_mem[3] & 32'hF, "ITER_LIMIT after APB reset");
    apb_expect(ADDR_PREAMBLE_SEL, cfg_mem[1] & 32'hFF, "PREAMBLE_SEL after APB reset");
    apb_expect(ADDR_IRQ_ENABLE, 32'h9, "IRQ_ENABLE after APB reset");
  endtask


  // Core clock stopped for 40 ns while every rx_clk runs, so each elastic
  // buffer fills and drops groups. The flags stay until the buffer's own
  // reset, which an rx reset of streams 0 and 1 gives.
  task automatic check_overflow();
    logic [31:0] rdata;

    apb_write(ADDR_IRQ_STATUS, 32'h1FFF);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS before the core clock stops");
    @(posedge core_clk);
    core_hold_until_ns = $realtime + 40.0;
    apb_cycles(10);
    apb_read(ADDR_STATUS, rdata);
    if (rdata[7:4] != 4'hF || rdata[11:8] != 4'h0) begin
      fail($sformatf("STATUS %h after the core clock stopped, expected overflow and no underflow on every stream", rdata));
    end
    apb_read(ADDR_IRQ_STATUS, rdata);
    if (rdata[11:8] != 4'hF) begin
      fail($sformatf("IRQ_STATUS %h misses overflow events after the core clock stopped", rdata));
    end

    for (int s = 0; s < 2; s++) begin
      @(posedge rx_clk[s]);
      rx_rst_n[s] <= 1'b0;
    end
    apb_cycles(2);
    for (int s = 0; s < 2; s++) begin
      @(posedge rx_clk[s]);
      rx_rst_n[s] <= 1'b1;
    end
    apb_cycles(10);
    apb_read(ADDR_STATUS, rdata);
    if (rdata[7:4] != 4'hC || rdata[11:8] != 4'h0) begin
      fail($sformatf("STATUS %h after rx resets of streams 0 and 1, expected overflow on 2 and 3 only", rdata));
    end
    apb_read(ADDR_IRQ_STATUS, rdata);
    if (rdata[11:8] != 4'hF) begin
      fail($sformatf("IRQ_STATUS %h lost overflow events at an rx reset", rdata));
    end
    apb_write(ADDR_IRQ_STATUS, 32'h0F00);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing the overflow events");
  endtask

  // ------------------------------------------------------------------------
  // Bursts built from the decoder vectors
  // ------------------------------------------------------------------------

  localparam int ANALOG_SYMBOLS = 128;
  localparam int GAP_SYMBOLS    = 160;
  localparam int SYNC_END       = ANALOG_SYMBOLS + 1024;
  localparam int BURST_SYMBOLS  = SYNC_END + 1024 + 336 + GAP_SYMBOLS;
  localparam int LEAD_IN        = 17;

  // The signaling field ends 2048 symbols after the digital training starts
  localparam int SIGNAL_END_LINES = 512;

  // An rx reset from 6 to 22 lines after the signaling field is seen after
  // the stream's check and before a stream 64 symbols behind reports, so
  // the reset runs place it at 14 lines
  localparam int SIGNAL_RESET_DELAY = 14;

  int         tx_phase;
  int         tx_symbols;
  logic [7:0] tx_group;

  // One symbol of stream s, by the Gray mapping and the phase difference
  task automatic put_symbol(input int s, input logic b0, input logic b1);
    int delta;
    int n;
    case ({b0, b1})
      2'b00:   delta = 0;
      2'b01:   delta = 1;
      2'b11:   delta = 2;
      default: delta = 3;
    endcase
    tx_phase = (tx_phase + delta) % 4;
    n = tx_symbols % 4;
    tx_group[n] = (tx_phase == 0 || tx_phase == 3);
    tx_group[n + 4] = (tx_phase == 0 || tx_phase == 1);
    tx_symbols++;
    if (tx_symbols % 4 == 0) begin
      phy_mem[s * MAX_LINES + tx_symbols / 4 - 1] = tx_group;
    end
  endtask

  // Training sequence q: a(n+10) is the XOR of a(n+t) over the taps t
  function automatic logic [1023:0] training_sequence(input int q);
    logic [9:0]    taps;
    logic [1023:0] bits;
    case (q)
      0:       taps = 10'b00_0001_1011;
      1:       taps = 10'b00_0110_1111;
      2:       taps = 10'b10_1101_1111;
      default: taps = 10'b11_0001_0111;
    endcase
    bits = '0;
    bits[0] = 1'b1;
    for (int n = 10; n < 1023; n++) begin
      for (int t = 0; t < 10; t++) begin
        if (taps[t]) begin
          bits[n] = bits[n] ^ bits[n - 10 + t];
        end
      end
    end
    return bits;
  endfunction

  function automatic logic [31:0] spreading_code();
    logic [31:0] code;
    code[4:0] = 5'b00001;
    for (int n = 5; n < 31; n++) begin
      code[n] = code[n - 3] ^ code[n - 5];
    end
    code[31] = 1'b0;
    return code;
  endfunction

  function automatic logic [7:0] crc8(input logic [23:0] bits);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int b = 23; b >= 0; b--) begin
      feedback = crc[7] ^ bits[b];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    crc = crc ^ {24'h0, data};
    for (int b = 0; b < 8; b++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return crc;
  endfunction

  // One burst of stream s: short analog training, training sequence s,
  // signaling word and one codeword, then random bits. The first chips of
  // signaling bit 5 may be inverted.
  task automatic put_burst(input int s, input logic [31:0] word, input int codeword, input int inverted_chips);
    logic [1023:0] training;
    logic [31:0]   code;
    logic [7:0]    group;
    logic          chip;
    training = training_sequence(s);
    code = spreading_code();
    for (int n = 0; n < ANALOG_SYMBOLS; n++) begin
      put_symbol(s, 1'b1, 1'b1);
    end
    for (int n = 0; n < 1024; n++) begin
      put_symbol(s, training[n], training[n]);
    end
    for (int n = 0; n < 1024; n++) begin
      chip = word[n / 32] ^ code[n % 32];
      if (n / 32 == 5 && n % 32 < inverted_chips) begin
        chip = ~chip;
      end
      put_symbol(s, chip, chip);
    end
    for (int g = 0; g < GROUPS; g++) begin
      group = cw_mem[codeword * GROUPS + g];
      for (int n = 0; n < 4; n++) begin
        put_symbol(s, group[2*n], group[2*n + 1]);
      end
    end
    for (int n = 0; n < GAP_SYMBOLS; n++) begin
      put_symbol(s, 1'($urandom), 1'($urandom));
    end
  endtask

  // Frames of four codewords of one rate, one per stream, rotated so that
  // every codeword passes through every partition. Frame 0 is dropped and
  // counted, because its signaling word on stream 0 fails its CRC-8. In
  // frame 6, 16 of the 32 chips of one signaling bit are inverted on every
  // stream, which leaves 32 of 64 detected bits and decides the bit wrongly,
  // so no stream reports a valid word and no window opens. In frame 1 every
  // stream has 15 such chips inverted, and its words stay valid.
  //
  // The first rate-3/4 frame is decoded with an iteration limit of 11, set
  // before its sync and set back during its payload. Its codewords that
  // need 12 iterations then fail, and their words, which only the model
  // could predict, are not compared. The limit is programmed as 0 before
  // and as 15 after that frame, and both act as 12.
  //
  // Two last rate-1/2 frames carry copies of clean codeword 0 with the
  // codeword-bit errors below, one copy per stream, and are decoded with an
  // iteration limit of 2. The reference model (R = 8) corrects copies 0 to
  // 2 in exactly two layer cycles, so they must decode without failure. A
  // wrong vote count or flip threshold on bit 515, 266 or 390 costs a layer
  // cycle or leaves the error, and the codeword then fails. Copy 3 has
  // its decisions right after two layer cycles but no clean cycle yet, so
  // it must fail. Every copy gives the words of codeword 0.
  localparam int DERIVED_ERRORS [4][2] = '{'{515, -1}, '{7, 63}, '{13, -1}, '{266, 517}};
  localparam int DERIVED_FRAMES [2][4] = '{'{0, 1, 2, 0}, '{3, 0, 1, 2}};

  task automatic build_decoder_case();
    int          rate_list [2][12];
    int          rate_size [2];
    int          info_base [CODEWORDS + 4];
    int          info_line;
    int          frame_rate [CODEWORDS + 2];
    int          frame_codeword [CODEWORDS + 2][4];
    int          frame_total;
    int          derived_frame;
    int          words;
    int          line;
    int          limit_frame;
    int          air_bit;
    bit          failed;
    bit          unknown [4];
    logic [31:0] word;
    logic [31:0] crc;
    logic [31:0] fcs;
    logic [7:0]  frame_byte;
    logic [63:0] data;

    for (int i = 0; i < CODEWORDS * 3; i++) begin
      meta_mem[i] = 32'hFFFF_FFFF;
    end
    $readmemh("tests/cases/decoder/cw.hex", cw_mem);
    $readmemh("tests/cases/decoder/cw_meta.hex", meta_mem);
    $readmemh("tests/cases/decoder/info.hex", info_mem);
    if (meta_mem[CODEWORDS * 3 - 1] === 32'hFFFF_FFFF || crc8(24'h0003E8) != 8'hA9) begin
      fail("decoder vectors missing, or the signaling CRC-8 does not give a9 for 0003e8");
      stop_failed();
    end
    if (meta_mem[0] != 32'd0 || meta_mem[2] != 32'd1) begin
      fail("decoder codeword 0 is not a rate-1/2 codeword that decodes");
      stop_failed();
    end

    rate_size[0] = 0;
    rate_size[1] = 0;
    info_line = 0;
    for (int c = 0; c < CODEWORDS; c++) begin
      info_base[c] = info_line;
      info_line += meta_mem[3*c][0] ? 8 : 6;
      rate_list[meta_mem[3*c][0]][rate_size[meta_mem[3*c][0]]] = c;
      rate_size[meta_mem[3*c][0]]++;
    end

    // Derived codewords; codeword bit 42c + i is air bit 16i + c
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        cw_mem[(CODEWORDS + p) * GROUPS + g] = cw_mem[g];
      end
      for (int e = 0; e < 2; e++) begin
        if (DERIVED_ERRORS[p][e] >= 0) begin
          air_bit = (DERIVED_ERRORS[p][e] % 42) * 16 + DERIVED_ERRORS[p][e] / 42;
          cw_mem[(CODEWORDS + p) * GROUPS + air_bit / 8][air_bit % 8] ^= 1'b1;
        end
      end
      info_base[CODEWORDS + p] = info_base[0];
      meta_mem[3 * (CODEWORDS + p)]     = 32'd0;
      meta_mem[3 * (CODEWORDS + p) + 1] = 32'd2;
      meta_mem[3 * (CODEWORDS + p) + 2] = (p == 3) ? 32'd0 : 32'd1;
    end

    // Frame list: rate and the codeword of each stream
    frame_total = 0;
    for (int r = 0; r < 2; r++) begin
      for (int f = 0; f < rate_size[r]; f++) begin
        frame_rate[frame_total] = r;
        for (int p = 0; p < 4; p++) begin
          frame_codeword[frame_total][p] = rate_list[r][(f + p) % rate_size[r]];
        end
        frame_total++;
      end
    end
    derived_frame = frame_total;
    for (int f = 0; f < 2; f++) begin
      frame_rate[frame_total] = 0;
      for (int p = 0; p < 4; p++) begin
        frame_codeword[frame_total][p] = CODEWORDS + DERIVED_FRAMES[f][p];
      end
      frame_total++;
    end

    cfg_mem[0] = 32'hF;
    cfg_mem[1] = 32'hE4;
    cfg_mem[2] = 32'd48;
    cfg_mem[3] = 32'd0;
    for (int s = 0; s < 4; s++) begin
      tx_phase = s;
      tx_symbols = 0;
      for (int n = 0; n < LEAD_IN + 5 * s; n++) begin
        put_symbol(s, 1'($urandom), 1'($urandom));
      end
      for (int frame = 0; frame < frame_total; frame++) begin
        word = '0;
        word[15:0] = frame_rate[frame] ? 16'd224 : 16'd160;
        word[16] = 1'(frame_rate[frame]);
        word[31:24] = crc8(word[23:0]);
        if (frame == 0 && s == 0) begin
          word[24] = ~word[24];
        end
        put_burst(s, word, frame_codeword[frame][s],
                  (frame == 1) ? 15 : ((frame == 6) ? 16 : 0));
      end
      while (tx_symbols % 4 != 0) begin
        put_symbol(s, 1'($urandom), 1'($urandom));
      end
      phy_len[s] = tx_symbols / 4;
    end

    // Expected transfers: 20 words at rate 1/2 and 28 at rate 3/4, five
    // and seven from each stream
    axis_count = 0;
    frame_count = 0;
    limit_frame = rate_size[0];
    limit_line_on = (LEAD_IN + limit_frame * BURST_SYMBOLS) / 4;
    limit_line_off = (LEAD_IN + limit_frame * BURST_SYMBOLS + SYNC_END) / 4 + 60;
    derived_line_on = (LEAD_IN + derived_frame * BURST_SYMBOLS) / 4;
    for (int frame = 0; frame < frame_total; frame++) begin
      if (frame != 0 && frame != 6) begin
        failed = 1'b0;
        for (int p = 0; p < 4; p++) begin
          unknown[p] = 1'b0;
          if (frame == limit_frame && (!meta_mem[3 * frame_codeword[frame][p] + 2][0]
                                       || meta_mem[3 * frame_codeword[frame][p] + 1] > 11)) begin
            unknown[p] = 1'b1;
            crc_unchecked[frame_count] = 1'b1;
          end
          if (!meta_mem[3 * frame_codeword[frame][p] + 2][0] || unknown[p]) begin
            failed = 1'b1;
            expected_cw_fail[p]++;
          end
        end
        words = frame_rate[frame] ? 28 : 20;
        frame_mem[frame_count] = 32'(axis_count);
        crc = 32'hFFFF_FFFF;
        fcs = '0;
        for (int w = 0; w < words; w++) begin
          line = info_base[frame_codeword[frame][w % 4]] + w / 4;
          data = info_mem[line];
          for (int b = 0; b < 8; b++) begin
            frame_byte = data[8*b +: 8];
            if (8 * w + b < 8 * words - 4) begin
              crc = crc32_byte(crc, frame_byte);
            end else begin
              fcs[8 * (8 * w + b - (8 * words - 4)) +: 8] = frame_byte;
            end
          end
          axis_mem[axis_count] = {unknown[w % 4], failed, fcs != ~crc, w == words - 1, 8'hFF, data};
          axis_count++;
        end
        frame_count++;
      end
    end
    expected_dropped = 1;
    $display("case decoder: %0d transfers in %0d frames built from %0d codewords and 4 copies, PHY lines %0d %0d %0d %0d",
             axis_count, frame_count, CODEWORDS, phy_len[0], phy_len[1], phy_len[2], phy_len[3]);
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "cfg.hex"}, cfg_mem);
    $readmemh({folder, "len.hex"}, len_mem);
    $readmemh({folder, "count.hex"}, count_mem);
    $readmemh({folder, "axis.hex"}, axis_mem);
    $readmemh({folder, "frames.hex"}, frame_mem);
    for (int s = 0; s < 4; s++) begin
      $readmemh({folder, $sformatf("phy%0d.hex", s)}, phy_mem, s * MAX_LINES);
      phy_len[s] = int'(len_mem[s]);
      if (phy_len[s] < 1 || phy_len[s] > MAX_LINES) begin
        fail($sformatf("case %s: phy%0d length %0d out of range", case_name, s, phy_len[s]));
        stop_failed();
      end
    end
    axis_count = int'(count_mem[0]);
    frame_count = int'(count_mem[1]);
    if (axis_count < 1 || axis_count > MAX_LINES || frame_count < 1 || frame_count > MAX_FRAMES
        || frame_mem[0] != 0 || !axis_mem[axis_count - 1][72]) begin
      fail($sformatf("case %s: counts %0d and %0d do not fit axis.hex", case_name, axis_count, frame_count));
      stop_failed();
    end
    $display("case %s: %0d transfers in %0d frames, PHY lines %0d %0d %0d %0d, mask %h",
             case_name, axis_count, frame_count, phy_len[0], phy_len[1], phy_len[2], phy_len[3], cfg_mem[0]);
  endtask

  // ------------------------------------------------------------------------
  // Appended case
  // ------------------------------------------------------------------------

  // A run may append a second case to its own, from one line on every
  // stream, and write the second case's configuration once the first
  // case's frames are out. Its first sync word ends about 300 lines in.
  localparam int APPEND_GAP_LINES    = 512;
  localparam int APPEND_CONFIG_LINES = 200;
  localparam int MAX_BURSTS          = 64;

  string       append_name = "";
  int          append_line = 0;
  int          append_frame = 0;
  int          append_dropped = 0;
  logic [31:0] append_cfg [4];
  logic [31:0] burst_mem [1 + 4 * MAX_BURSTS];
  logic [31:0] reset_mem [1 + 3 * MAX_BURSTS];
  logic [31:0] start_mem [MAX_FRAMES];

  task automatic load_append();
    string folder;
    int    count;
    folder = {"tests/cases/", append_name, "/"};
    $readmemh({folder, "cfg.hex"}, append_cfg);
    $readmemh({folder, "len.hex"}, len_mem);
    $readmemh({folder, "count.hex"}, count_mem);
    $readmemh({folder, "frames.hex"}, start_mem);
    $readmemh({folder, "bursts.hex"}, burst_mem);
    $readmemh({folder, "rx_resets.hex"}, reset_mem);

    for (int s = 0; s < 4; s++) begin
      if (phy_len[s] > append_line) begin
        append_line = phy_len[s];
      end
    end
    append_line += APPEND_GAP_LINES;
    for (int s = 0; s < 4; s++) begin
      for (int line = phy_len[s]; line < append_line; line++) begin
        phy_mem[s * MAX_LINES + line] = 8'($urandom);
      end
      $readmemh({folder, $sformatf("phy%0d.hex", s)}, phy_mem, s * MAX_LINES + append_line);
      phy_len[s] = append_line + int'(len_mem[s]);
      if (phy_len[s] > MAX_LINES) begin
        fail($sformatf("case %s appended: phy%0d length %0d out of range", append_name, s, phy_len[s]));
        stop_failed();
      end
    end

    count = int'(count_mem[1]);
    if (axis_count + int'(count_mem[0]) > MAX_LINES || frame_count + count > MAX_FRAMES
        || int'(burst_mem[0]) > MAX_BURSTS || int'(reset_mem[0]) > MAX_BURSTS) begin
      fail($sformatf("case %s appended: %0d transfers and %0d frames do not fit", append_name, count_mem[0], count));
      stop_failed();
    end
    $readmemh({folder, "axis.hex"}, axis_mem, axis_count);
    for (int f = 0; f < count; f++) begin
      frame_mem[frame_count + f] = 32'(axis_count) + start_mem[f];
    end
    append_frame = frame_count;
    axis_count += int'(count_mem[0]);
    frame_count += count;
    $display("case %s appended at line %0d: %0d transfers in %0d frames, mask %h",
             append_name, append_line, count_mem[0], count, append_cfg[0]);
  endtask

  // Line of burst b of stream s in the appended case: field 1 is its first
  // symbol, 2 the last symbol of its sync word, 3 the symbol after it
  function automatic int append_burst_line(input int s, input int b, input int field);
    int seen;
    seen = 0;
    for (int n = 0; n < int'(burst_mem[0]); n++) begin
      if (int'(burst_mem[1 + 4 * n]) == s) begin
        if (seen == b) begin
          return append_line + int'(burst_mem[1 + 4 * n + field]) / 4;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  task automatic run_append();
    wait (frame_index >= append_frame);
    if (append_name == "queue") begin
      hold_tready <= 1'b1;
    end
    cfg_mem = append_cfg;
    threshold_override = -1;
    program_configuration();
    if (line_next[0] > append_line + APPEND_CONFIG_LINES) begin
      fail($sformatf("configuration of case %s finished at line %0d, too late", append_name, line_next[0]));
    end
    case (append_name)
      "queue":       run_queue();
      "mask_change": run_mask_change();
      "sync_reset":  run_sync_reset();
      default: begin
      end
    endcase
  endtask

  // Specification 5.3: the frame-end queue holds four frames. With tready
  // low, four short frames of stream 0 take at most 40 FIFO words and all
  // four end entries, so none may be dropped. The fifth finds the queue
  // full and is dropped and counted.
  task automatic run_queue();
    wait_line(0, append_burst_line(0, 4, 1) + 64);
    apb_expect(ADDR_FRAMES_DROPPED, 32'(append_dropped), "FRAMES_DROPPED with four frames held by tready");
    wait_line(0, append_burst_line(0, 4, 3));
    repeat (2000) begin
      @(posedge core_clk);
    end
    apb_expect(ADDR_FRAMES_DROPPED, 32'(append_dropped + 1), "FRAMES_DROPPED with a fifth frame held by tready");
    @(posedge core_clk);
    hold_tready <= 1'b0;
  endtask

  // Interface Section 4 and specification 5.1: CTRL goes from 0x3 to 0x1
  // while streams 0 and 1 are in frames in turn. No stream starts a frame
  // while the change waits, so the new mask is in force at most 1000 core
  // cycles after stream 1's first burst ends. The sync word of stream 0's
  // third burst ends 1084 cycles after that, and its frame must be
  // delivered. The two syncs before the write each count a dropped frame,
  // since no window holds both streams.
  task automatic run_mask_change();
    wait_line(1, append_burst_line(1, 0, 2) + 100);
    apb_write(ADDR_CTRL, 32'h1);
    apb_expect(ADDR_CTRL, 32'h1, "CTRL just after its write during frames");
    if (line_next[0] > append_burst_line(0, 1, 2) - 64) begin
      fail("CTRL written too close to stream 0's second sync word");
    end
  endtask

  // Specification 4.3: no symbol received before an rx reset takes part in
  // a sync after it. Each reset cuts a sync word of stream 3, so that burst
  // is lost, but it must not raise a signaling error or leave the stream
  // locked, and the short frame that follows must be delivered.
  task automatic run_sync_reset();
    logic [31:0] rdata;
    int          s;
    for (int r = 0; r < int'(reset_mem[0]); r++) begin
      s = int'(reset_mem[1 + 3 * r]);
      rx_reset_on[s] = append_line + int'(reset_mem[2 + 3 * r]);
      rx_reset_off[s] = append_line + int'(reset_mem[3 + 3 * r]);
      wait_line(s, append_burst_line(s, 2 * r + 1, 3) + 100);
      apb_read(ADDR_STATUS, rdata);
      if (rdata[s]) begin
        fail($sformatf("STATUS %h: stream %0d locked after the frame that follows rx reset %0d", rdata, s, r));
      end
      apb_read(ADDR_IRQ_STATUS, rdata);
      if (rdata[4 + s]) begin
        fail($sformatf("IRQ_STATUS %h: signaling error of stream %0d after rx reset %0d", rdata, s, r));
        apb_write(ADDR_IRQ_STATUS, 32'(1 << (4 + s)));
      end
    end
  endtask

  // rx reset of stream s in the payload of frame f, released so that the
  // next burst starts in the first rx_clk cycle after the reset
  task automatic schedule_rx_reset(input int s, input int f);
    rx_reset_on[s] = burst_start[s][f] + 1446;
    if (f + 1 < burst_found[s]) begin
      rx_reset_off[s] = burst_start[s][f + 1];
    end else begin
      rx_reset_off[s] = rx_reset_on[s] + 300;
    end
    cut_mode[f] = CUT_CLOSE;
    cuts_expected++;
  endtask

  task automatic need_bursts(input int s, input int count);
    find_bursts(s);
    $display("stream %0d: %0d bursts, the first three at lines %0d %0d %0d", s, burst_found[s],
             burst_start[s][0], burst_start[s][1], burst_start[s][2]);
    if (burst_found[s] < count) begin
      fail($sformatf("stream %0d: %0d bursts found in the PHY file, %0d needed", s, burst_found[s], count));
      stop_failed();
    end
    for (int b = 0; b < count; b++) begin
      if (burst_digital[s][b] < 0) begin
        fail($sformatf("stream %0d: no digital training found in burst %0d", s, b));
        stop_failed();
      end
    end
  endtask

  task automatic set_ppm(input real p0, input real p1, input real p2, input real p3);
    rx_ppm[0] = p0;
    rx_ppm[1] = p1;
    rx_ppm[2] = p2;
    rx_ppm[3] = p3;
  endtask

  real    limit_ns;
  bit     scenario_done = 1'b0;
  real    throughput;
  int     longest;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int s = 0; s < 4; s++) begin
      rx_rst_n[s] = 1'b0;
      rx_phase_ns[s] = 0.1 + 1.0 * real'($urandom_range(1000)) / 1000.0;
      expected_cw_fail[s] = 0;
    end

    // Cases, clock offsets and scenario of each run
    case (test_name)
      "workload": begin
        // Nominal clocks, so the merged rate is exactly four streams of
        // 3.456 GBd at rate 3/4, and short stalls that barely move the window
        case_name = "workload";
        set_ppm(0.0, 0.0, 0.0, 0.0);
        stall_max = 4;
      end
      "rate_half": begin
        case_name = "rate_half";
        set_ppm(300.0, 300.0, 300.0, 300.0);
      end
      "skew64": begin
        // Stream 1 lags by 64 symbols in the file; its clock also starts
        // late in the period, which adds up to one group to the skew
        case_name = "skew64";
        set_ppm(300.0, -300.0, 120.0, -80.0);
        rx_phase_ns[0] = 0.1;
        rx_phase_ns[1] = 0.1 + 0.95 * RX_NOMINAL_NS;
      end
      "rotation": begin
        // Clean sync words correlate at exactly 64, the highest threshold
        case_name = "rotation";
        set_ppm(-150.0, 60.0, 220.0, -40.0);
        threshold_override = 64;
      end
      "lengths": begin
        case_name = "lengths";
        set_ppm(-300.0, -300.0, -300.0, -300.0);
        threshold_override = 64;
      end
      "mask": begin
        case_name = "mask";
        append_name = "mask_change";
        set_ppm(75.0, -210.0, 10.0, 280.0);
        threshold_override = 64;
      end
      "decoder": begin
        case_name = "decoder";
        set_ppm(-110.0, 190.0, -5.0, 260.0);
      end
      "errors": begin
        case_name = "errors";
        set_ppm(-60.0, 140.0, -270.0, 30.0);
        expected_dropped = 2;
        expected_cw_fail[2] = 1;
      end
      "reset_core": begin
        case_name = "resets";
        set_ppm(40.0, -120.0, 200.0, -250.0);
      end
      "reset_rx": begin
        case_name = "resets";
        append_name = "sync_reset";
        set_ppm(-200.0, 100.0, 250.0, -30.0);
      end
      "reset_apb": begin
        case_name = "resets";
        set_ppm(160.0, -90.0, -300.0, 300.0);
      end
      "backpressure": begin
        case_name = "resets";
        append_name = "queue";
        set_ppm(-20.0, 230.0, -160.0, 90.0);
        hold_tready = 1'b1;
      end
      default: begin
        $display("unknown test %s", test_name);
        stop_failed();
      end
    endcase

    for (int f = 0; f < MAX_FRAMES; f++) begin
      cut_mode[f] = CUT_NONE;
      crc_unchecked[f] = 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 4; c++) begin
        expected_phase[s][c] = 0;
      end
    end
    if (case_name == "decoder") begin
      build_decoder_case();
    end else begin
      load_case();
    end
    if (append_name != "") begin
      load_append();
    end
    if (case_name == "skew64" && axis_mem[frame_mem[1] - 1][74]) begin
      expected_cw_fail[1] = 1;
    end

    // Each reset alone, and every stream's abort path once over the runs
    if (case_name == "resets") begin
      for (int s = 0; s < 4; s++) begin
        need_bursts(s, 5);
      end
    end
    case (test_name)
      "reset_core": begin
        cut_mode[0] = CUT_OPEN;
        cuts_expected++;
        schedule_rx_reset(3, 2);
        cut_mode[3] = CUT_CLOSE;
        cuts_expected++;
      end
      "reset_rx": begin
        schedule_rx_reset(2, 0);

        // Stream 1 loses its clock for 150 ns in frame 2 with no reset. It
        // must abort after 64 core cycles without a group, before the
        // merge's own timeout of 320 cycles would close the frame, and find
        // frame 3 after its clock returns. Stream 0 stops later in the same
        // frame, over an rx reset (run_clock_stop_rx_reset).
        rx_stop_line[1] = burst_start[1][2] + 1446;
        cut_mode[2] = CUT_CLOSE;
        cuts_expected++;
      end
      "reset_apb": begin
        schedule_rx_reset(0, 0);

        // In frame 2 stream 1 resets just after its signaling field and
        // stream 3 halfway through its own, so stream 3 reports no word and
        // the frame is dropped whole
        rx_reset_on[1] = burst_digital[1][2] + SIGNAL_END_LINES + SIGNAL_RESET_DELAY;
        rx_reset_off[1] = rx_reset_on[1] + 300;
        rx_reset_on[3] = burst_digital[3][2] + SIGNAL_END_LINES - 128;
        rx_reset_off[3] = rx_reset_on[3] + 300;
        cut_mode[2] = CUT_DROP;
        expected_dropped++;
      end
      "skew64": begin
        // Stream 0 leads stream 1 by 67 symbols. Reset just after its
        // signaling field of frame 1, it gives its abort mark before stream
        // 1 reports, so the frame is accepted and closed at once.
        need_bursts(0, 2);
        rx_reset_on[0] = burst_digital[0][1] + SIGNAL_END_LINES + SIGNAL_RESET_DELAY;
        rx_reset_off[0] = rx_reset_on[0] + 300;
        cut_mode[1] = CUT_CLOSE;
        cuts_expected++;
      end
      "backpressure": begin
        cut_mode[1] = CUT_CLOSE;
        cuts_expected++;
        schedule_rx_reset(1, 2);
      end
      default: begin
      end
    endcase
    // The model's merge has neither the frame-end queue nor a mask change
    append_dropped = expected_dropped;
    if (append_name == "queue") begin
      cut_mode[append_frame + 4] = CUT_DROP;
      expected_dropped++;
    end
    if (append_name == "mask_change") begin
      expected_dropped += 2;
    end

    $display("test %s: rx_clk offsets %0.0f %0.0f %0.0f %0.0f ppm, core_clk %0.3f ns",
             test_name, rx_ppm[0], rx_ppm[1], rx_ppm[2], rx_ppm[3], core_period_ns);
    clocks_set = 1'b1;

    // Every domain in reset with its clock running, then released
    #(200.0);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    for (int s = 0; s < 4; s++) begin
      @(posedge rx_clk[s]);
      rx_rst_n[s] <= 1'b1;
    end
    @(posedge apb_clk);
    apb_rst_n <= 1'b1;
    apb_cycles(8);

    if (test_name == "errors") begin
      check_register_file();
    end
    program_configuration();
    if (test_name == "errors") begin
      apb_write(ADDR_IRQ_ENABLE, 32'h1);
      if (apb_irq !== 1'b0) begin
        fail("apb_irq set before any frame");
      end
    end

    longest = 0;
    for (int s = 0; s < 4; s++) begin
      if (phy_len[s] > longest) begin
        longest = phy_len[s];
      end
    end
    limit_ns = $realtime + real'(longest) * RX_NOMINAL_NS * 1.01 + 20000.0;
    stream_go = 1'b1;

    fork
      begin
        if (test_name == "reset_core") begin
          run_core_reset();
          run_clock_stop_core_reset();
        end
        if (test_name == "reset_rx") begin
          run_clock_stop_rx_reset();
        end
        if (test_name == "reset_apb") begin
          run_apb_reset();
        end
        if (test_name == "backpressure") begin
          wait_line(0, burst_start[0][2]);
          @(posedge core_clk);
          hold_tready <= 1'b0;
        end
        if (test_name == "errors") begin
          wait (frame_delivered);
          check_interrupt();
        end
        if (test_name == "decoder") begin
          wait_line(0, limit_line_on);
          apb_write(ADDR_ITER_LIMIT, 32'd11);
          wait_line(0, limit_line_off);
          apb_write(ADDR_ITER_LIMIT, 32'd15);
          wait_line(0, derived_line_on);
          apb_write(ADDR_ITER_LIMIT, 32'd2);
        end
        if (append_name != "") begin
          run_append();
        end
        scenario_done = 1'b1;
      end
    join_none

    // Watchdog
    while ((frame_index < frame_count || !scenario_done) && $realtime < limit_ns) begin
      pass_dropped_frames();
      #(100.0);
    end
    if (!scenario_done) begin
      fail("time-out: the run's scenario did not finish");
      stop_failed();
    end

    if (frame_index < frame_count) begin
      fail($sformatf("time-out: frame %0d of %0d at transfer %0d not finished", frame_index, frame_count, frame_offset));
    end

    // Nothing more may leave after the last expected frame
    for (int s = 0; s < 4; s++) begin
      wait_line(s, phy_len[s] + 200);
    end
    #(2000.0);

    if (frames_cut + frames_abandoned != cuts_expected) begin
      fail($sformatf("%0d frames cut, expected %0d", frames_cut + frames_abandoned, cuts_expected));
    end
    check_status_idle();
    if (test_name != "reset_core") begin
      check_counters();
    end
    if (test_name == "errors") begin
      if (!apb_irq) begin
        fail("apb_irq not set with pending events and every enable set");
      end
      apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
      apb_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing every bit");
      apb_cycles(4);
      if (apb_irq) begin
        fail("apb_irq set after IRQ_STATUS was cleared");
      end
    end
    check_phase_requests();
    if (test_name == "reset_rx") begin
      check_overflow();
    end

    // Sustained rate over transfers 100 to 2368 of the 19200-byte frame,
    // nine repeats of the 252-word pattern in which every stream completes
    // eight codewords, away from the frame's first and last codewords
    if (test_name == "workload") begin
      if (window_end_ns <= window_start_ns) begin
        fail("throughput window not reached");
      end else begin
        throughput = 2268.0 * 64.0 * 1000.0 / (window_end_ns - window_start_ns);
        $display("FIGURE throughput_mbps %0.0f", throughput);
        if (throughput < 20700.0) begin
          fail($sformatf("throughput %0.0f Mb/s below 20700 Mb/s", throughput));
        end
      end
    end

    $display("test %s: %0d transfers, %0d frames (%0d ok, %0d CRC error, %0d frame error), %0d errors",
             test_name, transfers, frame_index, frames_seen_ok, frames_seen_crc, frames_seen_error, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
