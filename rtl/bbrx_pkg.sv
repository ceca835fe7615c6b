// ==========================================================================
// bbrx_pkg.sv
// Code, sequence and frame constants of the receiver
// ==========================================================================

package bbrx_pkg;

  // ------------------------------------------------------------------------
  // LDPC code
  // ------------------------------------------------------------------------

  localparam int Z        = 42;
  localparam int NBLK     = 16;
  localparam int N_BITS   = Z * NBLK;
  localparam int ROWS_R12 = 8;
  localparam int ROWS_R34 = 4;
  localparam int K_R12    = 336;
  localparam int K_R34    = 504;

  // Decoder base rows per cycle, the sizing parameter (4 to 8)
  localparam int DEC_ROWS = 8;

  // Base matrices of IEEE Std 802.11ad-2012, Clause 21.6.3.2.3, row 0 and
  // column 0 first, 7'h7f for an empty entry. They are flat vectors behind
  // accessor functions because Icarus takes no unpacked array parameter.
  localparam logic [8*NBLK*7-1:0] H_R12_FLAT = {
    7'd40, 7'h7f, 7'd38, 7'h7f, 7'd13, 7'h7f,  7'd5, 7'h7f, 7'd18, 7'h7f, 7'h7f, 7'h7f, 7'h7f, 7'h7f, 7'h7f, 7'h7f,
    7'd34, 7'h7f, 7'd35, 7'h7f, 7'd27, 7'h7f, 7'h7f, 7'd30,  7'd2,  7'd1, 7'h7f, 7'h7f, 7'h7f, 7'h7f, 7'h7f, 7'h7f,
    7'h7f, 7'd36, 7'h7f, 7'd31, 7'h7f,  7'd7, 7'h7f, 7'd34, 7'h7f, 7'd10, 7'd41, 7'h7f, 7'h7f, 7'h7f, 7'h7f, 7'h7f,
    7'h7f, 7'd27, 7'h7f, 7'd18, 7'h7f, 7'd12, 7'd20, 7'h7f, 7'h7f, 7'h7f, 7'd15,  7'd6, 7'h7f, 7'h7f, 7'h7f, 7'h7f,
    7'd35, 7'h7f, 7'd41, 7'h7f, 7'd40, 7'h7f, 7'd39, 7'h7f, 7'd28, 7'h7f, 7'h7f,  7'd3, 7'd28, 7'h7f, 7'h7f, 7'h7f,
    7'd29, 7'h7f,  7'd0, 7'h7f, 7'h7f, 7'd22, 7'h7f,  7'd4, 7'h7f, 7'd28, 7'h7f, 7'd27, 7'h7f, 7'd23, 7'h7f, 7'h7f,
    7'h7f, 7'd31, 7'h7f, 7'd23, 7'h7f, 7'd21, 7'h7f, 7'd20, 7'h7f, 7'h7f, 7'd12, 7'h7f, 7'h7f,  7'd0, 7'd13, 7'h7f,
    7'h7f, 7'd22, 7'h7f, 7'd34, 7'd31, 7'h7f, 7'd14, 7'h7f,  7'd4, 7'h7f, 7'h7f, 7'h7f, 7'd13, 7'h7f, 7'd22, 7'd24
  };

  localparam logic [4*NBLK*7-1:0] H_R34_FLAT = {
    7'd35, 7'd19, 7'd41, 7'd22, 7'd40, 7'd41, 7'd39,  7'd6, 7'd28, 7'd18, 7'd17,  7'd3, 7'd28, 7'h7f, 7'h7f, 7'h7f,
    7'd29, 7'd30,  7'd0,  7'd8, 7'd33, 7'd22, 7'd17,  7'd4, 7'd27, 7'd28, 7'd20, 7'd27, 7'd24, 7'd23, 7'h7f, 7'h7f,
    7'd37, 7'd31, 7'd18, 7'd23, 7'd11, 7'd21,  7'd6, 7'd20, 7'd32,  7'd9, 7'd12, 7'd29, 7'h7f,  7'd0, 7'd13, 7'h7f,
    7'd25, 7'd22,  7'd4, 7'd34, 7'd31,  7'd3, 7'd14, 7'd15,  7'd4, 7'h7f, 7'd14, 7'd18, 7'd13, 7'd13, 7'd22, 7'd24
  };

  function automatic int h_r12(input int row, input int column);
    logic [6:0] value;
    value = H_R12_FLAT[7 * (ROWS_R12 * NBLK - 1 - (row * NBLK + column)) +: 7];
    return (value == 7'h7f) ? -1 : int'(value);
  endfunction

  function automatic int h_r34(input int row, input int column);
    logic [6:0] value;
    value = H_R34_FLAT[7 * (ROWS_R34 * NBLK - 1 - (row * NBLK + column)) +: 7];
    return (value == 7'h7f) ? -1 : int'(value);
  endfunction

  // ------------------------------------------------------------------------
  // Training and spreading sequences
  // ------------------------------------------------------------------------

  localparam int SYNC_LEN = 64;
  localparam int TRAIN_LEN = 1024;
  localparam int SIG_BITS = 32;
  localparam int SIG_CHIPS = 32;

  // Taps t of a(n+10) = xor of a(n+t), one primitive polynomial a
  // sequence, sequence q in bits 10q+9:10q
  localparam logic [39:0] TRAIN_TAPS = {
    10'b11_0001_0111,
    10'b10_1101_1111,
    10'b00_0110_1111,
    10'b00_0001_1011
  };

  // Sync word of training sequence q: bit n is m(960 + n)
  function automatic logic [SYNC_LEN-1:0] sync_word(input int q);
    logic [TRAIN_LEN-1:0] seq;
    logic                 bit_next;
    seq = '0;
    seq[0] = 1'b1;
    for (int n = 10; n < 1023; n++) begin
      bit_next = 1'b0;
      for (int t = 0; t < 10; t++) begin
        if (TRAIN_TAPS[10*q+t]) begin
          bit_next = bit_next ^ seq[n-10+t];
        end
      end
      seq[n] = bit_next;
    end
    seq[1023] = 1'b0;
    return seq[TRAIN_LEN-1 -: SYNC_LEN];
  endfunction

  // Spreading sequence of the signaling field: bit j is pn(j)
  function automatic logic [SIG_CHIPS-1:0] spread_code();
    logic [SIG_CHIPS-1:0] seq;
    seq[4:0] = 5'b00001;
    for (int n = 5; n < 31; n++) begin
      seq[n] = seq[n-3] ^ seq[n-5];
    end
    seq[31] = 1'b0;
    return seq;
  endfunction

  // Sync word of sequence q in bits 64q+63:64q
  localparam logic [4*SYNC_LEN-1:0] SYNC_WORDS = {
    sync_word(3), sync_word(2), sync_word(1), sync_word(0)
  };

  localparam logic [SIG_CHIPS-1:0] SPREAD_CODE = spread_code();

  // ------------------------------------------------------------------------
  // Frame
  // ------------------------------------------------------------------------

  localparam int MIN_FRAME_BYTES = 32;
  localparam int CW_GROUPS       = 84;
  localparam int SIG_GROUPS      = 256;

endpackage
