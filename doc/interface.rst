.. ==========================================================================
.. interface.rst
.. Ports, registers and ordering rules of both levels
.. ==========================================================================

=============================
Mothallah-BBRX, interface
=============================

1. Top ports
============

All ports of ``bbrx_top`` are listed below. Inputs on a clock are sampled on
its rising edge, and every output leaves a register.

=========================  =====  ======  =========  ====================================
Port                       Dir    Width   Clock      Function
=========================  =====  ======  =========  ====================================
core_clk                   in     1       -          Core clock, 1.152 GHz
core_rst_n                 in     1       async      Core reset, active low
rx_clkN (N = 0 to 3)       in     1       -          Recovered clock of stream N, 864 MHz
rx_rstN_n                  in     1       async      Reset of stream N's rx side
phyN_sample                in     8       rx_clkN    Four symbols, I in 3:0, Q in 7:4
phyN_phase_req             out    2       rx_clkN    Phase request to the PHY
m_axis_tdata               out    64      core_clk   Payload, byte 0 in bits 7:0
m_axis_tkeep               out    8       core_clk   Byte enables
m_axis_tlast               out    1       core_clk   Last transfer of a frame
m_axis_tuser               out    2       core_clk   0: CRC error, 1: frame error
m_axis_tvalid              out    1       core_clk   Transfer valid
m_axis_tready              in     1       core_clk   MAC ready
apb_clk                    in     1       -          APB clock, 100 MHz
apb_rst_n                  in     1       async      APB reset, active low
apb_paddr                  in     12      apb_clk    Byte address
apb_psel                   in     1       apb_clk    Select
apb_penable                in     1       apb_clk    Access phase
apb_pwrite                 in     1       apb_clk    Write
apb_pwdata                 in     32      apb_clk    Write data
apb_pstrb                  in     4       apb_clk    Write strobes
apb_prdata                 out    32      apb_clk    Read data
apb_pready                 out    1       apb_clk    Ready
apb_pslverr                out    1       apb_clk    Error
apb_irq                    out    1       apb_clk    Interrupt, active high, level
scan_en                    in     1       -          Scan enable
scan_in                    in     36      -          Scan chain inputs
scan_out                   out    36      -          Scan chain outputs
=========================  =====  ======  =========  ====================================

Scan chains 8N to 8N+7 are those of partition N (chain 8N on its ``rx_clk``).
Chain 32 is the top's ``apb_clk`` chain and chains 33 to 35 its ``core_clk``
chains. In the RTL the scan outputs of the top's own chains are 0.

Every scan flip-flop drives the chain from its inverted output, so a chain's
output is its input delayed by the chain's length, and inverted when that
length is odd. The stitched lengths are listed in each level's chain report
(``build/LEVEL/reports/scan_chains.txt``).

2. Partition ports
==================

The ports of ``bbrx_stream`` are listed below. Every core-side output leaves a
register, and every core-side input is registered before use.

=====================  =====  ======  =========  =========================================
Port                   Dir    Width   Clock      Function
=====================  =====  ======  =========  =========================================
rx_clk                 in     1       -          Recovered clock
rx_rst_n               in     1       async      rx side reset, active low
phy_sample             in     8       rx_clk     Four symbols, I in 3:0, Q in 7:4
phy_phase_req          out    2       rx_clk     01 later, 10 earlier, 00 none
core_clk               in     1       -          Core clock
core_rst_n             in     1       async      Core side reset, active low
scan_en                in     1       -          Scan enable
scan_in                in     8       -          Chain 0 on rx_clk, chains 1 to 7 on core_clk
scan_out               out    8       -          Chain outputs, 0 in the RTL
cfg_enable             in     1       core_clk   Search for frames
cfg_preamble_sel       in     2       core_clk   Training sequence 0 to 3
cfg_threshold          in     7       core_clk   Correlation threshold, 0 to 64
cfg_iter_limit         in     4       core_clk   Iteration limit, 1 to 12
cfg_num_streams        in     3       core_clk   Enabled streams N, 1 to 4
cfg_position           in     2       core_clk   Position p among them
cfg_phase_req          in     2       core_clk   Phase request code
cfg_phase_valid        in     1       core_clk   One-cycle request strobe
sig_valid              out    1       core_clk   Signaling word despread (pulse)
sig_word               out    32      core_clk   Signaling word, valid with sig_valid
sig_error              out    1       core_clk   Word failed its check, with sig_valid
dec_data               out    64      core_clk   Decoded word
dec_valid              out    1       core_clk   dec_data holds a word
dec_sof                out    1       core_clk   First word of a frame, with dec_valid
dec_eof                out    1       core_clk   End mark, with or without a word
dec_abort              out    1       core_clk   The end mark ends an aborted frame
dec_cw_fail            out    1       core_clk   The word holds bits of a failed codeword
sts_lock               out    1       core_clk   Frame sync is in a frame
sts_overflow           out    1       core_clk   Elastic buffer overflow, sticky
sts_underflow          out    1       core_clk   Elastic buffer underflow, sticky
sts_phase_busy         out    1       core_clk   Phase request in progress
sts_cw_done            out    1       core_clk   A codeword was decoded (pulse)
sts_cw_fail            out    1       core_clk   It failed (pulse, with sts_cw_done)
=====================  =====  ======  =========  =========================================

