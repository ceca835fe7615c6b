.. ==========================================================================
.. specification.rst
.. Mothallah-BBRX receiver specification
.. ==========================================================================

==================================
Mothallah-BBRX receiver, datasheet
==================================

1. Design
=========

Mothallah-BBRX is the receive baseband of a 60 GHz short-range transceiver.
It takes four independent single-carrier DQPSK streams at 3.456 GBd from the
PHY, one for each polarization of two antenna modules, decodes each stream's
LDPC codewords, realigns the streams by frame and delivers one merged,
CRC-checked payload stream to the MAC over 64-bit AXI4-Stream. It is built in
ASAP7 at a core clock of 1.152 GHz.

The block has two levels. The stream partition ``bbrx_stream`` is hardened
once and placed four times (``u_stream0`` to ``u_stream3``). The top
``bbrx_top`` holds the realignment, the output FIFO, the CRC, the AXI4-Stream
master, the APB register file and all six SRAMs. The four partition instances
take no parameter override, so everything that differs between streams comes
in through configuration ports.

The burst format follows the UHR-C physical layer of "Physical layer design,
link budget analysis, and digital baseband implementation for 60 GHz
short-range applications" (Section III.B and Table 5). The payload code is the
672-bit quasi-cyclic LDPC code of IEEE Std 802.11ad-2012 (Clause 21.6.3.2.3,
LDPC encoding), at rates 1/2 and 3/4.

2. Burst format of one stream
=============================

2.1 Symbols and the PHY port
----------------------------

Each stream carries one symbol stream at 3.456 GBd. The PHY samples the I and
Q rails with one bit per symbol and delivers four symbols per ``rx_clk`` cycle
(864 MHz). On ``phy_sample[7:0]``, bit ``n`` (0 to 3) is the I sample of
symbol ``n`` of the group and bit ``n+4`` is its Q sample. Symbol 0 is the
earliest. A sample bit of 1 means a positive rail.

The phase index ``k`` of a symbol follows from its two sample bits as below.

===========  ===========  =====================
I sample     Q sample     Phase index k (angle)
===========  ===========  =====================
1            1            0 (45 degrees)
0            1            1 (135 degrees)
0            0            2 (225 degrees)
1            0            3 (315 degrees)
===========  ===========  =====================

2.2 DQPSK mapping
-----------------

Every symbol carries one dibit ``(b0, b1)``, in which ``b0`` is the earlier
coded bit. The transmitter advances the phase index by ``delta`` in each
symbol, ``k(n) = k(n-1) + delta(n) mod 4``, with the Gray mapping below. The
receiver forms ``delta(n) = k(n) - k(n-1) mod 4`` and maps it back.

=========  =========
Dibit      delta
=========  =========
(0, 0)     0
(0, 1)     1
(1, 1)     2
(1, 0)     3
=========  =========

A constant phase offset of the carrier cancels in the difference. The analog
carrier recovery can also lock with a residual rotation of ``rho`` quarter
turns per symbol (``rho`` = 0 to 3), which adds ``rho`` to every ``delta``.
Frame sync measures ``rho`` on the preamble (Section 4.3) and the detector
subtracts it from every later symbol of the burst.

2.3 Burst
---------

A burst is one MAC frame's share of one stream. It holds the parts below, in
this order, and the next burst may follow after any gap.

============================  ==========  ==========================================
Part                          Symbols     Content
============================  ==========  ==========================================
Analog training               2048        ``delta`` = 2 in every symbol (alternating
                                          0 and 1 on each rail), for the PHY's clock
                                          recovery
Digital training              1024        sequence ``m(0..1023)`` of the stream,
                                          dibit ``(m, m)`` in each symbol
Signaling field               1024        32 bits, each spread over 32 chips, dibit
                                          ``(c, c)`` in each symbol
Payload                       336 x C     C LDPC codewords of 672 coded bits
============================  ==========  ==========================================

The receiver does not depend on the length of the analog training, which the
PHY may consume in part.

2.4 Digital training sequences
------------------------------

Four training sequences are defined, and a stream uses the one that
``cfg_preamble_sel`` selects. Sequence ``q`` is the binary M-sequence of
length 1023 in which ``a(n+10)`` is the XOR of ``a(n+t)`` over the taps ``t``
below, with ``a(0)`` = 1 and ``a(1)`` to ``a(9)`` = 0, followed by one 0
(symbol 1023). The four recurrences have different primitive polynomials, so
no sequence is a shift of another.

