// ==========================================================================
// bbrx_cw_assembler.sv
// Codeword deinterleaver into two banks of 672 flops
// ==========================================================================

module bbrx_cw_assembler
  import bbrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              frm_abort,
  input  logic              pay_valid,
  input  logic [7:0]        pay_data,

  output logic              cw_ready,
  output logic [N_BITS-1:0] cw_bits
);

  logic [6:0]        group_count;
  logic              write_bank;
  logic              take;
  logic              last_group;
  logic [N_BITS-1:0] bank [2];

  assign take       = pay_valid & ~frm_abort;
  assign last_group = (group_count == 7'(CW_GROUPS - 1));

  // ------------------------------------------------------------------------
  // Group count and bank swap
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_count <= 7'd0;
      write_bank  <= 1'b0;
      cw_ready    <= 1'b0;
    end
    else begin
      cw_ready <= take & last_group;

      if (frm_abort) begin
        group_count <= 7'd0;
      end
      else if (take) begin
        if (last_group) begin
          group_count <= 7'd0;
          write_bank  <= ~write_bank;
        end
        else begin
          group_count <= group_count + 7'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------

  // Each group writes eight flops of one bank, so every group of eight gets
  // its own clock gate and takes pay_data without an enable multiplexer.
  // Group g carries bit b of block column 8(g mod 2) + b at offset g / 2.
  for (genvar k = 0; k < 2; k++) begin : g_bank
    for (genvar g = 0; g < CW_GROUPS; g++) begin : g_group
      logic group_enable;
      logic group_clk;
      logic [7:0] lanes;

      assign group_enable = take & (group_count == 7'(g)) & (write_bank == 1'(k));

      bbrx_clock_gate u_group_gate (
        .clk     (clk),
        .en      (group_enable),
        .test_en (scan_en),
        .gclk    (group_clk)
      );

      always_ff @(posedge group_clk) begin
        lanes <= pay_data;
      end

      for (genvar b = 0; b < 8; b++) begin : g_lane
        assign bank[k][Z * (8 * (g % 2) + b) + g / 2] = lanes[b];
      end
    end
  end

  // Bank under decode
  assign cw_bits = write_bank ? bank[0] : bank[1];

endmodule
