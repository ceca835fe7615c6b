.. ==========================================================================
.. coverage.rst
.. Run record: line and branch coverage of both levels
.. ==========================================================================

=================================================
Run record: line and branch coverage, both levels
=================================================

1. Runs
=======

The sign-off command's coverage check counts the lines and branches of the
RTL that the twelve bench runs reach, with the instances of a module counted
as one, and wants 90% of each. Both levels were run with the commands below.
The partition is measured in place, as ``dut.u_stream0`` of the top's bench,
so its four instances add up.

.. code-block:: text

   signoff run signoff/bbrx_stream.toml --only design,bench,coverage -j 3 --out build/cov/bbrx_stream
   signoff run signoff/bbrx_top.toml    --only design,bench,coverage -j 3 --out build/cov/bbrx_top

The first run, on the testbench that counts AXI4-Stream transfers only after
the core reset has acted, already passed at both levels (98.1% of lines and
95.5% of branches in the partition, 97.9% and 96.9% at the top). The misses
in ``coverage/uncovered.txt`` are listed below. Six were reached with new
stimulus (Section 2), three are switched off by the decoder's row count
(Section 3) and four stay open (Section 4).

==============================  =================================  ============
Miss                            Branch                             Outcome
==============================  =================================  ============
``bbrx_elastic_buffer.sv:103``  Overflow flag set                  new stimulus
``bbrx_frame_sync.sv:221``      Abort in the signaling field       new stimulus
``bbrx_frame_sync.sv:411``      Iteration limit 0 or over 12       new stimulus
``bbrx_apb_regs.sv:124``        Core reset during an access        new stimulus
``bbrx_deskew_lane.sv:108``     End mark before acceptance         new stimulus
``bbrx_deskew_lane.sv:115``     End mark before a drop             new stimulus
``bbrx_ldpc_decoder.sv:70``     Next layer configuration           excluded
``bbrx_ldpc_decoder.sv:255``    Layer that is not the last         excluded
``bbrx_ldpc_decoder.sv:258``    Clean layer without finishing      excluded
``bbrx_elastic_buffer.sv:186``  Underflow flag set                 open
``bbrx_frame_sync.sv:236``      Fourth group in the check cycle    open
``bbrx_deskew_lane.sv:129``     Word dropped at a deskew buffer    open
``bbrx_apb_regs.sv:346``        Carry into a counter's upper half  open
==============================  =================================  ============

2. New stimulus
===============

The bench already has twelve runs, the most that the sign-off command takes,
so the new cases were added to existing runs. Each keeps its earlier
stimulus and checks. The table below lists them with the result that the
specification and the interface description call for.

==============  ===============================================  ================================================
Run             Stimulus                                         Expected result, checked by the bench
==============  ===============================================  ================================================
reset_rx        after the last frame, core_clk held low for      STATUS shows overflow on every stream and no
                40 ns while every rx_clk runs, then an rx        underflow, IRQ_STATUS bits 11:8 are set, the
                reset of streams 0 and 1                         resets clear the flags of streams 0 and 1 only,
                                                                 and the interrupt bits stay until cleared
reset_apb       frame 2: rx reset of stream 3 halfway through    stream 3 reports no word and stream 1 ends its
                its signaling field, and of stream 1 14 lines    frame with an abort mark, the frame is dropped
                after its own                                    whole with no transfer, FRAMES_DROPPED counts it
skew64          frame 1: rx reset of stream 0 14 lines after     stream 0 gives its abort mark before stream 1
                its signaling field                              reports; the frame is accepted and closed at
                                                                 once with the frame-error bit
errors          a core reset asserted in the access phase of a   the write completes with pslverr, and THRESHOLD
                write to THRESHOLD                               reads its reset value afterwards
decoder         ITER_LIMIT programmed as 0 before the first      every codeword decodes as with a limit of 12
                frame and as 15 after the limit-11 frame
==============  ===============================================  ================================================

