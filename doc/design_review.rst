.. ==========================================================================
.. design_review.rst
.. Review findings of the plan and what covers them
.. ==========================================================================

=====================================
Mothallah-BBRX, design review results
=====================================

1. Findings
===========

The plan was reviewed by reading it against the requirements, working
concrete cases through it. Each finding below gives the failing case, its
severity, the fix that the specification now carries and the test or run that
covers it. Test names are the testbench runs of ``tb/bbrx_tb.sv`` (named by
their plusargs) and the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``core_rst_n`` alone with the write pointer at 13: the core leaves
       reset with its read pointer at 0, reads stale groups twice and the
       writer then drops samples at 0 ppm. An rx reset alone moves the Gray
       pointer from 5 to 0 in one step, so the core can sample a pointer that
       never existed.
     - High
     - The elastic buffer is reset as one unit: each side's reset is
       synchronized into the other, both pointers clear together, the write
       side holds its pointer for three cycles after announcing its reset,
       and neither side moves until both are out of reset. The frame in
       progress ends with an abort mark (specification 4.2 and 4.6).
     - Bench runs ``test=reset_core`` and ``test=reset_rx``: no stale or
       repeated data leaves the block and STATUS shows no overflow or
       underflow.
   * - R2
     - ``rx_rst2_n`` asserted in mid-frame: the merge waits for stream 2
       forever, the other deskew buffers fill, the AXI frame never gets
       ``tlast`` and later frames queue behind it.
     - High
     - The partition ends the frame with an abort mark on a reset or a loss
       of input. The merge closes the frame with ``tlast`` and the
       frame-error bit on an abort or a 320-cycle timeout, then discards each
       stream's words up to its own end mark (specification 4.6 and 5.2).
     - Bench run ``test=reset_rx``: the cut frame ends with ``tlast`` and the
       frame-error bit, and the next frame is delivered intact.
   * - R3
     - Stream A lags stream B by exactly 64 symbols, ends its sync word in
       lane 3 against lane 0 and needs 12 iterations on its first codeword:
       the start-of-frame gap at the top is about 46 cycles against a window
       of 44.
     - High
     - Realignment on the signaling pulses, which come before decoding, with
       a window of 64 core cycles against a worst case of about 27
       (specification 5.1).
     - Bench run ``test=skew64`` with opposite offsets of 300 ppm.
   * - R4
     - A ``dec_*`` beat needs 64 data bits plus marks and an AXI beat 75
       bits, so neither fits a 64-bit SRAM word and frame boundaries are
       lost.
     - Medium
     - Flop queues of frame marks beside each deskew buffer and of frame ends
       beside the output FIFO, sized from the shortest burst
       (specification 5.2 and 5.3).
     - Bench runs ``test=backpressure`` (a frame cut short) and
       ``test=lengths`` (back-to-back short frames).
   * - R5
     - A 61-byte frame over four streams: the top cannot set ``tkeep`` of the
       last word or find the FCS, so the CRC runs over padding.
     - Medium
     - The partition passes the signaling word (length and rate) on
       ``sig_word`` and the packer emits exactly the stream's share of words
       (specification 2.5, 2.6 and 4.4).
     - Bench run ``test=lengths``: lengths ending on every byte position.
   * - R6
     - With ``scan_en`` held at 1, OpenSTA passes no edge through the clock
       gates, so the flow never repairs shift hold into gated registers.
     - High
     - The flow's SDC leaves ``scan_en`` free; case analysis on it stays in
       the sign-off shift-mode SDCs.
     - Shift-mode hold at FF in the full sign-off runs (partition
       ``stream_signoff_05`` +7.9 ps, top ``top_signoff_06e`` +12.2 ps), and
       the scan shift simulation through every chain of both final
       databases (``make own-checks``, passes at both levels).
   * - R7
     - The top has no register on ``rx_clkN``, so the partition's internal
       insertion counts against ``phy_phase_req``, which meets only below
       about 227 ps of insertion at SS; at FF the same insertion becomes a
       hold requirement on ``phy_sample``.
     - High
     - The partition keeps ``rx_clk`` insertion near 150 ps, times its PHY
       ports from the ``rx_clk`` pin with the top's buffer delays added, and
       adds hold delay on the inputs.
     - The partition's full sign-off run times its PHY ports from the
       ``rx_clk`` pin and passes (``stream_signoff_05``). The top's full
       sign-off run passes its PHY ports (``top_signoff_06e``). The flat
       timing script on run 6 passes every PHY port at SS and FF (its only
       misses are ``scan_in`` paths in func mode); rx_clk insertion across
       the hierarchy 69.1 ps at SS.
   * - R8
     - 14,000 cells at 0.16 um2 need 4,150 um2 at 54%, and the plan's 3,400
       um2 starts at 66%.
     - Medium
     - The top logic region is sized from the synthesized area at 54%, plus
       the mark queues.
     - The CI floorplan check, which holds the placed top logic region to
       54% at the start.
   * - R9
     - A 70 um partition with 10 um channels gives an 80 um pitch, off the
       0.048 um M5 track grid for two of the four copies.
     - Low
     - Partition width and pitch are multiples of 1.728 um.
     - The CI floorplan check of the copies' origins against the grid.
   * - R10
     - The plan cited the OFDM section of the 60 GHz paper for the burst
       format.
     - Low
     - The specification cites Section III.B and Table 5.
     - The specification's citations (Section 1).

