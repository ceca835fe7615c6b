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
  localparam int DEC_ROWS = 4;

  // Base matrices of IEEE Std 802.11ad-2012, Clause 21.6.3.2.3; -1 is empty
  localparam int H_R12 [ROWS_R12][NBLK] = '{
    '{ 40, -1, 38, -1, 13, -1,  5, -1, 18, -1, -1, -1, -1, -1, -1, -1 },
    '{ 34, -1, 35, -1, 27, -1, -1, 30,  2,  1, -1, -1, -1, -1, -1, -1 },
    '{ -1, 36, -1, 31, -1,  7, -1, 34, -1, 10, 41, -1, -1, -1, -1, -1 },
    '{ -1, 27, -1, 18, -1, 12, 20, -1, -1, -1, 15,  6, -1, -1, -1, -1 },
    '{ 35, -1, 41, -1, 40, -1, 39, -1, 28, -1, -1,  3, 28, -1, -1, -1 },
    '{ 29, -1,  0, -1, -1, 22, -1,  4, -1, 28, -1, 27, -1, 23, -1, -1 },
    '{ -1, 31, -1, 23, -1, 21, -1, 20, -1, -1, 12, -1, -1,  0, 13, -1 },
    '{ -1, 22, -1, 34, 31, -1, 14, -1,  4, -1, -1, -1, 13, -1, 22, 24 }
  };

  localparam int H_R34 [ROWS_R34][NBLK] = '{
    '{ 35, 19, 41, 22, 40, 41, 39,  6, 28, 18, 17,  3, 28, -1, -1, -1 },
    '{ 29, 30,  0,  8, 33, 22, 17,  4, 27, 28, 20, 27, 24, 23, -1, -1 },
    '{ 37, 31, 18, 23, 11, 21,  6, 20, 32,  9, 12, 29, -1,  0, 13, -1 },
    '{ 25, 22,  4, 34, 31,  3, 14, 15,  4, -1, 14, 18, 13, 13, 22, 24 }
  };

  // ------------------------------------------------------------------------
  // Training and spreading sequences
  // ------------------------------------------------------------------------

  localparam int SYNC_LEN = 64;
  localparam int TRAIN_LEN = 1024;
  localparam int SIG_BITS = 32;
  localparam int SIG_CHIPS = 32;

  // Taps t of a(n+10) = xor of a(n+t), one primitive polynomial a sequence
  localparam logic [9:0] TRAIN_TAPS [4] = '{
    10'b00_0001_1011,
    10'b00_0110_1111,
    10'b10_1101_1111,
    10'b11_0001_0111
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
        if (TRAIN_TAPS[q][t]) begin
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

  localparam logic [SYNC_LEN-1:0] SYNC_WORD [4] = '{
    sync_word(0), sync_word(1), sync_word(2), sync_word(3)
  };

  localparam logic [SIG_CHIPS-1:0] SPREAD_CODE = spread_code();

  // ------------------------------------------------------------------------
  // Frame
  // ------------------------------------------------------------------------

  localparam int MIN_FRAME_BYTES = 32;
  localparam int CW_GROUPS       = 84;
  localparam int SIG_GROUPS      = 256;

endpackage