Each new check was seen to fail once on a copy of the bench with a wrong
input. With the core clock not stopped the overflow check reported
``STATUS 00001000 after the core clock stopped``. With the core reset moved
after the access the bench reported ``write cut by a core reset completed
without pslverr``. With ITER_LIMIT programmed as 1 instead of 0 the decoder
run failed on the words of frame 0. With frame 2 of reset_apb expected whole
the run timed out on it.

The reset 14 lines after the signaling field was placed by a sweep on the
skew64 run. At 3 lines or less the reset is seen before the stream's last
signaling group, the stream reports no word and the frame is dropped. From 6
to 22 lines the abort mark comes before acceptance. At 26 lines it comes
after, and the frame is closed in the ordinary way.

3. Exclusions
=============

Three branches of the decoder are switched off by its row count, which the
coverage count does not see. They are excluded in both configurations with
the reasons below.

==========================  ==================================================================
Branch                      Reason
==========================  ==================================================================
``next_config``, line 70    The function runs on constants only. With one layer per rate,
                            configuration 0 returns at the first test and configuration 1 at
                            this one, so the step to k + 1 is never taken.
``last_layer``, line 255    With one layer per rate the one select bit that is set while the
                            decoder runs is always a last layer.
``clean``, line 258         With one layer per rate success needs only a clean current layer
                            (``clean_run`` stays 0), so a clean running cycle always finishes.
==========================  ==================================================================

4. Still uncovered
==================

Four branches are left uncovered. Each can be reached by some input, so
none is excluded.

- Underflow in the elastic buffer needs incoherent pointers. Both reset
  handshakes keep the pointers coherent while both clocks run. A core reset
  while an rx_clk is stopped would leave the write pointer uncleared, but
  whether the read side then sees more than eight entries depends on where
  the write pointer stopped, which the bench cannot know. Run
  ``reset_core`` now places the stop from the RTL simulation and reaches
  the flag, and fails there (Section 8).
- The fourth group after an invalid signaling word in the very cycle of the
  check needs four groups in four core cycles. With the bench's 0.868 ns
  core clock that happens only for an rx_clk more than 64 ppm fast and at a
  phase within about 1 ps.
- A word dropped at the deskew buffer needs a word before the frame's
  acceptance, which a conforming partition never gives, or a full deskew
  buffer of 128 words. The merge does not let one build up, because it
  closes a frame after 320 cycles without a word and cuts it when the output
  FIFO is full. No proof of this was made.
- The carry into the upper half of a frame counter comes after 65,535 frame
  events, far beyond a short run.

5. Figures
==========

The table below gives the figures of the first run and of the final run,
each from ``report.json`` of its run folder.

=============  ===============  ===============  ===============  ===============
Level          Lines before     Lines after      Branches before  Branches after
=============  ===============  ===============  ===============  ===============
bbrx_stream    98.124%          99.241%          95.531%          98.851%
               (523 of 533)     (523 of 527)     (171 of 179)     (172 of 174)
bbrx_top       97.935%          99.278%          96.934%          99.045%
               (1091 of 1114)   (1100 of 1108)   (411 of 424)     (415 of 419)
=============  ===============  ===============  ===============  ===============

With the new stimulus and before the exclusions the partition stood at
98.874% of lines and 97.207% of branches, and the top at 99.102% and
98.349%. The bench's simulation time over the twelve runs (figure
``rtl_simulation_s``) was 19.1 s in the first run and 16.5 to 18.8 s in the
later ones. The machine was shared, so these times vary by some seconds.

6. CI
=====

The targets ``ci-function-stream`` and ``ci-function-top`` now run
``--only lock,design,bench,coverage,mutants``. Their commands were run side
by side with -j 4 each and an output folder of their own, while OpenROAD
runs with 12 threads in all shared the machine.

The table below gives the times with coverage, and those of the same
commands without it (``--only lock,design,bench,mutants``), run about an
hour later on a similar load.

