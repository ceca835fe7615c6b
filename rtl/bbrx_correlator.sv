// ==========================================================================
// bbrx_correlator.sv
// Sync-word correlation at four lanes and both axes
// ==========================================================================

module bbrx_correlator
  import bbrx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       flush,
  input  logic [1:0] preamble_sel,
  input  logic [6:0] threshold,
  input  logic       raw_valid,
  input  logic [7:0] raw_bits,
  output logic       match_valid,
  output logic [3:0] match_lane,
  output logic [7:0] match_rotation
);

  // Ones among seven bits, four full adders
  function automatic logic [2:0] count7(input logic [6:0] value);
    logic [1:0] first;
    logic [1:0] second;
    logic [1:0] third;
    logic [1:0] fourth;
    first  = {1'b0, value[0]} + {1'b0, value[1]} + {1'b0, value[2]};
    second = {1'b0, value[3]} + {1'b0, value[4]} + {1'b0, value[5]};
    third  = {1'b0, first[0]} + {1'b0, second[0]} + {1'b0, value[6]};
    fourth = {1'b0, first[1]} + {1'b0, second[1]} + {1'b0, third[1]};
    return {fourth, third[0]};
  endfunction

  logic [62:0] history     [2];
  logic [66:0] window      [2];
  logic [63:0] pattern;
  logic        history_clk;
  logic [4:0]  history_count;
  logic        history_full;
  logic        part_valid;
  logic [2:0]  part_agree  [4][2][9];
  logic        last_agree  [4][2];
  logic        total_valid;
  logic [6:0]  total_agree [4][2];

  // Sync word and bounds are registered, so that the selection and the
  // bound arithmetic stay off the correlation paths
  always_ff @(posedge clk) begin
    pattern <= SYNC_WORDS[SYNC_LEN*preamble_sel +: SYNC_LEN];
  end

  // ------------------------------------------------------------------------
  // Window of 67 symbols per axis
  // ------------------------------------------------------------------------

  // Bit 63+n is symbol n of the newest group
  for (genvar a = 0; a < 2; a++) begin : g_axis_window
    for (genvar n = 0; n < 4; n++) begin : g_newest
      assign window[a][63+n] = raw_bits[2*n+a];
    end
    assign window[a][62:0] = history[a];
  end

  bbrx_clock_gate u_history_gate (
    .clk     (clk),
    .en      (raw_valid),
    .test_en (scan_en),
    .gclk    (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0] <= window[0][66:4];
    history[1] <= window[1][66:4];
  end

  // No match is reported until 16 groups have filled the history. While the
  // rx side is in reset (flush) the history counts as empty, so that no
  // symbol received before an rx reset takes part in a match after it.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      history_count <= 5'd0;
    end else if (raw_valid && !history_full) begin
      history_count <= history_count + 5'd1;
    end
  end

  assign history_full = history_count[4];

  // ------------------------------------------------------------------------
  // Agreement counts
  // ------------------------------------------------------------------------

  // Stage 1: nine parts of seven symbols, and the last symbol
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      for (int a = 0; a < 2; a++) begin
        for (int c = 0; c < 9; c++) begin
          part_agree[l][a][c] <= count7(~(window[a][l+7*c +: 7] ^ pattern[7*c +: 7]));
        end
        last_agree[l][a] <= (window[a][l+63] == pattern[63]);
      end
    end
  end

  // Stage 2: 64 symbols
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      for (int a = 0; a < 2; a++) begin
        logic [6:0] sum;
        sum = {6'd0, last_agree[l][a]};
        for (int c = 0; c < 9; c++) begin
          sum = sum + {4'd0, part_agree[l][a][c]};
        end
        total_agree[l][a] <= sum;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Threshold, lane and rotation
  // ------------------------------------------------------------------------

  // With A agreements the correlation is 2A - 64, so its magnitude reaches
  // T when A >= 32 + ceil(T/2) or A <= 32 - ceil(T/2). A correlation of 0
  // counts as positive.
  logic [6:0] half_threshold;
  logic [6:0] upper_bound;
  logic [5:0] lower_bound;
  logic       lower_possible;
  logic       passes   [4][2];
  logic       negative [4][2];

  assign half_threshold = 7'((8'(threshold) + 8'd1) >> 1);

  always_ff @(posedge clk) begin
    upper_bound    <= half_threshold + 7'd32;
    lower_bound    <= 6'(7'd32 - half_threshold);
    lower_possible <= (half_threshold <= 7'd32);
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    for (genvar a = 0; a < 2; a++) begin : g_axis
      assign passes[l][a] = (total_agree[l][a] >= upper_bound)
                         || (lower_possible && (total_agree[l][a] <= 7'(lower_bound)));
      assign negative[l][a] = (total_agree[l][a] < 7'd32);
    end
  end

  // Stage 3: lanes at which both axes pass, and their rotations
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      match_lane[l]            <= passes[l][0] && passes[l][1];
      match_rotation[2*l +: 2] <= {negative[l][0], negative[l][0] ^ negative[l][1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      part_valid  <= 1'b0;
      total_valid <= 1'b0;
      match_valid <= 1'b0;
    end else begin
      part_valid  <= raw_valid && history_full;
      total_valid <= part_valid;
      match_valid <= total_valid;
    end
  end

endmodule
