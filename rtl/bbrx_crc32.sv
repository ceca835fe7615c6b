// ==========================================================================
// bbrx_crc32.sv
// Frame check of the merged payload, IEEE 802.3 CRC-32
// ==========================================================================

module bbrx_crc32 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        in_close,
  input  logic [2:0]  in_bytes,

  output logic        done,
  output logic        error
);

  localparam logic [31:0] POLY    = 32'hEDB88320;
  localparam logic [31:0] INIT    = 32'hFFFFFFFF;

  // Register value after a frame and its own FCS have passed, before the
  // final inversion. Checking this instead of comparing the FCS bytes avoids
  // a byte shifter for an FCS that may straddle two words.
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  // ------------------------------------------------------------------------
  // Update functions, reflected, least significant bit first
  // ------------------------------------------------------------------------

  // Eight bytes at once. The register folds into the first four bytes, so
  // each result bit is the parity of a fixed subset of the folded word. The
  // subsets are worked out at elaboration so that every bit becomes one
  // balanced XOR tree rather than a 64-stage chain.
  function automatic logic [2047:0] word_matrix();
    logic [2047:0] matrix;
    logic [31:0]   column;
    for (int j = 0; j < 64; j++) begin
      column = 32'd0;
      for (int i = 0; i < 64; i++) begin
        column = (column >> 1) ^ (POLY & {32{column[0] ^ (i == j)}});
      end
      for (int k = 0; k < 32; k++) begin
        matrix[64*k + j] = column[k];
      end
    end
    return matrix;
  endfunction

  // Bits 64k+63 to 64k select the folded bits that feed result bit k
  localparam logic [2047:0] WORD_MATRIX = word_matrix();

  function automatic logic [31:0] update_word(input logic [31:0] crc, input logic [63:0] data);
    logic [63:0] folded;
    logic [31:0] result;
    folded = data ^ {32'd0, crc};
    for (int k = 0; k < 32; k++) begin
      result[k] = ^(folded & WORD_MATRIX[64*k +: 64]);
    end
    return result;
  endfunction

  function automatic logic [31:0] update_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] result;
    result = {24'd0, crc[7:0] ^ data};
    for (int i = 0; i < 8; i++) begin
      result = (result >> 1) ^ (POLY & {32{result[0]}});
    end
    return (crc >> 8) ^ result;
  endfunction

  // ------------------------------------------------------------------------
  // Engine
  // ------------------------------------------------------------------------

  // Full words take one cycle. A partial last word goes a byte a cycle while
  // the merge holds it, since only the last word of a frame can be partial.
  logic [31:0] crc;
  logic        byte_mode;
  logic [2:0]  byte_index;
  logic [2:0]  byte_limit;
  logic        finish;
  logic        closing;
  logic [7:0]  byte_data;

  assign byte_data = in_data[8*byte_index +: 8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc        <= INIT;
      byte_mode  <= 1'b0;
      byte_index <= 3'd0;
      byte_limit <= 3'd0;
      finish     <= 1'b0;
      closing    <= 1'b0;
    end else begin
      finish <= 1'b0;
      if (finish) begin
        crc <= INIT;
      end
      if (in_valid) begin
        if (in_close) begin
          finish  <= 1'b1;
          closing <= 1'b1;
        end else if (!in_last || (in_bytes == 3'd0)) begin
          crc     <= update_word(crc, in_data);
          finish  <= in_last;
          closing <= 1'b0;
        end else begin
          byte_mode  <= 1'b1;
          byte_index <= 3'd0;
          byte_limit <= in_bytes - 3'd1;
        end
      end else if (byte_mode) begin
        crc        <= update_byte(crc, byte_data);
        byte_index <= byte_index + 3'd1;
        if (byte_index == byte_limit) begin
          byte_mode <= 1'b0;
          finish    <= 1'b1;
          closing   <= 1'b0;
        end
      end
    end
  end

  assign done  = finish;
  assign error = finish && !closing && (crc != RESIDUE);

endmodule