==============  ==========  ======  ========  ========  =====================
Level           Total       Bench   Coverage  Mutants   Total without coverage
==============  ==========  ======  ========  ========  =====================
bbrx_stream     683 s       270 s   302 s     681 s     521 s
bbrx_top        1235 s      169 s   241 s     1232 s    1141 s
==============  ==========  ======  ========  ========  =====================

Every run passed. The groups run in parallel, so the total follows the
mutant group, and coverage added about 2.7 minutes to the partition's target
and 1.6 minutes to the top's on this load. The top's target took 20.6
minutes with coverage and 19.0 without, so on this machine it alone uses
the 20 minutes that CI aims at. The same machine ran the top's bench group
in 169 s in one run and in 531 s in another, so these times are those of a
shared machine and not of the CI runner.

7. Mutants
==========

7.1 Survivors of the first run
------------------------------

The mutant check was run at the end of the coverage work on that bench, with
the commands below.

.. code-block:: text

   signoff run signoff/bbrx_stream.toml --only design,bench,mutants -j 3 --out build/cov/mut_stream
   signoff run signoff/bbrx_top.toml    --only design,bench,mutants -j 3 --out build/cov/mut_top

Both levels caught 26 of 30 mutants over all modules (bar 85%, so exactly
the 26 needed) and 18 of 20 in control logic (bar 70%), the same survivors
as in the CI run. They are listed below.

=============  ========  ==========================================================================
Level          Mutant    Change, as the mutant list gives it
=============  ========  ==========================================================================
bbrx_stream    20        ``bbrx_frame_sync.sv:379``: ``sig_error`` stuck at 0 in
                         ``sig_error <= !check_ok``
bbrx_stream    23        ``bbrx_out_packer.sv:163``: ``fill != 3'd0`` stuck at 1 (``word_fail``)
bbrx_stream    31        ``bbrx_cw_assembler.sv:71``: ``write_bank`` stuck at 0 in the enable of
                         bank 0, group 45
bbrx_stream    36        ``bbrx_ldpc_decoder.sv:157``: vote comparison inverted
bbrx_stream    91        ``bbrx_out_packer.sv:148``: ``frame_open`` stuck at 1 in ``accept``
bbrx_stream    96        ``bbrx_frame_sync.sv:222``: ``sig_group[7]`` stuck at 1 in
                         ``state <= SEARCH``
bbrx_top       13        ``bbrx_stream_ctrl.sv:91``: reset of stream 1's ``phase_toggle`` stuck
                         inactive
bbrx_top       21, 29    ``bbrx_ldpc_decoder.sv:151``: one vote count bit of streams 2 and 1
bbrx_top       27        ``bbrx_ldpc_decoder.sv:157``: bit 0 of ``DEGREE`` inverted in stream 0
bbrx_top       101       ``bbrx_apb_regs.sv:343``: ``frame_event[2]`` stuck at 1 for the upper
                         half of CRC_ERRORS
bbrx_top       110       ``bbrx_phy_capture.sv:63``: ``toggle_seen`` of stream 3 stuck at 0
=============  ========  ==========================================================================

7.2 New checks
--------------

Each survivor was traced through the RTL to the ports of the level and then
to what the specification lets the bench see. Four of them break a
specified behaviour, and the bench now checks it in an existing run. The
table below gives the mutant, the behaviour it breaks and the new check.

=================  ==============================================  ==================================================
Mutant             Behaviour broken                                New check, run
=================  ==============================================  ==================================================
stream 36          Bit 515 (rate 1/2, block column 12, two         decoder: two last rate-1/2 frames of copies of
                   checks) never flips, so a single error there    clean codeword 0 with a few errors each, decoded
                   is not corrected                                with ITER_LIMIT = 2. Copies that the reference
                                                                   model corrects in two layer cycles must decode
                                                                   without a CW_FAIL count or frame error. Three
                                                                   copies carry an error on bit 515.
top 21             Bit 390 of stream 2 adds one to its count       decoder, first new frame: stream 2's copy has an
                   when its row-1 and row-2 checks agree, so with  error on bit 13, which the reference model
                   only its row-5 check unsatisfied it flips       corrects in two layer cycles and the mutant in
                   wrongly and needs a third layer cycle           three
