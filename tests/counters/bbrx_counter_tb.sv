// ==========================================================================
// bbrx_counter_tb.sv
// Carry of CRC_ERRORS into its upper half
// ==========================================================================

module bbrx_counter_tb;

  // ------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------

  localparam real RX_PERIOD_NS  = 1000.0 / 864.0;
  localparam real APB_HALF_NS   = 5.0;

  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD    = 12'h008;
  localparam logic [11:0] ADDR_ITER_LIMIT   = 12'h00C;
  localparam logic [11:0] ADDR_PREAMBLE_SEL = 12'h010;
  localparam logic [11:0] ADDR_FRAMES_OK    = 12'h030;
  localparam logic [11:0] ADDR_DROPPED      = 12'h034;
  localparam logic [11:0] ADDR_CRC_ERRORS   = 12'h038;
  localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h03C;

  // One rate-3/4 burst of stream 0: short analog training, digital
  // training, signaling field, one codeword and a gap
  localparam int ANALOG_SYMBOLS = 64;
  localparam int GAP_SYMBOLS    = 32;
  localparam int BURST_SYMBOLS  = ANALOG_SYMBOLS + 1024 + 1024 + 336 + GAP_SYMBOLS;
  localparam int BURST_LINES    = BURST_SYMBOLS / 4;

  // Decoder vector 1 is a clean rate-3/4 codeword; its information bits
  // follow the six lines of the rate-1/2 vector 0 in info.hex
  localparam int CODEWORD  = 1;
  localparam int INFO_LINE = 6;
  localparam int GROUPS    = 84;
  localparam int CODEWORDS = 23;

  // A 32-byte frame on one stream is four words of one codeword
  localparam int FRAME_BYTES = 32;
  localparam int FRAME_WORDS = 4;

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

  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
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
    .m_axis_tready   (1'b1),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (4'hF),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .scan_en         (1'b0),
    .scan_in         (36'd0),
    .scan_out        (scan_out)
  );

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  real core_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.868;
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(1.7);
    forever begin
      #(APB_HALF_NS);
      apb_clk = ~apb_clk;
    end
  end

  // Streams 1 to 3 are disabled, and their clocks stop once their resets
  // have acted, which halves the run time
  real rx_stop_ns = 400.0;

  for (genvar s = 0; s < 4; s++) begin : g_rx_clock
    initial begin
      rx_clk[s] = 1'b0;
      #(0.1 + 0.23 * s);
      while (s == 0 || $realtime < rx_stop_ns) begin
        #(RX_PERIOD_NS / 2.0);
        rx_clk[s] = ~rx_clk[s];
      end
      rx_clk[s] = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Failure reporting
  // ------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0.1f ns ERROR %s", $realtime, message);
    if (errors >= 10) begin
      $display("COUNTER FAIL");
      $finish;
    end
  endtask

  // ------------------------------------------------------------------------
  // Burst
  // ------------------------------------------------------------------------

  logic [7:0]  cw_mem [CODEWORDS * GROUPS];
  logic [63:0] info_mem [CODEWORDS * 8];
  logic [7:0]  burst [BURST_LINES];
  logic [63:0] expected [FRAME_WORDS];

  int         tx_phase = 0;
  int         tx_symbols = 0;
  logic [7:0] tx_group;

  task automatic put_symbol(input logic b0, input logic b1);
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
      burst[tx_symbols / 4 - 1] = tx_group;
    end
  endtask

  function automatic logic [1023:0] training_sequence();
    logic [1023:0] bits;
    bits = '0;
    bits[0] = 1'b1;
    for (int n = 10; n < 1023; n++) begin
      bits[n] = bits[n - 10] ^ bits[n - 9] ^ bits[n - 7] ^ bits[n - 6];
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

  task automatic build_burst();
    logic [1023:0] training;
    logic [31:0]   code;
    logic [31:0]   word;
    logic [31:0]   crc;
    logic [31:0]   fcs;
    logic [7:0]    group;
    logic          chip;

    $readmemh("tests/cases/decoder/cw.hex", cw_mem);
    $readmemh("tests/cases/decoder/info.hex", info_mem);
    if ($isunknown(cw_mem[2 * GROUPS - 1]) || $isunknown(info_mem[INFO_LINE + 3])) begin
      fail("decoder vectors missing");
      $display("COUNTER FAIL");
      $finish;
    end

    training = training_sequence();
    code = spreading_code();
    word = '0;
    word[15:0] = 16'(FRAME_BYTES);
    word[16] = 1'b1;
    word[31:24] = crc8(word[23:0]);

    for (int n = 0; n < ANALOG_SYMBOLS; n++) begin
      put_symbol(1'b1, 1'b1);
    end
    for (int n = 0; n < 1024; n++) begin
      put_symbol(training[n], training[n]);
    end
    for (int n = 0; n < 1024; n++) begin
      chip = word[n / 32] ^ code[n % 32];
      put_symbol(chip, chip);
    end
    for (int g = 0; g < GROUPS; g++) begin
      group = cw_mem[CODEWORD * GROUPS + g];
      for (int n = 0; n < 4; n++) begin
        put_symbol(group[2*n], group[2*n + 1]);
      end
    end
    for (int n = 0; n < GAP_SYMBOLS; n++) begin
      put_symbol(1'($urandom), 1'($urandom));
    end

    // The frame's bytes are the codeword's first 32 information bytes, so
    // its FCS fails unless those bytes happen to carry a valid one
    crc = 32'hFFFF_FFFF;
    for (int w = 0; w < FRAME_WORDS; w++) begin
      expected[w] = info_mem[INFO_LINE + w];
    end
    for (int b = 0; b < FRAME_BYTES - 4; b++) begin
      crc = crc32_byte(crc, expected[b / 8][8 * (b % 8) +: 8]);
    end
    fcs = expected[FRAME_WORDS - 1][63:32];
    if (fcs == ~crc) begin
      fail("the frame's FCS is valid, so it gives no CRC error");
    end
    $display("burst of %0d lines, signaling word %h", BURST_LINES, word);
  endtask

  // ------------------------------------------------------------------------
  // PHY streams
  // ------------------------------------------------------------------------

  // Stream 0 repeats the burst; the other streams carry random samples
  bit     stream_go = 1'b0;
  longint line_next = 0;

  always @(posedge rx_clk[0]) begin
    if (stream_go) begin
      phy_sample[0] <= burst[line_next % BURST_LINES];
      line_next <= line_next + 1;
    end else begin
      phy_sample[0] <= 8'($urandom);
    end
  end

  for (genvar s = 1; s < 4; s++) begin : g_random
    always @(posedge rx_clk[s]) begin
      phy_sample[s] <= 8'($urandom);
    end
  end

  // ------------------------------------------------------------------------
  // AXI4-Stream checker
  // ------------------------------------------------------------------------

  int frames = 0;
  int word_index = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && m_axis_tvalid) begin
      if (m_axis_tdata != expected[word_index] || m_axis_tkeep != 8'hFF
          || m_axis_tlast != (word_index == FRAME_WORDS - 1)
          || (m_axis_tlast && m_axis_tuser != 2'b01)) begin
        fail($sformatf("frame %0d transfer %0d: got tdata %h tkeep %h tlast %b tuser %b, expected tdata %h",
                       frames, word_index, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser,
                       expected[word_index]));
      end
      if (m_axis_tlast) begin
        frames <= frames + 1;
        word_index = 0;
      end else begin
        word_index++;
      end
    end
  end

  // ------------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------------

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int cycles;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    cycles = 0;
    do begin
      @(posedge apb_clk);
      cycles++;
    end while (!apb_pready && cycles < 200);
    if (!apb_pready || apb_pslverr) begin
      fail($sformatf("APB access to %h: pready %b pslverr %b", address, apb_pready, apb_pslverr));
    end
    rdata = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    apb_access(1'b1, address, wdata, rdata);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    apb_access(1'b0, address, 32'h0, rdata);
    if (rdata !== value) begin
      fail($sformatf("%s reads %h after %0d frames, expected %h", name, rdata, frames, value));
    end else begin
      $display("%0.1f ns %s reads %h after %0d frames", $realtime, name, rdata, frames);
    end
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  // The lower half is full after 65,535 frames. CRC_ERRORS is read then,
  // while the next burst is still in its training, and again after the
  // carry. Fewer frames can be given with +frames=N for a short check of
  // the bench itself, and the carry is then not reached.
  int  frame_target;
  real limit_ns;

  initial begin
    if (!$value$plusargs("frames=%d", frame_target)) begin
      frame_target = 65536;
    end
    for (int s = 0; s < 4; s++) begin
      rx_rst_n[s] = 1'b0;
    end
    build_burst();

    #(200.0);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    for (int s = 0; s < 4; s++) begin
      @(posedge rx_clk[s]);
      rx_rst_n[s] <= 1'b1;
    end
    @(posedge apb_clk);
    apb_rst_n <= 1'b1;
    repeat (8) begin
      @(posedge apb_clk);
    end

    apb_write(ADDR_PREAMBLE_SEL, 32'hE4);
    apb_write(ADDR_THRESHOLD, 32'd48);
    apb_write(ADDR_ITER_LIMIT, 32'd12);
    apb_write(ADDR_CTRL, 32'h1);
    stream_go = 1'b1;

    // Watchdog: every burst closes a frame. The clock's half period is
    // rounded to 1 ps, so the margin is 1%.
    limit_ns = $realtime + (real'(frame_target) + 4.0) * real'(BURST_LINES) * RX_PERIOD_NS * 1.01 + 5000.0;

    if (frame_target >= 65535) begin
      while (frames < 65535 && $realtime < limit_ns) begin
        #(100.0);
      end
      apb_expect(ADDR_CRC_ERRORS, 32'h0000_FFFF, "CRC_ERRORS with its lower half full");
    end
    while (frames < frame_target && $realtime < limit_ns) begin
      #(100.0);
    end
    if (frames < frame_target) begin
      fail($sformatf("time-out: %0d of %0d frames delivered", frames, frame_target));
    end
    apb_expect(ADDR_CRC_ERRORS, 32'(frame_target), "CRC_ERRORS");
    apb_expect(ADDR_FRAMES_OK, 32'h0, "FRAMES_OK");
    apb_expect(ADDR_DROPPED, 32'h0, "FRAMES_DROPPED");
    apb_expect(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS");

    $display("%0d frames, %0d errors", frames, errors);
    if (errors == 0) begin
      $display("COUNTER PASS");
    end else begin
      $display("COUNTER FAIL");
    end
    $finish;
  end

  // Progress of the long run
  always @(frames) begin
    if (frames % 4096 == 0 && frames > 0) begin
      $display("%0.1f ns %0d frames", $realtime, frames);
    end
  end

endmodule