========  ========================
q         Taps t
========  ========================
0         0, 1, 3, 4
1         0, 1, 2, 3, 5, 6
2         0, 1, 2, 3, 4, 6, 7, 9
3         0, 1, 2, 4, 8, 9
========  ========================

The receiver correlates the last 64 symbols of the sequence (``m(960)`` to
``m(1023)``), called the sync word. The reference model checks that the four
sync words are distinct and that the correlation of any sync word with any
other 64-symbol window of the analog training, of any training sequence, or
across their boundaries stays below 32 on either axis (the largest is 26).

2.5 Signaling field
-------------------

The signaling field carries a 32-bit word, bit 0 first. Bit ``b`` is sent as
32 chips ``c(j) = b xor pn(j)``, j = 0 to 31, one chip per symbol. The
spreading sequence ``pn`` is the M-sequence of length 31 given by
``p(n+5) = p(n+2) xor p(n)`` with ``p(0) = 1`` and ``p(1)`` to ``p(4)`` = 0,
followed by one 0.

The word is laid out as below.

========  ======================================================================
Bits      Field
========  ======================================================================
15:0      Frame length L in bytes, the frame check sequence included
16        Code rate: 0 for rate 1/2, 1 for rate 3/4
23:17     Reserved, 0
31:24     CRC-8 of bits 23:0 (polynomial x^8 + x^2 + x + 1, initial value 0,
          bits fed from bit 23 down to bit 0, no reflection, no final inversion)
========  ======================================================================

A word is valid when its CRC-8 matches, its reserved bits are 0 and L is at
least 32. The receiver despreads each bit by majority (Section 4.3) and
reports the word on ``sig_word`` with ``sig_valid``, and ``sig_error`` set
when the word is not valid.

2.6 Payload and striping
------------------------

A MAC frame is L bytes, its last four bytes being the frame check sequence
(FCS). L is 32 to 65,535. The frame is cut into W = ceil(L / 8) words of 64
bits, byte ``b`` of word ``w`` being frame byte ``8w + b`` at bits
``8b+7:8b``. Bytes past L in the last word are 0.

The words are striped round robin over the N enabled streams (N = 1 to 4),
in order of stream number. The stream at position ``p`` among the enabled
streams (p = 0 to N-1) carries words ``p``, ``p+N``, ``p+2N`` and so on, and
so its share is ``S = floor((W - 1 - p) / N) + 1`` words, which is at least 1
because W >= 4.

The stream's information bits are its words in order, bit 0 of each word
first. They are cut into blocks of K bits (K = 336 at rate 1/2 and 504 at
rate 3/4), the last block padded with zeros, so the stream carries
``C = ceil(64 S / K)`` codewords.

2.7 LDPC code
-------------

The code has lifting size Z = 42 and 16 block columns. Its parity-check
matrix H is built from the base matrices below, in which an entry ``s >= 0``
stands for the 42 x 42 identity matrix cyclically shifted by ``s`` and ``-``
for the zero matrix: row ``42r + i`` of H has a 1 in column
``42c + ((i + s) mod 42)`` for every entry ``s`` of base row ``r`` and column
``c``. The values are those of IEEE Std 802.11ad-2012, Clause 21.6.3.2.3.

Rate 1/2 (8 base rows):

.. code-block:: text

   40  -  38  -  13  -   5  -  18  -   -   -   -   -   -   -
   34  -  35  -  27  -   -  30   2   1   -   -   -   -   -   -
    -  36  -  31  -   7   -  34   -  10  41   -   -   -   -   -
    -  27  -  18  -  12  20   -   -   -  15   6   -   -   -   -
   35  -  41  -  40  -  39   -  28   -   -   3  28   -   -   -
   29  -   0  -   -  22   -   4   -  28   -  27   -  23   -   -
    -  31  -  23  -  21   -  20   -   -  12   -   -   0  13   -
    -  22  -  34  31  -  14   -   4   -   -   -  13   -  22  24

Rate 3/4 (4 base rows):