top 29             Bit 266 of stream 1 sees its row-4 check        decoder, first new frame: stream 1's copy has
                   inverted, so it misses a vote of 3 of 4 and     errors on bits 7 and 63, corrected in two layer
                   wrongly takes a vote of 2 of 4                  cycles by the reference model
top 110            Stream 3 acknowledges every second phase        errors: stream 3's second request is caught on
                   request as it starts, so ``sts_phase_busy``     its pins and rx_clk3 is stopped for 400 ns.
                   clears while the request is still on the        PHASE must show stream 3 busy, a PHASE write
                   pins                                            meanwhile must be ignored, and PHASE reads 0 once
                                                                   the request has ended
=================  ==============================================  ==================================================

The error patterns were found with a short script, not kept in the
repository, that applies the decoding rule of the specification (Section 3,
R = 8) with each mutant's change on its bit. The reference model's own
decoder (``ldpc.decoder("1/2", 8).decode``) was then run on each pattern at
limits 2 and 12. The table below gives the copies and their results.

======  ==============  ======================  ===========================  ============
Copy    Errors (bits)   Model, limit 2          Streams, first / second      Expected
                                                new frame
======  ==============  ======================  ===========================  ============
0       515             success, 2 cycles       0, 3 / 1                     decodes
1       7, 63           success, 2 cycles       1 / 2                        decodes
2       13              success, 2 cycles       2 / 3                        decodes
3       266, 517        failure, 2 cycles,      none / 0                     fails
                        decisions all right
======  ==============  ======================  ===========================  ============

Copy 3 needs a third, clean layer cycle to succeed (3 cycles at limit 12),
so at a limit of 2 it must fail although its decisions are already right.
Every copy therefore delivers the words of codeword 0 from ``info.hex``, and
the second new frame carries the frame-error bit and one more CW_FAIL0
count. The two frames add 40 transfers to the decoder run (548 in 23
frames), and ``MAX_LINES`` of the bench went from 16,384 to 17,408 lines to
hold the longer PHY files (16,708 lines).

A first version of the bench had only the first new frame. Its re-run of
the top's mutants caught 21, 29 and 110 but lost mutant 11, which inverts
bit 3 of the upper half of CRC_ERRORS at each count. That mutant is caught
only by a run that ends with an odd CRC_ERRORS count, and the one new frame
had made the decoder run's count even (22). With the second frame it is 23
again. This catch rests on a parity and is weak.

Each new check was seen to fail on the mutant that it answers, with the
bench built on the mutated design of the check and run alone through its
``+signoff_mutant`` number, and in the final mutant runs (Section 7.4).
The final runs reported, for example, ``frame 21 transfer 19: got ...
tuser 11, expected ... tuser 01`` and ``CW_FAIL2 reads 0000000a, expected
00000009`` for top mutant 21, ``PHASE while stream 3 holds its request with
rx_clk3 stopped reads 00000000, expected 00000008`` for top mutant 110 and
``CRC_ERRORS reads 00080017, expected 00000017`` for top mutant 11. The
expectation for copy 3 was seen to fail once on a copy of the bench that
expected it to decode, with ``frame 22 transfer 19: got ... tuser 11,
expected ... tuser 01`` and ``CW_FAIL0 reads 00000009, expected
00000008``.

7.3 Survivors that no bench output can show
-------------------------------------------

The other eight survivors change nothing that the specification defines at
the top's ports, or change it only after a count that no short run reaches.
No proof was run for any of them except the exhaustive check named for top
mutant 27. The reasoning for each is given below.

Stream mutant 20 turns ``sig_error`` into a pulse: it is written as usual
when ``check_done`` is set and is 0 in every other cycle, where it used to
hold. ``sig_valid`` is registered from the same ``check_done``, so in every
cycle with ``sig_valid`` = 1 both versions give the same ``sig_error``. The
port is defined only with ``sig_valid`` (interface, Section 2), and the top
reads it only as ``sig_valid & sig_error`` (``sig_fail`` of the register
file) and through ``sig_take`` of the deskew lane, which also needs
``sig_valid``. The partition's port changes between pulses, but the top's
outputs cannot.

