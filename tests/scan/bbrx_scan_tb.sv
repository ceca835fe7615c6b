// ==========================================================================
// bbrx_scan_tb.sv
// Scan shift flush through every chain of a netlist
// ==========================================================================

`timescale 1ns / 1ps

module bbrx_scan_tb;

  parameter int CHAINS = 8;

  localparam int MARKER_BITS  = 16;
  localparam int PATTERN_BITS = 128;
  localparam int MAX_CYCLES   = 8192;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  reg               test_clock = 1'b0;
  reg               scan_en    = 1'b1;
  reg  [CHAINS-1:0] scan_in    = '0;
  wire [CHAINS-1:0] scan_out;

  // Resets and functional inputs stay open, so a shift path that depends on
  // any of them shows as an X at its scan output
  if (CHAINS == 36) begin : level
    bbrx_top dut (
      .core_clk (test_clock),
      .rx_clk0  (test_clock),
      .rx_clk1  (test_clock),
      .rx_clk2  (test_clock),
      .rx_clk3  (test_clock),
      .apb_clk  (test_clock),
      .scan_en  (scan_en),
      .scan_in  (scan_in),
      .scan_out (scan_out)
    );
  end else begin : level
    bbrx_stream dut (
      .core_clk (test_clock),
      .rx_clk   (test_clock),
      .scan_en  (scan_en),
      .scan_in  (scan_in),
      .scan_out (scan_out)
    );
  end

  // ------------------------------------------------------------------------
  // Pattern
  // ------------------------------------------------------------------------

  // The marker carries the chain number, so a chain that ends on another
  // chain's output never finds its own marker
  function automatic logic [MARKER_BITS-1:0] marker(input int chain);
    return {8'b1110_0010, 2'b01, chain[5:0]};
  endfunction

  // Marker first, then runs of 0s and 1s of length 1 to 7 in turn
  function automatic logic pattern_bit(input int chain, input int cycle);
    logic [MARKER_BITS-1:0] word;
    logic                   value;
    int                     position;
    int                     run;
    if (cycle < MARKER_BITS) begin
      word = marker(chain);
      return word[MARKER_BITS-1-cycle];
    end
    value    = 1'b0;
    position = cycle - MARKER_BITS;
    run      = 1;
    while (position >= run) begin
      position = position - run;
      value    = ~value;
      run      = run % 7 + 1;
    end
    return value;
  endfunction

  // ------------------------------------------------------------------------
  // Expected lengths and clocks from the chain reports
  // ------------------------------------------------------------------------

  int    expected [CHAINS];
  string clock_name [CHAINS];
  int    longest;
  int    missing;

  task automatic read_chains();
    int    length;
    string name;
    longest = 0;
    missing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      name   = "-";
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length < 1) begin
        $display("chain %2d  no expected length", chain);
        length = 0;
        missing++;
      end
      void'($value$plusargs($sformatf("clock%0d=%%s", chain), name));
      expected[chain]   = length;
      clock_name[chain] = name;
      if (length > longest) begin
        longest = length;
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] response [MAX_CYCLES];
  int                cycles;

  // Each cycle samples the outputs at the end of the low phase, then applies
  // the next inputs and gives every clock one 10 ns period
  task automatic shift();
    cycles = longest + MARKER_BITS + PATTERN_BITS;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stimulus[cycle][chain] = pattern_bit(chain, cycle);
      end
      response[cycle] = scan_out;
      scan_in         = stimulus[cycle];
      #5 test_clock = 1'b1;
      #5 test_clock = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------------
  // Check
  // ------------------------------------------------------------------------

  // First cycle at which the chain's marker leaves its output, in either
  // polarity, or -1 when it never does
  task automatic find_marker(input int chain, output int position, output logic inverted);
    logic [MARKER_BITS-1:0] window;
    position = -1;
    inverted = 1'bx;
    for (int start = 1; start + MARKER_BITS <= cycles && position < 0; start++) begin
      for (int i = 0; i < MARKER_BITS; i++) begin
        window[MARKER_BITS-1-i] = response[start+i][chain];
      end
      if (window === marker(chain)) begin
        position = start;
        inverted = 1'b0;
      end else if (window === ~marker(chain)) begin
        position = start;
        inverted = 1'b1;
      end
    end
  endtask

  int failures;

  initial begin
    int       found;
    int       length;
    int       mismatches;
    int       unknown;
    logic     inverted;
    logic     parity;
    logic     expected_bit;
    logic     observed_bit;
    string    result;
    string    found_text;
    string    inverted_text;

    failures = 0;
    read_chains();
    if (missing > 0 || longest + MARKER_BITS + PATTERN_BITS > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d chains without a length, longest %0d", missing, longest);
      $finish;
    end

    shift();

    // Every output bit from the chain's length on must be the input bit of
    // that many cycles before, inverted once for every stage
    for (int chain = 0; chain < CHAINS; chain++) begin
      length     = expected[chain];
      parity     = length[0];
      find_marker(chain, found, inverted);
      mismatches = 0;
      unknown    = 0;
      for (int cycle = length; cycle < cycles; cycle++) begin
        expected_bit = stimulus[cycle-length][chain] ^ parity;
        observed_bit = response[cycle][chain];
        if (observed_bit !== expected_bit) begin
          mismatches++;
        end
        if (observed_bit !== 1'b0 && observed_bit !== 1'b1) begin
          unknown++;
        end
      end
      observed_bit = scan_out[chain];
      if (observed_bit !== 1'b0 && observed_bit !== 1'b1) begin
        unknown++;
      end

      if (found == length && inverted === parity && mismatches == 0 && unknown == 0) begin
        result = "PASS";
      end else begin
        result = "FAIL";
        failures++;
      end
      found_text    = "none";
      inverted_text = "-";
      if (found >= 0) begin
        found_text    = $sformatf("%0d", found);
        inverted_text = inverted ? "yes" : "no";
      end
      $display("chain %2d  %-9s  length %4s  report %4d  inverted %-3s  mismatches %4d  unknown %4d  %s",
               chain, clock_name[chain], found_text, length, inverted_text,
               mismatches, unknown, result);
    end

    $display("shifted %0d cycles of 10 ns on %0d chains", cycles, CHAINS);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
