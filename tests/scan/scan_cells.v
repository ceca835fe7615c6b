// ==========================================================================
// scan_cells.v
// Scan flip-flop and clock gate models for shift simulation
// ==========================================================================

// The kit's models of these cells have no clock-to-output delay, so whether
// a flop behind zero-delay clock buffers takes its neighbour's old value or
// the one just clocked rests on the simulator's event order (behind ten
// buffers Icarus takes the new one). The flops here drive QN 20 ps after the
// edge instead. The kit keeps its clock gate in the same file as those flops,
// so the gate is modelled here as well.

`timescale 1ns / 1ps

// --------------------------------------------------------------------------
// Scan flip-flops, inverting output
// --------------------------------------------------------------------------

`define SCAN_FLOP(name, edge) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input      D; \
  input      SE; \
  input      SI; \
  input      CLK; \
  always @(edge CLK) QN <= #0.02 ~(SE ? SI : D); \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R,  posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R,  posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R,  posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R,  posedge)
`SCAN_FLOP(SDFHx1_ASAP7_75t_L,  posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L,  posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L,  posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L,  posedge)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R,  negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R,  negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R,  negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R,  negedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_L,  negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_L,  negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_L,  negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_L,  negedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_SL, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_SL, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_SL, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_SL, negedge)

// --------------------------------------------------------------------------
// Clock gates, latch open while CLK is low
// --------------------------------------------------------------------------

`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input  ENA; \
  input  SE; \
  input  CLK; \
  reg    enable_latch; \
  always_latch if (!CLK) enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)
