// ==========================================================================
// ICGx1_ASAP7_75t_R.sv
// Behavioural clock gate for own benches and proofs
// ==========================================================================

// The kit's model holds its enable in a UDP latch, which Verilator
// evaluates slowly and Yosys cannot read. This one has the same function:
// the enable is latched while CLK is low.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