Stream mutant 23 adds the fail mark of the held bytes to a word that starts
with an empty hold (``fill`` = 0). ``hold_fail`` is cleared at ``frm_start``
and is set only by a chunk of a failed codeword in the same frame, which has
already marked its own word with ``dec_cw_fail``. The mutant therefore only
adds ``dec_cw_fail`` to later words of a frame in which the same stream has
already delivered a marked word. The top keeps one fail flag per frame and
stream (``frame_cw_fail`` of the deskew lane) and turns it into the frame's
frame-error bit, so no top output changes.

Stream mutant 31 also writes group 45 into bank 0 while bank 1 is being
filled. Bank 0 is then the bank under decode, but the decoder reads it only
in the load cycle and while it runs, at most 12 layer cycles, since the
iteration limit is forced to 12 when it is 0 or above 12. Group 45 of the
next codeword comes at least 45 groups, and so 45 cycles, after the swap.
Bank 0 is written again in full, groups 0 to 83 without an abort between
them, before it is swapped in once more. The extra write is therefore never
read.

Stream mutant 91 lets the packer accept chunks outside a frame. The only
chunks that come then are the padding chunks of a frame's last codeword,
after its ``dec_eof`` word, because an abort mark waits until no codeword is
pending or in a chunk walk. Those chunks can give words with ``dec_valid``
and no mark, within eight cycles of ``dec_eof``. By then the deskew lane is
back in its idle state, where it ignores ``dec_valid``, and the next
signaling word is more than 2,000 symbols away. ``frm_start`` clears
``fill``, ``hold_fail`` and ``word_number`` for the next frame. The
partition's port shows the extra words, but the top's outputs cannot.

Stream mutant 96 sets bit 7 of ``sig_group`` when the signaling field ends
in a reset or a gap. ``sig_group`` reaches the outputs only through
``held_group`` and the chip registers, which count only with
``chip_valid``. ``held_chip`` is 0 in the cycle of that exit and while the
state is not SIGNAL, and the next ``sync_take`` clears ``sig_group`` one
cycle before the state returns to SIGNAL. No chip is taken with the changed
value, so no output of the partition changes.

Top mutant 13 keeps stream 1's ``phase_toggle`` through a core reset. The
core reset clears ``phase_code`` in both versions, so the rx side either
sees no toggle, or sees one with code 00, which it acknowledges without a
request. The PHY pins therefore carry the same requests. ``sts_phase_busy``
differs only until that acknowledgement has come back, about three rx_clk
and four core_clk cycles (about 7 ns) after the reset acts, and
``core_rst_n`` must be held for three apb_clk cycles (30 ns), during which
PHASE cannot be read. With rx_clk1 stopped over the core reset the
difference lasts until the clock returns, but then which version reads
busy depends on the handshake's phase before the reset, and the
specification defines the busy bit in neither case. No specified output
separates the two, so no check was added.

Top mutant 27 turns the compared ``DEGREE`` of one vote bit from 4 into 5.
The other side of the comparison is ``2 * count``, which is even, and
``2 * count > 4`` equals ``2 * count > 5`` for every value. An exhaustive
check of the 16 values of the 4-bit count ran in Python and agreed. The
mutant changes no output.

Top mutant 101 lets the upper half of CRC_ERRORS count in every cycle while
the lower half is full, instead of only with a CRC-error frame.
``frame_low_full[2]`` is set only by the 65,535th CRC-error frame after a
core reset. Bursts are at least 800 core cycles apart, so that takes over
45 ms of simulated time. The bench simulates 5 to 11 us a second, so one
such run would take over an hour, against 40 s for all twelve runs. This
is the long counter that no short test reaches.

7.4 Figures
-----------

