// ==========================================================================
// bbrx_stream_tb.sv
// Partition bench: word marks and frame bounds at the ports
// ==========================================================================

module bbrx_stream_tb;

  // ------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------

  localparam real RX_PERIOD_NS = 1000.0 / 864.0;

  localparam int CODEWORDS      = 23;
  localparam int GROUPS         = 84;
  localparam int MAX_LINES      = 4096;
  localparam int MAX_WORDS      = 64;
  localparam int ANALOG_SYMBOLS = 128;
  localparam int GAP_SYMBOLS    = 64;

  // Two frames on one stream (N = 1, p = 0), each given by its rate, its
  // length in bytes and the decoder vectors of its codewords. Vector 0 is a
  // clean rate-1/2 codeword, vector 7 a rate-1/2 codeword that fails at
  // every iteration limit, and vector 1 a clean rate-3/4 codeword.
  //
  // Frame 0 has 22 words from five codewords, the fourth failing. Its 42
  // bytes end exactly on a word boundary, so words 15 to 20 hold bits of
  // the failed codeword and word 21, the last, holds only bits of the fifth.
  // The fifth codeword's other five chunks are padding after the end mark.
  localparam int FRAMES = 2;
  localparam int FRAME_RATE [FRAMES]         = '{0, 1};
  localparam int FRAME_BYTES [FRAMES]        = '{176, 32};
  localparam int FRAME_CODEWORDS [FRAMES]    = '{5, 1};
  localparam int FRAME_VECTORS [FRAMES][5]   = '{'{0, 0, 0, 7, 0}, '{1, 0, 0, 0, 0}};

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic [7:0]  phy_sample = '0;
  logic [1:0]  phy_phase_req;
  logic [7:0]  scan_out;

  logic        sig_valid;
  logic [31:0] sig_word;
  logic        sig_error;
  logic [63:0] dec_data;
  logic        dec_valid;
  logic        dec_sof;
  logic        dec_eof;
  logic        dec_abort;
  logic        dec_cw_fail;
  logic        sts_lock;
  logic        sts_overflow;
  logic        sts_underflow;
  logic        sts_phase_busy;
  logic        sts_cw_done;
  logic        sts_cw_fail;

  bbrx_stream dut (
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .phy_sample       (phy_sample),
    .phy_phase_req    (phy_phase_req),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .cfg_enable       (1'b1),
    .cfg_preamble_sel (2'd0),
    .cfg_threshold    (7'd48),
    .cfg_iter_limit   (4'd12),
    .cfg_num_streams  (3'd1),
    .cfg_position     (2'd0),
    .cfg_phase_req    (2'd0),
    .cfg_phase_valid  (1'b0),
    .sig_valid        (sig_valid),
    .sig_word         (sig_word),
    .sig_error        (sig_error),
    .dec_data         (dec_data),
    .dec_valid        (dec_valid),
    .dec_sof          (dec_sof),
    .dec_eof          (dec_eof),
    .dec_abort        (dec_abort),
    .dec_cw_fail      (dec_cw_fail),
    .sts_lock         (sts_lock),
    .sts_overflow     (sts_overflow),
    .sts_underflow    (sts_underflow),
    .sts_phase_busy   (sts_phase_busy),
    .sts_cw_done      (sts_cw_done),
    .sts_cw_fail      (sts_cw_fail)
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
    #(0.37);
    forever begin
      #(RX_PERIOD_NS / 2.0);
      rx_clk = ~rx_clk;
    end
  end

  // ------------------------------------------------------------------------
  // Failure reporting
  // ------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0.1f ns ERROR %s", $realtime, message);
    if (errors >= 20) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ------------------------------------------------------------------------
  // Vectors and PHY stream
  // ------------------------------------------------------------------------

  logic [7:0]  cw_mem [CODEWORDS * GROUPS];
  logic [31:0] meta_mem [CODEWORDS * 3];
  logic [63:0] info_mem [CODEWORDS * 8];
  int          info_base [CODEWORDS];

  logic [7:0]  phy_mem [MAX_LINES];
  int          phy_len;

  logic [31:0] expected_word [FRAMES];
  logic [63:0] expected_data [FRAMES][MAX_WORDS];
  bit          expected_fail [FRAMES][MAX_WORDS];
  int          expected_words [FRAMES];
  int          expected_done = 0;
  int          expected_failed = 0;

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
      phy_mem[tx_symbols / 4 - 1] = tx_group;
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

  // Byte b of the information bits of vector v
  function automatic logic [7:0] info_byte(input int v, input int b);
    return info_mem[info_base[v] + b / 8][8 * (b % 8) +: 8];
  endfunction

  task automatic load_vectors();
    int line;
    for (int i = 0; i < CODEWORDS * 3; i++) begin
      meta_mem[i] = 32'hFFFF_FFFF;
    end
    $readmemh("tests/cases/decoder/cw.hex", cw_mem);
    $readmemh("tests/cases/decoder/cw_meta.hex", meta_mem);
    $readmemh("tests/cases/decoder/info.hex", info_mem);
    line = 0;
    for (int v = 0; v < CODEWORDS; v++) begin
      info_base[v] = line;
      line += meta_mem[3 * v][0] ? 8 : 6;
    end
    if (meta_mem[0] != 32'd0 || meta_mem[2] != 32'd1 || meta_mem[3] != 32'd1 || meta_mem[5] != 32'd1
        || meta_mem[21] != 32'd0 || meta_mem[23] != 32'd0) begin
      fail("decoder vectors missing, or vectors 0, 1 and 7 are not as this bench needs");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // A burst per frame, then the words that the frame must give
  task automatic build_frames();
    logic [1023:0] training;
    logic [31:0]   code;
    logic [31:0]   word;
    logic [7:0]    group;
    logic          chip;
    int            info_bytes;
    int            vector;
    int            offset;

    training = training_sequence();
    code = spreading_code();
    for (int n = 0; n < 4 * 37; n++) begin
      put_symbol(1'($urandom), 1'($urandom));
    end

    for (int f = 0; f < FRAMES; f++) begin
      word = '0;
      word[15:0] = 16'(FRAME_BYTES[f]);
      word[16] = 1'(FRAME_RATE[f]);
      word[31:24] = crc8(word[23:0]);
      expected_word[f] = word;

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
      for (int c = 0; c < FRAME_CODEWORDS[f]; c++) begin
        vector = FRAME_VECTORS[f][c];
        for (int g = 0; g < GROUPS; g++) begin
          group = cw_mem[vector * GROUPS + g];
          for (int n = 0; n < 4; n++) begin
            put_symbol(group[2*n], group[2*n + 1]);
          end
        end
        expected_done++;
        if (!meta_mem[3 * vector + 2][0]) begin
          expected_failed++;
        end
      end
      for (int n = 0; n < GAP_SYMBOLS; n++) begin
        put_symbol(1'($urandom), 1'($urandom));
      end

      // Words of the frame, each marked when a byte of it comes from a
      // failed codeword
      info_bytes = FRAME_RATE[f] ? 63 : 42;
      expected_words[f] = (FRAME_BYTES[f] + 7) / 8;
      for (int w = 0; w < expected_words[f]; w++) begin
        expected_fail[f][w] = 1'b0;
        for (int b = 0; b < 8; b++) begin
          vector = FRAME_VECTORS[f][(8 * w + b) / info_bytes];
          offset = (8 * w + b) % info_bytes;
          expected_data[f][w][8 * b +: 8] = info_byte(vector, offset);
          if (!meta_mem[3 * vector + 2][0]) begin
            expected_fail[f][w] = 1'b1;
          end
        end
      end
    end

    while (tx_symbols % 4 != 0) begin
      put_symbol(1'($urandom), 1'($urandom));
    end
    phy_len = tx_symbols / 4;
    $display("%0d frames in %0d PHY lines, %0d codewords, %0d failing", FRAMES, phy_len, expected_done, expected_failed);
  endtask

  bit stream_go = 1'b0;
  int line_next = 0;

  always @(posedge rx_clk) begin
    if (stream_go && line_next < phy_len) begin
      phy_sample <= phy_mem[line_next];
      line_next <= line_next + 1;
    end else begin
      phy_sample <= 8'($urandom);
    end
  end

  // ------------------------------------------------------------------------
  // Port checks
  // ------------------------------------------------------------------------

  // Nothing is judged before the core reset has acted
  int  reset_edges = 0;
  int  signaling_seen = 0;
  int  frame_index = 0;
  int  word_index = 0;
  bit  frame_open = 1'b0;
  int  cw_done_seen = 0;
  int  cw_fail_seen = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_edges <= reset_edges + 1;
    end
  end

  always @(posedge core_clk) begin
    if (reset_edges >= 3 && core_rst_n) begin
      if (sig_valid) begin
        if (signaling_seen >= FRAMES) begin
          fail($sformatf("signaling word %h after the last frame", sig_word));
        end else if (sig_error || sig_word != expected_word[signaling_seen]) begin
          fail($sformatf("signaling word %0d: got %h sig_error %b, expected %h without error",
                         signaling_seen, sig_word, sig_error, expected_word[signaling_seen]));
        end
        signaling_seen++;
      end

      if (sts_cw_done) begin
        cw_done_seen++;
        if (sts_cw_fail) begin
          cw_fail_seen++;
        end
      end else if (sts_cw_fail) begin
        fail("sts_cw_fail without sts_cw_done");
      end

      if (dec_abort) begin
        fail("abort mark in a frame that no reset or gap cuts");
      end

      if (dec_valid) begin
        if (dec_sof) begin
          if (frame_open) begin
            fail($sformatf("dec_sof in frame %0d at word %0d", frame_index, word_index));
          end
          frame_open = 1'b1;
          word_index = 0;
        end
        if (!frame_open) begin
          fail($sformatf("word outside a frame: dec_data %h dec_cw_fail %b dec_eof %b, %0d frames closed",
                         dec_data, dec_cw_fail, dec_eof, frame_index));
        end else if (frame_index >= FRAMES) begin
          fail($sformatf("word %0d of a frame after the last one", word_index));
        end else if (word_index >= expected_words[frame_index]) begin
          fail($sformatf("frame %0d: word %0d past its %0d words", frame_index, word_index, expected_words[frame_index]));
        end else begin
          if (dec_data != expected_data[frame_index][word_index]
              || dec_cw_fail != expected_fail[frame_index][word_index]) begin
            fail($sformatf("frame %0d word %0d: got %h dec_cw_fail %b, expected %h dec_cw_fail %b",
                           frame_index, word_index, dec_data, dec_cw_fail,
                           expected_data[frame_index][word_index], expected_fail[frame_index][word_index]));
          end
          if (dec_eof != (word_index == expected_words[frame_index] - 1)) begin
            fail($sformatf("frame %0d word %0d: dec_eof %b", frame_index, word_index, dec_eof));
          end
        end
        word_index++;
      end else if (dec_sof) begin
        fail("dec_sof without a word");
      end

      if (dec_eof) begin
        if (!dec_valid) begin
          fail($sformatf("end mark without a word in frame %0d", frame_index));
        end
        frame_open = 1'b0;
        frame_index++;
      end

      if (sts_overflow || sts_underflow) begin
        fail($sformatf("elastic buffer flags: overflow %b underflow %b", sts_overflow, sts_underflow));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  real limit_ns;

  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "packer";
    end
    if (test_name != "packer") begin
      $display("unknown test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    load_vectors();
    build_frames();

    #(200.0);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge rx_clk);
    rx_rst_n <= 1'b1;
    repeat (20) begin
      @(posedge core_clk);
    end
    stream_go = 1'b1;

    // Watchdog
    limit_ns = $realtime + real'(phy_len) * RX_PERIOD_NS * 1.01 + 2000.0;
    while (frame_index < FRAMES && $realtime < limit_ns) begin
      #(100.0);
    end
    if (frame_index < FRAMES) begin
      fail($sformatf("time-out: frame %0d of %0d at word %0d not finished", frame_index, FRAMES, word_index));
    end

    // Nothing more may leave once the stream is idle
    while (line_next < phy_len) begin
      @(posedge rx_clk);
    end
    #(1000.0);

    if (signaling_seen != FRAMES) begin
      fail($sformatf("%0d signaling words, expected %0d", signaling_seen, FRAMES));
    end
    if (cw_done_seen != expected_done || cw_fail_seen != expected_failed) begin
      fail($sformatf("%0d codewords done and %0d failed, expected %0d and %0d",
                     cw_done_seen, cw_fail_seen, expected_done, expected_failed));
    end

    $display("test %s: %0d frames, %0d codewords (%0d failed), %0d errors",
             test_name, frame_index, cw_done_seen, cw_fail_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