.. code-block:: text

   35  19  41  22  40  41  39   6  28  18  17   3  28   -   -   -
   29  30   0   8  33  22  17   4  27  28  20  27  24  23   -   -
   37  31  18  23  11  21   6  20  32   9  12  29   -   0  13   -
   25  22   4  34  31   3  14  15   4   -  14  18  13  13  22  24

The code is systematic. A codeword ``x(0..671)`` holds the K information bits
in ``x(0..K-1)`` and the parity bits after them, chosen so that
``H x = 0``.

2.8 Interleaver
---------------

Coded bit ``t`` of the air (t = 0 to 671, two per symbol, ``b0`` of symbol
``u`` being bit ``2u``) carries codeword bit
``x((t mod 16) * 42 + floor(t / 16))``. Consecutive air bits therefore come
from different block columns. Because a codeword is 84 groups of four symbols
and every codeword starts in lane 0 after alignment, codeword bit
``j = 42c + i`` always arrives in lane bit ``c mod 8`` of aligned group
``2i + floor(c / 8)``.

3. Decoding rule
================

The decoder is a layered bit-flipping decoder with R base rows per layer.
R is the sizing parameter, allowed from 4 to 8, and is 8 in this design
(Section 4.5 gives the reason). A rate with M base rows has
``L = ceil(M / R)`` layers, layer ``l`` holding base rows ``lR`` to
``min(lR + R, M) - 1``.

The decision vector ``d`` starts equal to the received hard decisions ``y``.
Each cycle of the decoder updates one layer, layer ``t mod L`` in cycle ``t``
(t = 0, 1, 2, ...), from the current ``d``:

1. Every check of the layer computes its syndrome bit ``s``, the XOR of the
   bits of ``d`` that it covers.
2. For every bit ``j``, ``g(j)`` is the number of the layer's base rows that
   have an entry in the block column of ``j`` (each gives one check on ``j``),
   and ``u(j)`` is the number of those checks whose syndrome is 1.
3. Bit ``j`` flips when ``2 u(j) > g(j)`` and either ``u(j) >= 2`` or
   ``d(j) != y(j)``.

A cycle whose layer has no syndrome bit set is clean, and flips nothing. The
decoder stops with success at the end of a cycle that completes L consecutive
clean cycles, because ``d`` then satisfies every check. It stops with failure
at the end of cycle ``I L - 1`` otherwise, where I is the iteration limit
(``cfg_iter_limit``, 1 to 12; 0 and values above 12 act as 12). Either way
the information bits ``d(0..K-1)`` are delivered, and a failed codeword marks
its words with ``dec_cw_fail``.

The rule corrects a bit that has a single check in a layer (``g(j)`` = 1)
only back towards its channel value. A single error in block column 15 (both
rates), whose only check is in one layer, therefore stays, and the codeword
fails. The reference model's decoder check gives the resulting success rates
(Section 8).

4. Stream partition
===================

4.1 Units
---------

Data flows from the PHY pins on the south edge to the decoded-data pins on
the north edge, through the units below.

=================  ===================  =============================================
Unit               Clock                Function
=================  ===================  =============================================
phy_capture        rx_clk               Capture flops at the PHY pins, phase-request
                                        output
elastic_buffer     rx_clk / core_clk    8 x 8-bit asynchronous FIFO, Gray pointers,
                                        coherent reset of both sides
diff_detector      core_clk             Phase index, differential detection and
                                        rotation, four symbols a cycle
frame_sync         core_clk             Sync-word correlation, rotation and lane,
                                        lane alignment, signaling despreading,
                                        frame state
cw_assembler       core_clk             Deinterleaving into two banks of 672 flops
ldpc_decoder       core_clk             Decoder of Section 3
out_packer         core_clk             Information bits into 64-bit words, frame
                                        marks
stream_ctrl        core_clk             Configuration sampling, status, phase-request
                                        handshake
=================  ===================  =============================================

4.2 Elastic buffer
------------------

The write side writes one group every ``rx_clk`` cycle while both sides are
out of reset. The read side reads whenever the buffer is not empty, so it
takes four symbols per core cycle against an arrival rate of three, and the
buffer cannot overflow at any offset up to 300 ppm. Pointers are 4-bit Gray
counts, and each crosses through a two-flop synchronizer.

