// ==========================================================================
// bbrx_diff_detector.sv
// Differential DQPSK detection of four symbols per cycle
// ==========================================================================

module bbrx_diff_detector (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  input  logic [1:0] rotation,
  output logic       raw_valid,
  output logic [7:0] raw_bits,
  output logic       late_valid,
  output logic [7:0] late_bits
);

  // The late output shows each group in the cycle in which frame sync has
  // its correlation result, so the delay equals the correlator latency
  localparam int LATE_STAGES = 3;

  logic [1:0] phase      [5];
  logic [1:0] phase_last;
  logic [7:0] bits;
  logic       delay_valid [LATE_STAGES];
  logic [7:0] delay_bits  [LATE_STAGES];

  // ------------------------------------------------------------------------
  // Phase index and differential detection
  // ------------------------------------------------------------------------

  assign phase[0] = phase_last;

  for (genvar n = 0; n < 4; n++) begin : g_symbol
    logic [1:0] delta;

    assign phase[n+1] = {~in_data[n+4], in_data[n] ^ in_data[n+4]};
    assign delta      = phase[n+1] - phase[n];
    assign bits[2*n]   = delta[1];
    assign bits[2*n+1] = delta[1] ^ delta[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_last <= 2'd0;
      raw_valid  <= 1'b0;
    end else begin
      raw_valid <= in_valid;
      if (in_valid) begin
        phase_last <= phase[4];
      end
    end
  end

  always_ff @(posedge clk) begin
    raw_bits <= bits;
  end

  // ------------------------------------------------------------------------
  // Delay to the rotation
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < LATE_STAGES; s++) begin
        delay_valid[s] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= raw_valid;
      for (int s = 1; s < LATE_STAGES; s++) begin
        delay_valid[s] <= delay_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_bits[0] <= raw_bits;
    for (int s = 1; s < LATE_STAGES; s++) begin
      delay_bits[s] <= delay_bits[s-1];
    end
  end

  // ------------------------------------------------------------------------
  // Rotation
  // ------------------------------------------------------------------------

  for (genvar n = 0; n < 4; n++) begin : g_rotate
    logic [1:0] delta;
    logic [1:0] turned;

    assign delta  = {delay_bits[LATE_STAGES-1][2*n], delay_bits[LATE_STAGES-1][2*n] ^ delay_bits[LATE_STAGES-1][2*n+1]};
    assign turned = delta - rotation;
    assign late_bits[2*n]   = turned[1];
    assign late_bits[2*n+1] = turned[1] ^ turned[0];
  end

  assign late_valid = delay_valid[LATE_STAGES-1];

endmodule