At the partition boundary, core-side inputs and outputs have 500 ps of the
core_clk period outside the partition, counted from the mean clock arrival
at the partition's port registers. ``phy_sample`` has 792 ps and
``phy_phase_req`` 817 ps outside, counted from the ``rx_clk`` pin: the top's
752 ps plus its port buffers. Every port is driven as from a BUFx2 and
carries 10 fF.

The decoded-data port carries at most one word a cycle. An end mark without a
word has ``dec_eof`` = 1 and ``dec_valid`` = 0, and is an abort when
``dec_abort`` = 1.

3. Registers
============

The register file is 32 bits wide and word addressed by ``apb_paddr[11:2]``.
Bits that are not listed read 0 and ignore writes. ``apb_pstrb`` selects the
bytes written. An address that is not listed reads 0, ignores writes and
completes with ``apb_pslverr`` = 0.

=======  ===============  ======  =================================================  =============
Offset   Name             Access  Fields                                             Reset
=======  ===============  ======  =================================================  =============
0x000    ID               RO      31:0 identifier                                    0x42425258
0x004    CTRL             RW      3:0 stream enable mask                             0x0
0x008    THRESHOLD        RW      6:0 correlation threshold                          48
0x00C    ITER_LIMIT       RW      3:0 iteration limit                                12
0x010    PREAMBLE_SEL     RW      2N+1:2N training sequence of stream N              0xE4
0x014    PHASE            RW      write: 1:0 request code, 5:4 stream; read:         0x0
                                  3:0 busy of streams 0 to 3
0x020    STATUS           RO      3:0 sync lock, 7:4 overflow, 11:8 underflow,       -
                                  12 merge idle
0x024    IRQ_STATUS       W1C     0 frame delivered, 1 frame dropped, 2 CRC error,   0x0
                                  3 frame error, 7:4 signaling error of stream N,
                                  11:8 overflow of stream N, 12 codeword failed
0x028    IRQ_ENABLE       RW      12:0 enables of IRQ_STATUS                         0x0
0x030    FRAMES_OK        RO      31:0 frames delivered without error                0
0x034    FRAMES_DROPPED   RO      31:0 frames dropped at realignment or for space    0
0x038    CRC_ERRORS       RO      31:0 frames with the CRC-error bit                 0
0x03C    FRAME_ERRORS     RO      31:0 frames with the frame-error bit               0
0x040    CW_FAIL0 to 3    RO      15:0 failed codewords of stream N (at 0x040+4N)    0
=======  ===============  ======  =================================================  =============

A write of PHASE with code 00 or 11 is ignored. Counters wrap. IRQ_STATUS
bit 0 is set for every frame closed with ``tlast``, with or without error
bits, while FRAMES_OK counts only frames without one. IRQ_STATUS bits 0, 2
and 3, FRAMES_OK, CRC_ERRORS and FRAME_ERRORS count a frame when its
``tlast`` transfer leaves on AXI4-Stream. Bit 1 and FRAMES_DROPPED count it
when it is dropped. IRQ_STATUS and the
counters are in the core clock domain and are cleared only by
``core_rst_n``; an APB reset alone leaves them. An access starts
on ``apb_psel`` (``apb_penable`` is not used for decoding) and
``apb_paddr[1:0]`` is ignored. ``core_rst_n`` must be held low for at least
three ``apb_clk`` cycles, so that the APB side sees every core reset. ``apb_irq`` is
high while any bit of IRQ_STATUS is set with its enable.