Overflow (a write that finds the buffer full, whose group is dropped) and
underflow (the read side sees more than eight entries, which only incoherent
pointers can cause) set sticky flags, cleared only by the buffer's reset. They are reported on
``sts_overflow`` and ``sts_underflow`` in the core clock domain.

The buffer is reset as one unit. Each side's synchronized reset is
synchronized again into the other side. While either side is in reset, as
seen by a side, that side neither writes nor reads, and clears its own
pointer and its copy of the other side's pointer. The write side clears its
pointer only after it has announced its reset for three ``rx_clk`` cycles, so
the read side stops sampling the write pointer before the pointer jumps.
Neither side moves until both are out of reset.

4.3 Detection, frame sync and signaling
---------------------------------------

The detector forms ``delta`` for the four symbols of each group, using the
last symbol of the previous group for symbol 0. In the search state the
rotation is 0.

In the search state, frame sync correlates the last 64 detected symbols
ending at each of the four lanes of the newest group with the sync word,
separately for the first and the second bit of each dibit (the two axes).
A correlation counts agreements minus disagreements (-64 to 64). A sync is
found at the first lane, lowest first, at which both correlations have a
magnitude of at least ``cfg_threshold``. The signs give the rotation:
(+, +) is 0, (+, -) is 1, (-, -) is 2 and (-, +) is 3. A correlation of 0
counts as positive.

The symbol after the sync word is the first symbol of the signaling field.
From that symbol on, frame sync regroups the symbols so that each aligned
group starts with a symbol of the burst whose index is a multiple of four,
and the detector subtracts the rotation from every ``delta``.

Each signaling bit takes eight aligned groups (32 chips, 64 detected bits).
The bit is 1 when more than 32 of its 64 detected bits equal ``pn(j) xor 1``,
and 0 otherwise. After the 32nd bit the word and its check are reported with
one pulse of ``sig_valid`` (``sig_error`` set with it when the word is not
valid). A valid word starts the payload, which follows at the next aligned
group. An invalid one returns frame sync to the search state, and the stream
then owes no end mark for it.

The configuration that a frame uses (iteration limit, number of enabled
streams and position) is sampled when its sync is found. The threshold and
the preamble select act in the search state. A stream with ``cfg_enable`` at
0 stays in the search state and finds no sync. The correlator sees every
symbol detected with rotation 0, those of a frame included. After a frame,
the search starts again with the window that ends at the first symbol after
the last symbol of the payload. After an invalid signaling word, whose check
takes four cycles, the search skips the four groups received after the group
that holds the last symbol of the signaling field and starts again with the
windows that end in the next group. After an abort for missing groups it
starts again with the next group received. After a core reset, and after an
rx reset, whether or not it aborts a frame, it starts
again with the windows that end in the 17th group received once frame sync
sees the rx side out of reset, so no symbol received before an rx reset
takes part in a sync after it.

4.4 Payload, decoding and words
-------------------------------

The assembler writes the coded bits of each codeword into one bank while the
decoder works on the other. When the last coded bit of a codeword is written
the banks swap, and the decoder loads ``d`` from the full bank in the next
cycle. The decoder delivers the K information bits of the codeword, of which
the packer keeps the first ``64 S`` of the frame and drops the padding.

The packer fills 64-bit words from the information bits in order. The first
word of the frame carries ``dec_sof``, and the S-th and last carries
``dec_eof``. Each word that holds a bit of a failed codeword carries
``dec_cw_fail``. Frame sync returns to the search state after the C-th
codeword.

4.5 Decode latency
------------------

The decode latency is counted from the cycle in which the assembler takes the
last coded bit of a codeword to the cycle in which the first information bit
of that codeword is in the ``dec_data`` port register. Its budget is set out
below.

=================================================  ======
Item                                               Cycles
=================================================  ======
Bank swap, in the cycle that takes the last bit    1
Decoder load                                       1
12 iterations of 1 layer (R = 8)                   12
Packer to the port register                        2
Total (limit 28)                                   16
=================================================  ======

The latency is therefore four cycles plus the decoder's layer cycles. At
R = 4 a rate-1/2 iteration takes two layer cycles and the total is exactly
the limit of 28.