The final bench was run at both levels with the commands below, one after
the other on a shared machine. Each run holds the mutant and the coverage
check together, so both are judged on the same build of the bench.

.. code-block:: text

   signoff run signoff/bbrx_stream.toml --only design,bench,coverage,mutants -j 3 --out build/mut/bbrx_stream
   signoff run signoff/bbrx_top.toml    --only design,bench,coverage,mutants -j 3 --out build/mut/bbrx_top

Both gave SIGNOFF PARTIAL with every group that ran passed. The table below
gives the mutant counts against the first run, each from ``report.json`` of
its run folder.

=============  ===============  ===============  ===============  ===============
Level          All, before      All, after       Control, before  Control, after
=============  ===============  ===============  ===============  ===============
bbrx_stream    26 of 30         27 of 30         18 of 20         18 of 20
bbrx_top       26 of 30         28 of 30         18 of 20         19 of 20
=============  ===============  ===============  ===============  ===============

The survivors are now stream mutants 20, 23, 31, 91 and 96 and top mutants
13, 27 and 101 (Section 7.3). Line and branch coverage did not move: 99.241%
(523 of 527) and 98.851% (172 of 174) in the partition, 99.278% (1100 of
1108) and 99.045% (415 of 419) at the top.

The table below gives the group times of the two runs. The machine was
shared, so they vary by minutes between runs of the same bench.

=============  =======  ========  ========  ===============
Level          Bench    Coverage  Mutants   rtl_simulation_s
=============  =======  ========  ========  ===============
bbrx_stream    152 s    256 s     598 s     17.4 s
bbrx_top       412 s    464 s     1177 s    15.3 s
=============  =======  ========  ========  ===============

The decoder run now ends at 23 us of simulated time instead of 22 us. The
first version of the bench, with one new frame, was also run with
``--only design,bench,mutants`` at both levels. It gave 27 of 30 and 18 of
20 in the partition, and 27 of 30 (mutant 11 lost, Section 7.2) and 19 of
20 at the top.

8. Clock stops and the search restart
=====================================

8.1 Stimulus
------------

Two kinds of case were added to existing runs, since the bench already has
the twelve runs that the sign-off command takes. The first stops an
``rx_clk`` in mid-frame, alone or over a reset of either domain
(specification Section 4.8). The second tests where the search starts again
after an invalid signaling word (specification Section 4.3). The ``resets``
case went from three to five frames of 2,000 bytes for the first, so
``reset_apb`` and ``backpressure`` also run two more whole frames. The
``errors`` case got two frames of 300 bytes for the second.

The bench now models a stopped ``rx_clk`` as a PHY that has lost lock: the
lines of the cycles that the clock misses are lost. Before, the file paused
with the clock, so a stream came back late by the length of the stop and
could not be realigned with the others. The two earlier stops keep their
results: stream 1's 150 ns in ``reset_rx`` and stream 3's 400 ns in
``errors``, which falls before the first frame.

The table below gives the new stimulus and what the bench checks.

=============  ===============================================  ================================================
Run, frame     Stimulus                                         Expected result, checked by the bench
=============  ===============================================  ================================================
reset_core, 3  rx_clk0 and rx_clk2 stop 279 and 286 lines into  the frame is closed with a tkeep 0, tlast
               the payload, with their write pointers at 12     transfer and the frame-error bit, STATUS shows
               and 5. After the closing transfer, core_rst_n    no overflow or underflow after the restart and
               is held for 4 apb_clk cycles. Both clocks run    at the end, frame 4 is delivered intact and
               again 40 core cycles after its release           nothing else leaves the block
reset_rx, 2    rx_clk1 stops for 150 ns with no reset, as       the frame is closed with the frame-error bit,
               before. rx_clk0 stops 576 lines into the         frames 3 and 4 are delivered intact, and STATUS
               payload, rx_rst0_n is asserted 100 ns into the   shows no overflow or underflow
               stop, the clock runs again after 300 ns and the
               reset is released 20 rx_clk cycles later
