// ==========================================================================
// bbrx_out_packer.sv
// Information bits into 64-bit words with frame marks
// ==========================================================================

module bbrx_out_packer
  import bbrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             frm_start,
  input  logic             frm_abort,
  input  logic             frm_rate,
  input  logic [15:0]      frm_words,

  input  logic             cw_ready,
  input  logic             cw_done,
  input  logic             cw_fail,
  input  logic [K_R34-1:0] info_bits,

  output logic [63:0]      dec_data,
  output logic             dec_valid,
  output logic             dec_sof,
  output logic             dec_eof,
  output logic             dec_abort,
  output logic             dec_cw_fail
);

  // ------------------------------------------------------------------------
  // Chunk walk
  // ------------------------------------------------------------------------

  // A codeword is read from the decision register in 64-bit chunks, chunk 0
  // in the cycle of cw_done. The register holds still until the next
  // codeword loads, at least 84 cycles after this one.
  logic        pending;
  logic        walking;
  logic [2:0]  chunk_index;
  logic        walk_fail;
  logic        issue;
  logic        issue_fail;
  logic        last_chunk;
  logic [3:0]  issue_bytes;
  logic [511:0] info_padded;

  logic        chunk_valid;
  logic [3:0]  chunk_bytes;
  logic        chunk_fail;
  logic [63:0] chunk_data;

  assign issue       = cw_done | walking;
  assign issue_fail  = walking ? walk_fail : cw_fail;
  assign last_chunk  = (chunk_index == (frm_rate ? 3'd7 : 3'd5));
  assign info_padded = {{(512 - K_R34){1'b0}}, info_bits};

  // Last chunk holds 56 bits at rate 3/4 and 16 at rate 1/2
  always_comb begin
    if (!last_chunk) begin
      issue_bytes = 4'd8;
    end
    else if (frm_rate) begin
      issue_bytes = 4'd7;
    end
    else begin
      issue_bytes = 4'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      walking     <= 1'b0;
      chunk_index <= 3'd0;
      walk_fail   <= 1'b0;
      chunk_valid <= 1'b0;
      chunk_bytes <= 4'd0;
      chunk_fail  <= 1'b0;
    end
    else begin
      chunk_valid <= issue;
      chunk_bytes <= issue_bytes;
      chunk_fail  <= issue_fail;

      if (cw_done) begin
        walk_fail <= cw_fail;
      end

      if (cw_ready) begin
        pending <= 1'b1;
      end
      else if (issue & last_chunk) begin
        pending <= 1'b0;
      end

      if (issue) begin
        if (last_chunk) begin
          walking     <= 1'b0;
          chunk_index <= 3'd0;
        end
        else begin
          walking     <= 1'b1;
          chunk_index <= chunk_index + 3'd1;
        end
      end
    end
  end

  logic chunk_clk;

  bbrx_clock_gate u_chunk_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (scan_en),
    .gclk    (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk_data <= info_padded[64 * chunk_index +: 64];
  end

  // ------------------------------------------------------------------------
  // Word assembly
  // ------------------------------------------------------------------------

  // fill counts the bytes held from earlier chunks (0 to 7). Both code rates
  // give whole bytes per codeword, so every alignment is a byte shift.
  logic        frame_open;
  logic        abort_pending;
  logic [15:0] word_number;
  logic [2:0]  fill;
  logic [55:0] hold;
  logic        hold_fail;

  logic        accept;
  logic [3:0]  total;
  logic        emit;
  logic [5:0]  fill_bits;
  logic [2:0]  source_byte;
  logic [63:0] rotated;
  logic [63:0] hold_mask;
  logic [63:0] merged;
  logic        word_fail;
  logic        end_of_frame;
  logic        abort_mark;

  assign accept    = chunk_valid & frame_open;
  assign total     = {1'b0, fill} + chunk_bytes;
  assign emit      = accept & total[3];
  assign fill_bits = {fill, 3'b000};

  // Byte rotation by fill
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      source_byte       = 3'(b) - fill;
      rotated[8*b +: 8] = chunk_data[8*source_byte +: 8];
    end
  end

  assign hold_mask = ~({64{1'b1}} << fill_bits);
  assign merged    = (rotated & ~hold_mask) | ({8'd0, hold} & hold_mask);
  assign word_fail = chunk_fail | (hold_fail & (fill != 3'd0));

  assign end_of_frame = emit & (word_number == frm_words);
  assign abort_mark   = abort_pending & frame_open & ~pending & ~chunk_valid & ~cw_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open    <= 1'b0;
      abort_pending <= 1'b0;
      word_number   <= 16'd0;
      fill          <= 3'd0;
      hold_fail     <= 1'b0;
    end
    else if (frm_start) begin
      frame_open    <= 1'b1;
      abort_pending <= 1'b0;
      word_number   <= 16'd1;
      fill          <= 3'd0;
      hold_fail     <= 1'b0;
    end
    else begin
      if (frm_abort & frame_open) begin
        abort_pending <= 1'b1;
      end

      if (abort_mark | end_of_frame) begin
        frame_open    <= 1'b0;
        abort_pending <= 1'b0;
        fill          <= 3'd0;
      end
      else if (emit) begin
        word_number <= word_number + 16'd1;
        fill        <= total[2:0];
        hold_fail   <= chunk_fail;
      end
      else if (accept) begin
        fill      <= total[2:0];
        hold_fail <= word_fail;
      end
    end
  end

  logic hold_clk;

  bbrx_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  // The chunk rotated by fill bytes is both the upper part of the word and,
  // in its low bytes, the remainder that carries into the next word.
  always_ff @(posedge hold_clk) begin
    if (emit) begin
      hold <= rotated[55:0];
    end
    else begin
      hold <= merged[55:0];
    end
  end

  // ------------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------------

  logic data_enable;
  logic data_clk;

  assign data_enable = emit | ~rst_n;

  bbrx_clock_gate u_data_gate (
    .clk     (clk),
    .en      (data_enable),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      dec_data <= 64'd0;
    end
    else begin
      dec_data <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid   <= 1'b0;
      dec_sof     <= 1'b0;
      dec_eof     <= 1'b0;
      dec_abort   <= 1'b0;
      dec_cw_fail <= 1'b0;
    end
    else begin
      dec_valid   <= emit;
      dec_sof     <= emit & (word_number == 16'd1);
      dec_eof     <= end_of_frame | abort_mark;
      dec_abort   <= abort_mark;
      dec_cw_fail <= emit & word_fail;
    end
  end

endmodule