2. Second review
================

A second review of the plan and the requirements, again by reading only,
gave the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Stream 2 reports a bad signaling field for frame k. If it then sends
       no mark, the top's discard for frame k consumes stream 2's words of
       frame k+1, and every later frame is lost in turn.
     - High
     - Exactly one end mark follows each valid signaling word and none
       follows an invalid one; the top discards only from streams that still
       owe the dropped frame's mark (specification 4.3, 4.6 and 5.1).
     - Bench run ``test=errors``: only the frame with the bad field is lost.
   * - S2
     - A 1,000-byte frame with only streams 1 and 3 enabled: the partitions
       know neither N nor their position, so a packer that assumes four
       streams emits too few or too many words.
     - High
     - Configuration ports ``cfg_num_streams`` and ``cfg_position``, derived
       in the top from the enable mask, which is held during a frame
       (specification 2.6 and 5.1).
     - Bench run ``test=mask``.
   * - S3
     - A frame is aborted after its latest word has left the FIFO with
       ``tlast`` low, or arrives while the FIFO is full: there is no word to
       carry ``tlast``, and the MAC sees two frames joined.
     - High
     - One FIFO word and one end-queue entry are reserved for each accepted
       frame, a cut frame is closed with a ``tkeep`` 0, ``tlast`` transfer,
       and a frame without room to start is dropped and counted
       (specification 5.3).
     - Bench runs ``test=backpressure`` and ``test=reset_rx``.
   * - S4
     - ``phy_phase_req`` had a budget but no meaning, encoding or source.
     - Medium
     - Encoding, duration, spacing and a core to ``rx_clk`` handshake from
       the PHASE register (specification 4.7).
     - Every bench run checks the encoding and the 8-cycle duration of each
       ``phyN_phase_req``; ``test=errors`` issues requests on every stream
       through PHASE, including one while busy.
   * - S5
     - ``core_rst_n`` alone returns the core's configuration copy to reset
       while the APB copy still reads enabled, and ``apb_rst_n`` alone can
       later send cleared enables with an unrelated write.
     - High
     - The only configuration copy lives in ``core_clk`` and is reset only by
       ``core_rst_n``; APB reaches it through a handshake, and an access
       during core reset completes with ``apb_pslverr`` (interface 4).
     - Bench runs ``test=reset_core`` and ``test=reset_apb``.
   * - S6
     - The top's IR-drop run loads only its own cells and the SRAMs, while
       the partitions' current also flows through the top's grid.
     - Medium
     - Each partition instance is loaded in the top's IR run with the power
       measured for it under the sustained workload. The sign-off command
       does this for a hardened block by default, from the partition's own
       full run.
     - The top's full sign-off run (ir), which loaded each partition with
       the 5.675 mW of the partition's own run and fed the grid from the
       bumps: 1.46% against 1.5% (run ``top_signoff_06e``,
       ``runs/top_backend.rst`` Section 9).

3. Findings from verification
=============================

Cases that the testbench found after the reviews are kept in the same form
below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - ``rx_clk0`` stops in mid-frame with the write pointer at 12, and
       ``core_rst_n`` is asserted and released while it is stopped. The read
       side's reset announcement is over before the write side can see it,
       so the write pointer is never cleared. The read side leaves reset
       with its pointer at 0 against the old write pointer, takes 12 stale
       groups (some of them twice) into frame sync and sets the sticky
       underflow flag. With the pointer at 8 or less the stale groups pass
       unflagged.
     - Medium
     - The read side keeps announcing its reset until the write side
       answers with its own announcement, which it gives only once it has
       cleared its pointer, and holds until that ends. With the clock
       stopped the read side stays idle, and both sides restart empty when
       the clock returns (specification Section 4.8, commit 7777a2f).
     - Bench run ``test=reset_core``, frame 3: ``rx_clk0`` and ``rx_clk2``
       stop with their write pointers at 12 and 5, the frame must be closed
       with ``tlast`` and the frame-error bit, STATUS must show no overflow
       or underflow after the restart and at the end, and frame 4 must be
       delivered intact. The run failed on the underflow bit of stream 0
       before the fix and passes with it at both levels.
   * - V2
     - The scan input of partition 0 is fed from the east edge over 250 um
       of the top on one repeater and sees a 669 ps edge. The partition's
       view had written its arcs for a step edge, so the top's sign-off
       passed the path while flat timing failed it by 50.9 ps (run 6). Of
       the 164 data input pins of the four copies, 123 saw more than 50 ps.
     - High
     - The views give every data input pin a max_transition of 50 ps and
       write their setup arcs at that edge. The top plans the scan inputs'
       repeaters along the east margin and the band north of the
       partitions, and buffers every partition input pin whose edge is over
       35 ps at placement and at global route.
     - Own checks ``flat_timing`` and ``view_timing`` in ``make signoff``:
       flat timing at SS and FF in both modes, the views' slew bounds and
       clock transitions, and the top timed through the views against flat
       timing by pin group, within 2% of the period (``runs/top_backend.rst``
       Sections 11 and 12). The views' clock-to-output tables, clock pins
       and reset arcs were corrected so that the groups agree (Section
       11.1). The results of the clean run at commit c602ccf are in
       ``runs/clean_run_2.rst``.