errors, 5      stream 0 receives a lone preamble whose          stream 0 reports an invalid word and skips the
               signaling field ends 16 symbols before the       frame's sync word, so the frame is dropped whole
               frame's sync word does                           and counted (FRAMES_DROPPED 2), IRQ_STATUS bit 4
errors, 6      as frame 5, 20 symbols before                    the frame is delivered intact
=============  ===============================================  ================================================

The write pointers of ``reset_core`` were read from the RTL simulation at
seed 1 and placed by moving the stop lines. The bench cannot see them at the
ports. A pointer of 9 to 15 makes the read side see more than eight entries,
which is the only case that the RTL flags. At 8 or less the stale groups pass
into frame sync without any sign at the ports, which is why the run stops two
streams.

In frames 5 and 6 of ``errors`` the sync word ends 16 and 20 symbols after
the lone preamble's signaling field, in the same lane. That is the last group
that the search skips and the first group that it searches, so an RTL that
skips three groups delivers frame 5 and one that skips five drops frame 6.
Both streams' words are ordinary otherwise, and stream 0 is the partition's
measured instance.

8.2 Results
-----------

The bench groups of both levels were run on commit 0b686b8 and again on
commit 718a5e5 with the commands below, each with its own output folder
(``dev_top_a`` and ``dev_stream_a`` for the first).

.. code-block:: text

   signoff run signoff/bbrx_stream.toml --only lock,design,bench -j 3 --out build/final_stream
   signoff run signoff/bbrx_top.toml    --only lock,design,bench -j 3 --out build/final_top

Both gave the same results. Every run passes but ``reset_core``, which
fails on the RTL at both levels, and each level ends in SIGNOFF PARTIAL with
its bench group OPEN on that run's pending row.
The cut frame and frame 4 are right. The first wrong output is the underflow
bit of stream 0, read after both clocks run again, and the flag stays to the
end of the run:

.. code-block:: text

   8445.6 ns rx_clk0 stopped at line 6565
   8455.1 ns rx_clk2 stopped at line 6574
   8519.9 ns frame 3 closed early after 92 of 250 transfers
   8591.9 ns rx_clk0 restarts at line 6692, 126 cycles lost
   8592.6 ns rx_clk2 restarts at line 6693, 118 cycles lost
   9356.7 ns ERROR STATUS 00001100 after rx_clk0 and rx_clk2 ran again, expected no overflow or underflow
   13246.7 ns ERROR STATUS shows elastic-buffer underflow on streams 0001

The cause is in ``rtl/bbrx_elastic_buffer.sv``. The read side's reset
announcement ends 15 cycles after its reset, and the write side can see it
only through a synchronizer on ``rx_clk``. With the clock stopped the write
pointer is never cleared, and the read side leaves reset with its pointer at
0 against the old write pointer (design review V1). The run stays in the
bench as a listed miss (``signoff/pending``). Part of the bench runs before
and after is compared below.

=============  ==============================  ==============================
Level          Before                          After (final_top, final_stream)
=============  ==============================  ==============================
bbrx_top       12 of 12 runs pass, 20.8 s      11 of 12 runs pass, 23.1 s
bbrx_stream    12 of 12 runs pass, 17.4 s      11 of 12 runs pass, 18.5 s
               (Section 7.4)
=============  ==============================  ==============================

The times are the figure ``rtl_simulation_s`` of each run, on a shared
machine. The top's before column is a bench run of commit 8cdc679
(``base_top``) on the same day, the partition's is the run of Section 7.4.
The first runs after the change gave 24.7 s and 22.2 s. The workload run
measured 20,745 Mb/s in every run, as before.

Each new check was seen to fail once. The underflow check fails on the RTL
itself, as above. With the old model's expectation for the ``errors`` case
(Section 8.3) the bench fails on frame 5. With the lines of a stopped clock
paused instead of lost, ``reset_rx`` times out on frame 3 and reads
``FRAMES_DROPPED reads 00000006, expected 00000000``, because stream 0 comes
back 259 lines late.