R was set at the first synthesis. The partition came to 22,170 cells at
R = 4, 23,145 at R = 5, 23,384 at R = 6, 23,547 at R = 7 and 22,968 at R = 8,
against a planned 24,000. R = 5 to 7 split the eight rate-1/2 rows into two
unequal layers, and the reference model's decoder check then corrects 10 to
25 points fewer rate-1/2 codewords with two to eight errors than at R = 4 or
8, so they would cut the function. Of R = 4 and 8, which correct the same,
R = 8 is nearer the planned size and halves the decode latency.

A first information bit that completes a word begun by the previous codeword
counts when that word reaches the port register.

4.6 End of a frame, abort and reset
-----------------------------------

Every valid signaling word is followed by exactly one end mark of that stream,
and no other sig_valid is. The end mark is ``dec_eof``. It comes with the
last word (``dec_valid`` = 1) on a normal end. On an abort it comes alone,
with ``dec_abort`` = 1 and ``dec_valid`` = 0.

A frame is aborted when the read side of the elastic buffer sees the write
side in reset, or when no group arrives for 64 core cycles during the
signaling field or the payload. Words of codewords completed before the abort
are delivered first. The codeword in assembly, a group that arrives in the
cycle of the abort, and any partial word are dropped.

================  ==============================================================
Reset             Result in the partition
================  ==============================================================
rx_rst_n alone    The rx side and the elastic buffer reset. A frame in progress
                  ends with an abort mark. Frame sync returns to search.
core_rst_n alone  The core side resets, and with it every core-side port. The
                  elastic buffer holds its write side idle and clears both
                  pointers (with ``rx_clk`` stopped, see Section 4.8). The
                  frame in progress is lost without a mark, since the top's
                  core side resets with it.
================  ==============================================================

4.7 Phase request
-----------------

``phy_phase_req[1:0]`` asks the PHY's clock recovery to move its sampling
phase by one step: 01 later, 10 earlier, 00 no request (11 is never sent).
A request is held for 8 ``rx_clk`` cycles and then returns to 00. Software
issues it through the PHASE register (Section 6). The top passes it as a
one-cycle ``cfg_phase_valid`` with ``cfg_phase_req``. The partition carries it
into ``rx_clk`` with a toggle handshake and holds ``sts_phase_busy`` at 1
from the request until the acknowledgement returns. A request that comes while
``sts_phase_busy`` is 1 is ignored. Requests are therefore at least the
handshake round trip apart, over 16 ``rx_clk`` cycles. An rx reset drops a
request in flight and acknowledges it.

4.8 Loss of rx_clk
------------------

``rx_clk`` is recovered by the PHY and stops while the PHY has lost lock.
The samples of the cycles in which it is stopped are lost, and the partition
sees only that no group arrives. The group taken at the last rising edge
before a stop reaches frame sync only when the clock runs again, so the PHY
must give one more rising edge after the last group of a burst. Every reset of the partition is synchronous
behind its synchronizer, so a reset acts on the rx side only while
``rx_clk`` runs. The PHY must therefore hold ``rx_rst_n`` asserted until
``rx_clk`` has run for at least three cycles. A reset pulse that starts and
ends while the clock is stopped is not seen.

The cases below give the result in the partition.

============================  ================================================================
Case                          Result in the partition
============================  ================================================================
Stop in the signaling field   After 64 core cycles without a group the frame is aborted as in
or the payload, no reset      Section 4.6, and frame sync returns to search. The elastic buffer
                              keeps its pointers. When the clock runs again the write side
                              goes on from where it stopped, the rest of the burst is searched
                              like any other symbols, and the next burst is received intact.
Stop of fewer than 64 core    Nothing is aborted. The frame goes on with the groups that follow
cycles                        the gap, so its codewords are built from misplaced bits, and only
                              the decoder and the CRC can flag it.
``rx_rst_n`` asserted while   A frame in progress is aborted, by the gap as above or by the
the clock is stopped          reset once the clock runs. The rx side and the elastic buffer
                              reset once the clock runs again, as for ``rx_rst_n`` alone
                              (Section 4.6).
``core_rst_n`` asserted       The core side resets as for ``core_rst_n`` alone. The read side
while the clock is stopped    of the elastic buffer stays in reset until the write side has
                              seen the reset and cleared its pointer, which needs ``rx_clk``.
                              When the clock runs again both sides restart empty, no group
                              written before the reset reaches frame sync, and neither the
                              overflow nor the underflow flag is set.
