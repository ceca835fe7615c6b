.. ==========================================================================
.. decoder_rows.rst
.. Run record: choice of the decoder's rows per cycle
.. ==========================================================================

=========================================
Run record: decoder rows per cycle (R)
=========================================

The partition was synthesized once for each R from 4 to 8 with the flow's
synthesis settings (``flow/stream/config.mk``, slow corner, no scan), from
commit 5b67709 with only ``DEC_ROWS`` changed. Cells are the mapped standard
cells of ``1_2_yosys.v``, buffers and ties included.

=====  ============  =====================================
R      Cells         Rate-1/2 success, 4 errors (model)
=====  ============  =====================================
4      22,170        74.7%
5      23,145        58.3%
6      23,384        41.8%
7      23,547        43.8%
8      22,968        74.7%
=====  ============  =====================================

The success column is ``python3 -m model.check_decoder --rows-per-layer R
--codewords 1000`` at four errors per codeword. R = 5 to 7 leave one layer
with only one to three rows, and bits whose block column has a single check
in that layer are corrected only towards the channel value, so the decoder
loses 15 to 33 points there. Taking one of them to come nearer 24,000 cells
would cut the function.

R = 8 was chosen: it is the nearer of the two full-strength values to the
planned 24,000 cells (1,032 short, against 1,830 at R = 4), and it decodes a
rate-1/2 iteration in one layer cycle, which brings the worst decode latency
from 28 to 16 cycles. The rate-1/2 layer at R = 8 has column degrees of up
to four, like the rate-3/4 layer, so the layer update gets no deeper.

Not checked by this record: timing at R = 8, which the next placement run
gives.