4. Where requests meet
======================

The cases below are the places where two requests can meet on one register
or resource, with the outcome of each.

==========================================  ==================================================
Case                                        Outcome
==========================================  ==================================================
APB write to IRQ_STATUS in the cycle that   The hardware event wins: the bit is set after the
an event sets the same bit                  write.
APB read of a counter in the cycle it       The read returns the value before or after the
counts                                      increment; either order is allowed.
CTRL written while a frame is in progress   The merge and the partitions keep the old mask
                                            until the frames in progress have ended.
                                            Meanwhile no stream starts a new frame, and the
                                            new mask is in force at most 1,000 core cycles
                                            after the last burst of those frames has been
                                            received (specification Section 5.1).
THRESHOLD, PREAMBLE_SEL or ITER_LIMIT       Partitions in search use the new value at once. A
written during a frame                      frame in progress keeps the iteration limit
                                            sampled at its sync.
PHASE written while that stream is busy     Ignored.
core_rst_n during a phase request           No new request is sent; a request in flight
                                            may be lost.
A frame against a full output FIFO          Cut short with a tkeep 0 closing transfer, or
                                            dropped and counted when there is no room to start
                                            it (specification Section 5.3).
APB access while the core side is in reset  Completes with apb_pslverr = 1. A write has no
                                            effect and a read returns 0.
APB access that begins within 4 apb_clk     Either completes normally or with apb_pslverr =
cycles after core_rst_n is released         1 and no effect.
core_rst_n asserted during an APB access    The access completes with apb_pslverr = 1; a
                                            write may or may not have taken effect.
apb_rst_n asserted during an access         The access is abandoned; a write may or may not
                                            have taken effect. apb_pready stays 0 while the
                                            APB side is in reset, so an access that starts in
                                            the first cycle after release completes normally.
core_rst_n alone during a frame             Every core-side output returns to 0. The frame on
                                            AXI4-Stream ends without tlast, and the MAC must
                                            drop a partial frame on reset. The configuration
                                            returns to its reset values.
rx_rstN_n alone during a frame              Stream N ends its frame with an abort mark; the
                                            AXI4-Stream frame is closed with the frame-error
                                            bit, and the next frame is delivered intact.
rx_clkN stops during a frame (the PHY has   Stream N ends its frame with an abort mark after
lost lock)                                  64 core cycles without a group. The AXI4-Stream
                                            frame is closed with a tkeep 0, tlast transfer
                                            with the frame-error bit. The samples of the
                                            stopped cycles are lost, and the group taken at
                                            the last rising edge before the stop reaches
                                            frame sync only when the clock runs again, so
                                            the PHY must give one more rising edge after the
                                            last group of a burst. When the clock returns,
                                            the next frame is delivered intact.
rx_rstN_n asserted while rx_clkN is         Acts when rx_clkN runs again, then as rx_rstN_n
stopped                                     alone. A pulse that ends before the clock returns
                                            is not seen, so rx_rstN_n must be held until
                                            rx_clkN has run for three cycles.
core_rst_n while an rx_clkN is stopped      As core_rst_n alone. A frame whose closing
                                            transfer left before the reset stays closed.
                                            Stream N's elastic buffer finishes its reset when
                                            rx_clkN runs again, no stale or partial data of
                                            stream N leaves the block, STATUS shows no
                                            overflow or underflow of stream N, and the next
                                            frame is delivered intact (specification
                                            Section 4.8, design review V1). If stream N's
                                            rx side last acknowledged at the odd phase
                                            (after an odd number of requests), PHASE reads
                                            stream N busy until rx_clkN runs again, and a
                                            PHASE write for it meanwhile is ignored.
PHASE written while rx_clkN is stopped      Stream N reads busy until rx_clkN runs again;
                                            the request is then sent, and further writes
                                            meanwhile are ignored.
apb_rst_n alone                             The APB side resets. The configuration and the
                                            core side are not affected; apb_irq is 0 while
                                            the APB side is in reset.
==========================================  ==================================================