Phase request while the       ``sts_phase_busy`` stays 1 and later requests are ignored until
clock is stopped              the clock runs, and the request is then sent as in Section 4.7.
``core_rst_n`` asserted       The core side of the handshake restarts at its even phase. If the
while the clock is stopped,   rx side last acknowledged at the odd phase (after an odd number
after a phase request         of requests), ``sts_phase_busy`` reads 1 until the clock runs, and
                              a request meanwhile is ignored. The rx side then acknowledges
                              without sending a request, as for a reset in mid-request.
============================  ================================================================

At the top a frame cut by a stop is closed early as in Sections 5.2 and 5.3. A
core reset that comes before the closing transfer has left the block ends the
frame without ``tlast`` instead, as a core reset alone does. The read side
holds because its reset announcement lasts until the write side answers
with an announcement of its own, which the write side gives once its
pointer is cleared (design review, V1).

5. Top
======

5.1 Frame realignment
---------------------

The top realigns the streams on their signaling pulses. The first valid
signaling word from an enabled stream opens a window of 64 core cycles. The
frame is accepted when every enabled stream reports a valid signaling word
within the window and all the words are equal. Otherwise it is dropped whole
and counted, and each stream that reported a valid word discards its words of
that frame up to its own end mark. Streams that reported nothing or an invalid
word owe no mark and lose nothing. Every window that ends without acceptance
counts one dropped frame, so a stream that reports more than 64 cycles after
the others gives two drops for one frame.

The window covers 64 symbols of skew (21.3 cycles), three symbols of lane
alignment (1 cycle), two cycles of synchronizer phase, one cycle of grouping
and 600 ppm of drift over a burst (under 1 cycle), 27 cycles in all, with
margin.

The enable mask that the merge and the partitions use is taken only while no
window is open, no stream owes an end mark, the merge is idle and no
partition reports ``sts_lock``. The number of enabled streams N and each
stream's position p are derived from it in the top. While a new mask waits,
every partition's ``cfg_enable`` is held at 0, so no stream takes a sync
from the second core cycle after the core side takes the CTRL write until
the new mask is in force, and bursts whose sync words end meanwhile are not
received. The frames begun before then end, and the new mask is in force at
most 1,000 core cycles after the last of their bursts has been received: the
last codeword's decoding (under 40 cycles), the merge's timeout (320 cycles)
and the drain of the deskew buffers (at most 512 words) fit in that time.
The longest wait is thus one frame time (about 152 us for L = 65,535 at rate
1/2 on one stream) plus those 1,000 cycles.

5.2 Merge
---------

Each stream's words go into its deskew buffer (128 words), its end marks into
a mark queue of four entries beside it. An accepted frame is merged by taking
one word from each enabled stream in turn, from position 0, until every
stream has given its end mark. The frame length gives the FCS position and
the ``tkeep`` of the last word.

The merge closes a frame early, with the frame-error bit, when the stream
whose turn it is gives an abort mark, gives its end mark early, or has no
word for 320 core cycles. The timeout exceeds one codeword period (112 cycles),
the decoder's spread (24 cycles) and the realignment window (64 cycles). Each
stream's remaining words of that frame are then discarded up to its own end
mark. Words that a stream delivers before its frame is accepted are lost, and
the frame is closed with the frame-error bit. A word that finds its stream's
deskew buffer full is dropped with the stream's later words of that frame,
and its end mark becomes an abort mark, so the merge closes the frame early
there. A conforming partition never
does this, because acceptance comes within about 66 cycles of its signaling
pulse and its first word more than 112 cycles after it.

The mark queues hold four entries because a word waits in a deskew buffer at
most the timeout, while bursts are at least 2,400 symbols (over 800 core
cycles) apart, so at most two frames have marks in a queue at once.

5.3 Output FIFO and closing a frame
-----------------------------------

The two payload SRAMs form one 256-word FIFO, interleaved by word address
bit 0, with a queue of frame ends (address, ``tkeep``, ``tuser``) beside it.
When a frame is accepted, the merge reserves one FIFO word and one end-queue
entry for it, and it drops and counts the frame without any output when there
is no room for those plus one data word. A frame is also dropped and counted
at acceptance when another accepted frame is still waiting for the merge, when
a stream's mark queue is full, or when the frame-end queue (four entries) is
full.

