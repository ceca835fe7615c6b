// ==========================================================================
// bbrx_ldpc_decoder.sv
// Layered bit-flipping LDPC decoder, one layer per cycle
// ==========================================================================

module bbrx_ldpc_decoder
  import bbrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              frm_rate,
  input  logic [3:0]        frm_iter_limit,

  input  logic              cw_ready,
  input  logic [N_BITS-1:0] cw_bits,

  output logic [K_R34-1:0]  info_bits,
  output logic              sts_cw_done,
  output logic              sts_cw_fail
);

  // ------------------------------------------------------------------------
  // Layer configurations
  // ------------------------------------------------------------------------

  // Configurations 0 to LAYERS_R12-1 are the rate 1/2 layers, the rest the
  // rate 3/4 layers. Slot s of a configuration is base row lR + s.
  localparam int LAYERS_R12 = (ROWS_R12 + DEC_ROWS - 1) / DEC_ROWS;
  localparam int LAYERS_R34 = (ROWS_R34 + DEC_ROWS - 1) / DEC_ROWS;
  localparam int CONFIGS    = LAYERS_R12 + LAYERS_R34;
  localparam int RUN_W      = $clog2(LAYERS_R12 + 1);

  function automatic int config_rate(input int k);
    return (k >= LAYERS_R12) ? 1 : 0;
  endfunction

  function automatic int config_layer(input int k);
    return (k >= LAYERS_R12) ? k - LAYERS_R12 : k;
  endfunction

  // Shift of slot s, block column c of configuration k, or -1 when empty
  function automatic int entry(input int k, input int s, input int c);
    int row;
    row = config_layer(k) * DEC_ROWS + s;
    if (config_rate(k) == 1) begin
      return (row < ROWS_R34) ? h_r34(row, c % NBLK) : -1;
    end
    return (row < ROWS_R12) ? h_r12(row, c % NBLK) : -1;
  endfunction

  // Checks of configuration k on block column c
  function automatic int column_degree(input int k, input int c);
    int count;
    count = 0;
    for (int s = 0; s < DEC_ROWS; s++) begin
      if (entry(k, s, c) >= 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // Configuration that follows k in its own rate
  function automatic int next_config(input int k);
    if (k == LAYERS_R12 - 1) begin
      return 0;
    end
    if (k == CONFIGS - 1) begin
      return LAYERS_R12;
    end
    return k + 1;
  endfunction

  // ------------------------------------------------------------------------
  // Decoder state
  // ------------------------------------------------------------------------

  logic [N_BITS-1:0]  decision;
  logic [N_BITS-1:0]  vote [CONFIGS];
  logic [N_BITS-1:0]  flip;
  logic [CONFIGS-1:0] select;
  logic [CONFIGS-1:0] select_next;
  logic [CONFIGS-1:0] config_dirty;
  logic               running;
  logic               rate;
  logic [3:0]         limit;
  logic [3:0]         iteration;
  logic [RUN_W-1:0]   clean_run;
  logic               clean;
  logic               last_layer;
  logic               success;
  logic               finish;

  // ------------------------------------------------------------------------
  // Syndromes and votes of every configuration
  // ------------------------------------------------------------------------

  // Every configuration is evaluated in parallel and one is picked per bit
  // after the vote, so the select register sits beside the parity trees
  // rather than in series with them.
  for (genvar k = 0; k < CONFIGS; k++) begin : g_config
    logic [DEC_ROWS*Z-1:0] syndrome;

    // Parity checks
    for (genvar s = 0; s < DEC_ROWS; s++) begin : g_slot
      for (genvar i = 0; i < Z; i++) begin : g_check
        logic [NBLK-1:0] covered;

        for (genvar c = 0; c < NBLK; c++) begin : g_column
          localparam int SHIFT = entry(k, s, c);

          if (SHIFT >= 0) begin : g_edge
            assign covered[c] = decision[Z*c + (i + SHIFT) % Z];
          end
          else begin : g_empty
            assign covered[c] = 1'b0;
          end
        end

        assign syndrome[Z*s + i] = ^covered;
      end
    end

    assign config_dirty[k] = |syndrome;

    // Flip vote
    for (genvar c = 0; c < NBLK; c++) begin : g_vote_column
      localparam int DEGREE = column_degree(k, c);

      for (genvar i = 0; i < Z; i++) begin : g_vote_bit
        logic [DEC_ROWS-1:0] unsatisfied;
        logic [3:0]          count;
        logic                differs;

        for (genvar s = 0; s < DEC_ROWS; s++) begin : g_check_slot
          localparam int SHIFT = entry(k, s, c);

          if (SHIFT >= 0) begin : g_edge
            assign unsatisfied[s] = syndrome[Z*s + (i + Z - SHIFT) % Z];
          end
          else begin : g_empty
            assign unsatisfied[s] = 1'b0;
          end
        end

        always_comb begin
          count = '0;
          for (int s = 0; s < DEC_ROWS; s++) begin
            count = count + 4'(unsatisfied[s]);
          end
        end

        assign differs = decision[Z*c + i] ^ cw_bits[Z*c + i];

        assign vote[k][Z*c + i] = (5'(2 * count) > 5'(DEGREE)) & ((count >= 4'd2) | differs);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Per-bit selection and decision register
  // ------------------------------------------------------------------------

  always_comb begin
    flip = '0;
    for (int k = 0; k < CONFIGS; k++) begin
      flip = flip | ({N_BITS{select[k]}} & vote[k]);
    end
  end

  logic decision_enable;
  logic decision_clk;

  assign decision_enable = cw_ready | running;

  bbrx_clock_gate u_decision_gate (
    .clk     (clk),
    .en      (decision_enable),
    .test_en (scan_en),
    .gclk    (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (cw_ready) begin
      decision <= cw_bits;
    end
    else begin
      decision <= decision ^ flip;
    end
  end

  assign info_bits = decision[K_R34-1:0];

  // ------------------------------------------------------------------------
  // Layer sequence and stop rule
  // ------------------------------------------------------------------------

  assign clean      = ~|(select & config_dirty);
  assign last_layer = select[LAYERS_R12-1] | select[CONFIGS-1];

  always_comb begin
    if (rate) begin
      success = clean & (clean_run == RUN_W'(LAYERS_R34 - 1));
    end
    else begin
      success = clean & (clean_run == RUN_W'(LAYERS_R12 - 1));
    end
  end

  assign finish = running & (success | (last_layer & (iteration == limit)));

  always_comb begin
    for (int k = 0; k < CONFIGS; k++) begin
      select_next[next_config(k)] = select[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      select      <= '0;
      rate        <= 1'b0;
      limit       <= 4'd0;
      iteration   <= 4'd0;
      clean_run   <= '0;
      sts_cw_done <= 1'b0;
      sts_cw_fail <= 1'b0;
    end
    else begin
      sts_cw_done <= finish;
      sts_cw_fail <= finish & ~success;

      if (cw_ready) begin
        running   <= 1'b1;
        rate      <= frm_rate;
        limit     <= frm_iter_limit;
        iteration <= 4'd1;
        clean_run <= '0;
        select    <= '0;
        if (frm_rate) begin
          select[LAYERS_R12] <= 1'b1;
        end
        else begin
          select[0] <= 1'b1;
        end
      end
      else if (finish) begin
        running <= 1'b0;
        select  <= '0;
      end
      else if (running) begin
        select <= select_next;
        if (last_layer) begin
          iteration <= iteration + 4'd1;
        end
        if (clean) begin
          clean_run <= clean_run + RUN_W'(1);
        end
        else begin
          clean_run <= '0;
        end
      end
    end
  end

endmodule
