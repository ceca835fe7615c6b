// ==========================================================================
// bbrx_latency_tb.sv
// Decode latency of the stream partition
// ==========================================================================

module bbrx_latency_tb;

  import bbrx_pkg::*;

  // ------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------

  localparam int CODEWORDS     = 23;
  localparam int GROUPS        = 84;
  localparam int ANALOG_LINES  = 32;
  localparam int GAP_LINES     = 64;
  localparam int BURST_LINES   = ANALOG_LINES + 256 + 256 + GROUPS + GAP_LINES;
  localparam int MAX_LINES     = CODEWORDS * BURST_LINES + 256;
  localparam real CORE_HALF_NS = 0.434;
  localparam real RX_HALF_NS   = 1000.0 / 864.0 / 2.0;

  // ------------------------------------------------------------------------
  // Partition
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
    .scan_in          (8'h00),
    .scan_out         (scan_out),
    .cfg_enable       (1'b1),
    .cfg_preamble_sel (2'd0),
    .cfg_threshold    (7'd48),
    .cfg_iter_limit   (4'd12),
    .cfg_num_streams  (3'd1),
    .cfg_position     (2'd0),
    .cfg_phase_req    (2'b00),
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

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(RX_HALF_NS) rx_clk = ~rx_clk;

  // ------------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------------

  logic [7:0]  cw_mem [CODEWORDS * GROUPS];
  logic [31:0] meta_mem [CODEWORDS * 3];
  logic [63:0] info_mem [CODEWORDS * 8];
  int          info_base [CODEWORDS];
  int          limit;
  int          errors = 0;

  logic [7:0]  line_mem [MAX_LINES];
  int          line_count = 0;
  int          phase = 0;

  // ------------------------------------------------------------------------
  // Burst construction
  // ------------------------------------------------------------------------

  // One symbol from its dibit, by the Gray mapping and differential phase
  task automatic put_symbol(input logic b0, input logic b1, inout logic [7:0] group, input int n);
    int delta;
    case ({b0, b1})
      2'b00:   delta = 0;
      2'b01:   delta = 1;
      2'b11:   delta = 2;
      default: delta = 3;
    endcase
    phase = (phase + delta) % 4;
    group[n]     = (phase == 0 || phase == 3);
    group[n + 4] = (phase == 0 || phase == 1);
  endtask

  task automatic put_group(input logic [7:0] dibits);
    logic [7:0] group;
    for (int n = 0; n < 4; n++) begin
      put_symbol(dibits[2*n], dibits[2*n + 1], group, n);
    end
    line_mem[line_count] = group;
    line_count++;
  endtask

  // Training sequence 0: a(n+10) is the XOR of a(n), a(n+1), a(n+3) and
  // a(n+4), from a(0) = 1
  function automatic logic [1023:0] training_sequence();
    logic [1023:0] sequence_bits;
    sequence_bits = '0;
    sequence_bits[0] = 1'b1;
    for (int n = 10; n < 1023; n++) begin
      sequence_bits[n] = sequence_bits[n - 10] ^ sequence_bits[n - 9] ^ sequence_bits[n - 7] ^ sequence_bits[n - 6];
    end
    return sequence_bits;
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

  // Burst of one codeword: frame length 40 bytes at rate 1/2 (five words)
  // and 56 bytes at rate 3/4 (seven words), so one stream carries exactly
  // one codeword
  task automatic put_burst(input int codeword, input logic rate);
    logic [1023:0] training;
    logic [31:0]   code;
    logic [31:0]   word;
    logic [7:0]    dibits;
    logic          chip;

    training = training_sequence();
    code = spreading_code();
    word = '0;
    word[15:0] = rate ? 16'd56 : 16'd40;
    word[16] = rate;
    word[31:24] = crc8(word[23:0]);

    for (int g = 0; g < ANALOG_LINES; g++) begin
      put_group(8'hFF);
    end
    for (int g = 0; g < 256; g++) begin
      for (int n = 0; n < 4; n++) begin
        dibits[2*n +: 2] = {2{training[4*g + n]}};
      end
      put_group(dibits);
    end
    for (int g = 0; g < 256; g++) begin
      for (int n = 0; n < 4; n++) begin
        chip = word[g / 8] ^ code[(4*g + n) % 32];
        dibits[2*n +: 2] = {2{chip}};
      end
      put_group(dibits);
    end
    for (int g = 0; g < GROUPS; g++) begin
      put_group(cw_mem[codeword * GROUPS + g]);
    end
    for (int g = 0; g < GAP_LINES; g++) begin
      line_mem[line_count] = 8'($urandom);
      line_count++;
    end
  endtask

  // ------------------------------------------------------------------------
  // PHY
  // ------------------------------------------------------------------------

  bit play = 1'b0;
  int line_next = 0;

  always @(posedge rx_clk) begin
    if (play && line_next < line_count) begin
      phy_sample <= line_mem[line_next];
      line_next <= line_next + 1;
    end else begin
      phy_sample <= 8'($urandom);
    end
  end

  // ------------------------------------------------------------------------
  // Measurement
  // ------------------------------------------------------------------------

  // Latency is counted in core_clk edges, from the edge at which the
  // assembler takes the last group of the codeword to the edge that loads
  // the first word into the dec_data port register. A register loaded at
  // edge n is seen here at edge n + 1.
  int  cycle = 0;
  int  groups_taken = 0;
  int  last_group_cycle = -1;
  int  codeword_index = 0;
  int  word_index = 0;
  int  worst = 0;
  int  rate_of [CODEWORDS];
  int  layers_of [CODEWORDS];
  bit  success_of [CODEWORDS];

  always @(posedge core_clk) begin
    int latency;
    int layers;
    int iterations;
    int words;
    cycle++;

    if (sig_valid) begin
      groups_taken = 0;
      word_index = 0;
      if (sig_error) begin
        errors++;
        $display("ERROR codeword %0d: signaling word %h failed its check", codeword_index, sig_word);
      end
    end

    if (dut.u_cw_assembler.pay_valid) begin
      groups_taken++;
      if (groups_taken == GROUPS) begin
        last_group_cycle = cycle;
      end
    end

    if (dec_valid && codeword_index < CODEWORDS) begin
      words = rate_of[codeword_index] ? 7 : 5;
      if (word_index == 0) begin
        latency = cycle - 1 - last_group_cycle;
        layers = rate_of[codeword_index] ? ROWS_R34 : ROWS_R12;
        layers = (layers + DEC_ROWS - 1) / DEC_ROWS;
        iterations = (layers_of[codeword_index] + layers - 1) / layers;
        $display("LATENCY rate=%s iterations=%0d cycles=%0d codeword=%0d",
                 rate_of[codeword_index] ? "3/4" : "1/2", iterations, latency, codeword_index);
        if (last_group_cycle < 0 || groups_taken != GROUPS) begin
          errors++;
          $display("ERROR codeword %0d: %0d groups taken before its first word", codeword_index, groups_taken);
        end
        if (latency > worst) begin
          worst = latency;
        end
        if (!dec_sof) begin
          errors++;
          $display("ERROR codeword %0d: first word without dec_sof", codeword_index);
        end
      end
      if (dec_data !== info_mem[info_base[codeword_index] + word_index]) begin
        errors++;
        $display("ERROR codeword %0d word %0d: dec_data %h, expected %h", codeword_index, word_index,
                 dec_data, info_mem[info_base[codeword_index] + word_index]);
      end
      if (dec_cw_fail !== !success_of[codeword_index]) begin
        errors++;
        $display("ERROR codeword %0d word %0d: dec_cw_fail %b, expected %b", codeword_index, word_index,
                 dec_cw_fail, !success_of[codeword_index]);
      end
      if (dec_eof !== (word_index == words - 1)) begin
        errors++;
        $display("ERROR codeword %0d word %0d: dec_eof %b", codeword_index, word_index, dec_eof);
      end
      word_index++;
      if (word_index == words) begin
        codeword_index++;
        word_index = 0;
        last_group_cycle = -1;
      end
    end

    if (dec_abort) begin
      errors++;
      $display("ERROR codeword %0d: dec_abort", codeword_index);
    end
  end

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  initial begin
    string folder;
    string suffix;
    int    fd;
    int    info_line;

    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 28;
    end
    // Expected results for the decoder's row count: its own files where
    // they exist, else the default files, which follow the RTL's count
    folder = "tests/cases/decoder/";
    suffix = $sformatf("_r%0d", DEC_ROWS);
    fd = $fopen({folder, "cw_meta", suffix, ".hex"}, "r");
    if (fd == 0) begin
      suffix = "";
    end else begin
      $fclose(fd);
    end
    $display("decoder rows %0d, expected results from cw_meta%s.hex", DEC_ROWS, suffix);
    for (int i = 0; i < CODEWORDS * 3; i++) begin
      meta_mem[i] = 32'hFFFF_FFFF;
    end
    $readmemh({folder, "cw.hex"}, cw_mem);
    $readmemh({folder, "cw_meta", suffix, ".hex"}, meta_mem);
    $readmemh({folder, "info", suffix, ".hex"}, info_mem);
    if (meta_mem[CODEWORDS * 3 - 1] === 32'hFFFF_FFFF || $isunknown(cw_mem[CODEWORDS * GROUPS - 1])) begin
      $display("ERROR decoder vectors missing or short");
      $display("LATENCY FAIL");
      $finish;
    end

    // The CRC-8 of a known signaling word from the reference model
    if (crc8(24'h0003E8) != 8'hA9) begin
      $display("ERROR signaling CRC-8 does not reproduce 0xa90003e8");
      $display("LATENCY FAIL");
      $finish;
    end

    info_line = 0;
    for (int c = 0; c < CODEWORDS; c++) begin
      rate_of[c] = int'(meta_mem[3*c]);
      layers_of[c] = int'(meta_mem[3*c + 1]);
      success_of[c] = meta_mem[3*c + 2][0];
      info_base[c] = info_line;
      info_line += rate_of[c] ? 8 : 6;
      put_burst(c, rate_of[c][0]);
    end

    repeat (20) begin
      @(posedge rx_clk);
    end
    rx_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (40) begin
      @(posedge core_clk);
    end
    @(posedge rx_clk);
    play <= 1'b1;

    // Watchdog: every burst played, then time for the last decode
    while (line_next < line_count && codeword_index < CODEWORDS) begin
      @(posedge rx_clk);
    end
    repeat (2000) begin
      @(posedge core_clk);
    end

    if (codeword_index != CODEWORDS) begin
      errors++;
      $display("ERROR %0d of %0d codewords decoded", codeword_index, CODEWORDS);
    end
    if (worst > limit) begin
      errors++;
      $display("ERROR worst decode latency %0d cycles exceeds %0d", worst, limit);
    end
    $display("LATENCY worst=%0d limit=%0d", worst, limit);
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL");
    end
    $finish;
  end

endmodule