A frame that is closed early gets, in its reserved place, a last transfer
with ``tkeep`` = 0, ``tlast`` = 1 and the frame-error bit. The same holds when
the FIFO fills during a frame while the MAC holds ``tready`` low, because the
streams cannot be stalled: the frame is cut short and its remaining words are
discarded. The word at which a frame is cut depends on timing, so a cut frame
is any prefix of the frame followed by the closing transfer.

5.4 CRC
-------

The FCS is the CRC-32 of IEEE 802.3 over frame bytes 0 to L-5 (polynomial
0x04C11DB7, reflected, initial value 0xFFFFFFFF, final inversion), sent
least significant byte first in bytes L-4 to L-1. A frame whose FCS does not
match gets the CRC-error bit of ``tuser`` on its last transfer. The FCS bytes
are delivered as part of the frame.

5.5 AXI4-Stream
---------------

``m_axis_tuser[0]`` is the CRC error and ``m_axis_tuser[1]`` the frame error,
both valid only with ``tlast``. The frame error is set when the frame was
closed early (Section 5.2 and 5.3) or holds a word marked ``dec_cw_fail``. A
frame closed early carries the frame-error bit only, with the CRC-error bit
at 0. Bytes of the
last transfer beyond L carry the decoded data as delivered, and the MAC
ignores bytes whose ``tkeep`` bit is 0. Every transfer but the last of a frame has
``tkeep`` = 0xFF. A frame's transfers are contiguous in order, and the last
transfer of a frame is held until the CRC verdict is known.

6. Configuration and status
===========================

The only copy of the configuration lives in the core clock domain and is
reset only by ``core_rst_n``. APB accesses reach it through a handshake into
the core clock domain, with the details in doc/interface.rst.

7. Clocks, resets and modes
===========================

The block has six clocks, all asynchronous to each other.

=============  =================  ===============  =========  ==============
Clock          Top port           Partition port   Period     Uncertainty
                                                              (setup/hold)
=============  =================  ===============  =========  ==============
core_clk       core_clk           core_clk         868 ps     26.1 / 8 ps
rx_clk0 to 3   rx_clk0 to 3       rx_clk           1157 ps    34.8 / 8 ps
apb_clk        apb_clk            none             10 ns      300 / 8 ps
=============  =================  ===============  =========  ==============

Each domain has its own active-low reset, synchronized by two flops inside the
level that uses it. Flip-flops use synchronous reset behind the
synchronizer, because ASAP7 scan flops have no asynchronous reset.

The modes are ``func`` (mission) and ``shift`` (scan shift, ``scan_en`` = 1,
every clock at 10 ns). Full scan has one chain per clock domain. Clock gates
are ``ICGx1_ASAP7_75t_R`` behind ``bbrx_clock_gate``, with the test enable
tied to ``scan_en``.

8. Reference model
==================

The Python model in ``model/`` holds a transmitter (encoder, interleaver,
framing, striping, modulation) with impairments (rotation, carrier phase,
lane offset, bit errors, skew) and a receiver that follows this
specification bit by bit. ``python3 -m model.gen_cases`` writes the
testbench's cases into ``tests/cases/``, each with the output that the
receiver must give when no frame is cut.

The model checks its own assumptions. ``python3 -m model.check_code`` shows
that the parity part of H is invertible at both rates, and
``python3 -m model.check_sync`` gives the sync-word margins of Section 2.4.
``python3 -m model.check_decoder`` measures the decoder of Section 3 at
R = 8 over 2,000 random codewords a point (seed 1). Its results are given
below as codeword success rate and mean layer cycles.

============  ==============  ==============
Errors        Rate 1/2        Rate 3/4
============  ==============  ==============
0             100% / 1.00     100% / 1.00
1             94.3% / 2.57    93.6% / 2.64
2             88.4% / 3.24    86.9% / 3.58
3             82.3% / 3.97    78.5% / 4.77
4             74.7% / 4.86    72.5% / 5.77
6             65.4% / 6.04    43.2% / 8.92
8             56.1% / 7.11    12.8% / 11.29
============  ==============  ==============

The merge is modelled without timing, so aborts, timeouts and FIFO space are
left to the testbench.