8.3 The model before the fix
----------------------------

The reference model restarted the search at the first symbol after an
invalid signaling field, where the specification and the RTL skip four
groups. It now restarts with the windows that end in the fifth group after
the one that holds the last signaling symbol. Its first searched window after
a reset now ends in the 17th group instead of the 16th, which moves no case.

The old model's expectation was shown to fail in two ways. The generator
with the old ``model/receiver.py`` (commit 8cdc679) refuses the ``errors``
case, because stream 0 then finds the sync word of frame 5 at symbol 30352:

.. code-block:: text

   AssertionError: errors: stream 0 syncs at [3168, 8336, 15520, 20352, 25520, 29312, 30352, 34476, 35520],
   sent [3168, 8336, 15520, 20352, 25520, 29312, 34476, 35520]

The old receiver and the merge were also run on the committed PHY files of
the case. They expect 408 transfers in 6 frames and 1 drop, against 370
transfers in 5 frames and 2 drops from the new model. The bench, built on
the RTL and run with those expectations in a scratch copy of
``tests/cases``, fails on the first transfer of frame 5, whose place frame 6
takes:

.. code-block:: text

   18782.2 ns ERROR frame 4 transfer 0: got tdata db061a46d932e732 tkeep ff tlast 0 tuser 00,
   expected tdata d9a654f7519df13a tkeep ff tlast 0 tuser 00

With the new model's expectation the ``errors`` run passes at both levels.
``make model-check`` and ``make cases-check`` pass.

8.4 Coverage and mutants
------------------------

The coverage and mutant checks need every run to pass, the mutant check
with no mutant on, so both stop with an error while ``reset_core`` fails.
They are listed in ``signoff/pending`` with the gate-level runs of
``reset_core``.

To see whether the new stimulus keeps the bars, both checks were run on a
scratch copy of commit 770fb29 whose only change stops rx_clk0 eight lines
earlier in ``reset_core``, with its write pointer at 4. That run passes on
the RTL, and the copy's pending rows for ``reset_core`` then fail as
expected. The commands were the following, from the copy's root.

.. code-block:: text

   signoff run signoff/bbrx_stream.toml --only lock,design,bench,coverage,mutants -j 3 --out build/cm_stream
   signoff run signoff/bbrx_top.toml    --only lock,design,bench,coverage,mutants -j 3 --out build/cm_top

The table below gives the figures against those of Section 7.4.

=============  ==================  ==================  ===============  ===============
Level          Lines               Branches            Mutants, all     Mutants,
                                                                        control
=============  ==================  ==================  ===============  ===============
bbrx_stream    99.241% (523/527),  98.851% (172/174),  27 of 30, as     18 of 20, as
               as before           as before           before           before
bbrx_top       99.278% (1100/      99.045% (415/419),  28 of 30, as     19 of 20, as
               1108), as before    as before           before           before
=============  ==================  ==================  ===============  ===============

The survivors are those of Section 7.4. The underflow branch
(``bbrx_elastic_buffer.sv:186``) stays uncovered in the copy, because its
write pointers stay at 8 or below, and ``bbrx_frame_sync.sv:236`` stays
uncovered too. The copy's bench lacks the check of the AXI4-Stream outputs
during the second core reset, which commit 718a5e5 added afterwards.

9. Not checked
==============

The gate-level runs (``gatesim``) were not run on the new stimulus. The
reasoning of Section 7.3 was not proved by a tool, apart from the
exhaustive check for top mutant 27. The CI targets, which run both levels
side by side with -j 4, were not timed again with the new frames.

The cases of Section 8 were not run on netlists. Stops shorter than the
64-cycle gap, an rx reset pulse that starts and ends while its clock is
stopped, and a core reset that comes before a stop's abort has closed the
frame were not run. The stale groups that a core reset over a stopped clock
leaves with a write pointer of 8 or less reach frame sync without any sign
at the ports, so the bench shows the fault only through the underflow bit
of the other stream.
