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
``+signoff_mutant`` number, and in the final mutant runs (Section 7.3).
The final runs reported, for example, ``frame 21 transfer 19: got ...
tuser 11, expected ... tuser 01`` and ``CW_FAIL2 reads 0000000a, expected
00000009`` for top mutant 21, ``PHASE while stream 3 holds its request with
rx_clk3 stopped reads 00000000, expected 00000008`` for top mutant 110 and
``CRC_ERRORS reads 00080017, expected 00000017`` for top mutant 11. The
expectation for copy 3 was seen to fail once on a copy of the bench that
expected it to decode, with ``frame 22 transfer 19: got ... tuser 11,
expected ... tuser 01`` and ``CW_FAIL0 reads 00000009, expected
00000008``.

7.3 Figures of the second run
-----------------------------

The bench of Section 7.2 was run at both levels with the commands below,
one after the other on a shared machine. Each run holds the mutant and the coverage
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
13, 27 and 101 (Section 7.4). Line and branch coverage did not move: 99.241%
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

7.4 Survivors of the second run
-------------------------------

Each survivor of the second run was traced through the RTL to the ports of
its level. Two of them break a behaviour that the specification defines at
the partition's ports but not at the top's, and a new partition bench
catches them (Section 7.5). Top mutant 101 needs 65,535 CRC-error frames
and is caught by a long bench outside the sign-off runs (Section 7.6). The
other five were run against the original module in an equivalence check
(Section 7.7). The table below gives the outcome of each.

=============  ========  ==================================================  ===================================
Level          Mutant    Change                                              Answer
=============  ========  ==================================================  ===================================
bbrx_stream    20        ``sig_error`` no longer holds between checks        proved equal wherever the
                                                                             interface defines ``sig_error``
bbrx_stream    23        fail mark of the held bytes added to a word that    caught, partition bench
                         starts with an empty hold
bbrx_stream    31        group 45 of bank 0 also written while bank 1        proved equal as the decoder
                         fills                                               reads the banks
bbrx_stream    91        chunks accepted outside a frame                     caught, partition bench
bbrx_stream    96        ``sig_group[7]`` set when the signaling field       proved equal at every port of
                         ends in a reset or a gap                            frame sync
bbrx_top       13        stream 1's ``phase_toggle`` kept through a core     proved equal while ``rx_clk1``
                         reset                                               runs, differs when it stops
bbrx_top       27        ``DEGREE`` of one vote bit 5 instead of 4           proved equal
bbrx_top       101       upper half of CRC_ERRORS counts in every cycle      caught, long counter bench
                         while the lower half is full
=============  ========  ==================================================  ===================================

7.5 Partition bench
-------------------

The top keeps one codeword-fail flag per frame and stream
(``frame_cw_fail`` of the deskew lane) and ignores the partition's words
while the lane is idle, so stream mutants 23 and 91 cannot change a top
output. Both change the partition's ports as the specification defines them
(Section 4.4): each word that holds a bit of a failed codeword carries
``dec_cw_fail``, and the S-th word is the last of the frame.

Mutant 23 marks a word when the hold is empty but still flagged, which
happens after a failed codeword whose last chunk completes a word exactly.
At rate 1/2 a codeword is 42 bytes, so the fourth codeword of a frame is the
first to end on a word boundary. Mutant 91 accepts chunks after the frame's
end mark, which the padding of a last codeword gives.

The bench ``tests/stream/bbrx_stream_tb.sv`` drives the partition alone
from the decoder vectors of ``tests/cases/decoder`` and is an extra bench of
``signoff/bbrx_stream.toml`` (run ``test=packer``). It sends the two frames
below on one stream (N = 1) and checks the data and ``dec_cw_fail`` of every
word, ``dec_sof`` and ``dec_eof``, that no word leaves outside a frame, the
signaling words and the count of decoded and failed codewords.

=======  ======  ======  ====================================  ===================================
Frame    Rate    Bytes   Codewords (decoder vectors)           Marked words
=======  ======  ======  ====================================  ===================================
0        1/2     176     0, 0, 0, 7, 0 (vector 7 fails)        15 to 20 of 0 to 21; word 21 holds
                                                               only bits of the fifth codeword, whose
                                                               other five chunks are padding
1        3/4     32      1                                     none
=======  ======  ======  ====================================  ===================================

The bench passes on the original design in 0.07 s of run time. Built on the
mutated netlist of the sign-off run (``mutants/mutated.v``) and run with
``+signoff_mutant``, and again in the final mutant run (Section 7.8), it
failed on mutant 23 with

.. code-block:: text

   1391.8 ns ERROR frame 0 word 21: got 3aa123ce833faca6 dec_cw_fail 1, expected 3aa123ce833faca6 dec_cw_fail 0

and on mutant 91 with the line below. The mutant's stray words also repeat
the end mark, because ``word_number`` stays at S.

.. code-block:: text

   1392.7 ns ERROR word outside a frame: dec_data 92fcafcb1640f611 dec_cw_fail 0 dec_eof 1, 1 frames closed

Mutants 20, 31 and 96 pass the bench, as Section 7.7 predicts. An extra
bench counts for the mutant check, but not at a release (``signoff help
function``), so at a release mutants 23 and 91 stand as survivors again
unless the top's bench can be given a check that sees them.

7.6 Carry of CRC_ERRORS
-----------------------

Top mutant 101 lets the upper half of CRC_ERRORS count in every cycle while
``frame_low_full[2]`` is set, which only the 65,535th CRC-error frame after
a core reset does. The bench ``tests/counters/bbrx_counter_tb.sv`` (``make
counter-carry``) repeats one burst on stream 0 with only that stream
enabled: a 64-symbol analog training, the digital training, the signaling
field and one clean rate-3/4 codeword (decoder vector 1), which carries a
32-byte frame whose FCS does not match. Every burst gives one frame of four
transfers with the CRC-error bit. The bench reads CRC_ERRORS after frame
65,535, while the next burst is still in its training, and after frame
65,536, and checks FRAMES_OK, FRAMES_DROPPED and FRAME_ERRORS at 0.

A run covers 47 ms of simulated time and takes 61 to 68 minutes, so it is
outside the sign-off's twelve runs of 40 s and outside CI. The other three
rx_clk stop once their resets have acted, which halves its time, and the
bench uses a behavioural clock gate (``tests/models``) in place of the
kit's model, whose UDP latch Verilator evaluates at a third of the speed.
The results are below.

.. code-block:: text

   47052226.7 ns CRC_ERRORS with its lower half full reads 0000ffff after 65535 frames
   47052886.7 ns CRC_ERRORS reads 00010000 after 65536 frames
   47052956.7 ns FRAMES_OK reads 00000000 after 65536 frames
   47053026.7 ns FRAMES_DROPPED reads 00000000 after 65536 frames
   47053096.7 ns FRAME_ERRORS reads 00000000 after 65536 frames
   65536 frames, 0 errors
   COUNTER PASS
   - Verilator: $finish at 47ms; walltime 3633.923 s; speed 12.988 us/s

Built on the mutated netlist and run with ``+signoff_mutant=101`` it
failed with

.. code-block:: text

   47052226.7 ns ERROR CRC_ERRORS with its lower half full reads 005effff after 65535 frames, expected 0000ffff
   47052886.7 ns ERROR CRC_ERRORS reads 033b0000 after 65536 frames, expected 00010000
   COUNTER FAIL

A first pair of runs stopped at frame 65,511 on the bench's own watchdog,
which had been set from the nominal rx_clk period while the bench rounds
each half period to 1 ps. The watchdog now allows 1% more. The sign-off's
mutant check still lists mutant 101 as a survivor, since no run of 40 s
reaches the carry.

7.7 Equivalence runs
--------------------

``make mutant-proofs`` (``formal/run.sh``) writes a copy of each affected
module with the survivor's change (``formal/mutants.sh``) and runs one SBY
job per module (``formal/*.sby``). Each job's miter drives the original
module and the copy from the same inputs, both from a start of zeros, and
asserts that their ports agree. In most runs ABC's signal correspondence
(``scorr``) first merges the registers that both copies share, and PDR
proves what is left; the others are named below. Each job also runs a
control: a mutant of the same module that the bench catches, for which the
same miter must give a counterexample. The clock gates are the behavioural
model of ``tests/models``, and every clock is a signal that the solver
drives in its own steps (``multiclock on``).

The claim of each run is given below.

- Stream mutant 20 (``frame_sync.sby``, task ``stream_20``): every port of
  frame sync agrees, with ``sig_error`` compared only in cycles with
  ``sig_valid``, which is where the interface (Section 2) defines it. The
  port itself differs between pulses.
- Stream mutant 96 (task ``stream_96``): every port of frame sync agrees.
  The correlator is replaced by outputs that the solver picks freely and
  both copies share (``formal/correlator_stub.sv``), which covers every
  sequence the real correlator gives. The proof is by induction with
  helper assertions: every register of both copies agrees but bit 7 of
  ``sig_group`` and ``held_group`` and ``chip_final``, and these differ only
  outside SIGNAL, without ``held_chip`` and without ``chip_valid``. PDR
  alone ran 30 minutes on the full model without a result.
- Stream mutant 31 (``assembler.sby``): the assembler's ``cw_ready`` agrees,
  and its ``cw_bits`` agree in every cycle in which the decoder reads them
  (its load cycle and while it runs). The decoder's success flag is cut
  free, so every stop from the first layer cycle to the iteration limit is
  covered. With ``scan_en`` at 0, as in mission mode, the decoder reads
  ``cw_bits`` in no other cycle, and it shares every other input, so the
  partition's ports then agree. That last step is argued from the RTL and
  not run.
- Top mutant 27 (``decoder.sby``): every port of the decoder agrees. Its
  control is found by bounded model checking over 24 steps, because PDR on
  the two decoders ran 28 minutes without a result.
- Top mutant 13 (``phase.sby``): the ports of the core side and the rx side
  of the phase handshake agree (``bbrx_stream_ctrl`` and
  ``bbrx_phy_capture``). core_clk has a period of 6 steps and rx_clk of 4
  to 10 steps, which holds the nominal ratio (8 steps) with any offset, and
  ``core_rst_n`` is held low for at least 34 core_clk cycles, the
  interface's three apb_clk cycles. Task ``top_13_stopped`` lets rx_clk
  stop and gives a counterexample: a request is on the pins, rx_clk stops,
  a core reset comes and goes, and the original then shows
  ``sts_phase_busy`` until rx_clk returns while the mutant shows 0.

The summary of the last run of ``make mutant-proofs`` is below
(``build/formal/summary.txt``). It took 17 minutes on one thread.

.. code-block:: text

   frame_sync   stream_20        PASS  expected PASS     15 s  ok
   frame_sync   stream_96        PASS  expected PASS      3 s  ok
   frame_sync   control_22       FAIL  expected FAIL     16 s  ok
   frame_sync   control_103      FAIL  expected FAIL      2 s  ok
   assembler    stream_31        PASS  expected PASS     25 s  ok
   assembler    control_111      FAIL  expected FAIL     70 s  ok
   decoder      top_27           PASS  expected PASS    132 s  ok
   decoder      control_26       FAIL  expected FAIL    120 s  ok
   phase        top_13           PASS  expected PASS    468 s  ok
   phase        top_13_stopped   FAIL  expected FAIL     50 s  ok
   phase        control_100      FAIL  expected FAIL      3 s  ok
   PROOFS PASS

The lines below are from the logs of the runs, the first four from ABC's
log of the engine.

.. code-block:: text

   assembler_stream_31:   Proved output 0 in frame 0 (trivial).
   assembler_stream_31:   Proved output 1 in frame 2 (converged).
   decoder_top_27:        Proved output 0 in frame 0 (trivial).
   phase_top_13:          Proved output 0 in frame 2 (converged).  Time = 466.75 sec
   frame_sync_stream_96:  summary: successful proof by k-induction.
   frame_sync_control_22: summary:   failed assertion frame_sync_miter._witness_.check_3637 at frame_sync_miter.sv:97.5-97.45 step 1
   decoder_control_26:    summary:   failed assertion decoder_miter._witness_.check_95611 at decoder_miter.sv:40.5-40.95 step 3
   phase_top_13_stopped:  summary:   failed assertion phase_miter._witness_.check_assert_phase_miter_v_201_271 at phase_miter.v:201.5-204.79 step 441

A run that gives any other verdict than the one listed, or none within its
time-out (``FORMAL_TIMEOUT``, one hour), fails ``make mutant-proofs``. With
the time-out set to 5 s the first run gave ``frame_sync stream_20 NONE
expected PASS 5 s WRONG`` and ``PROOFS FAIL``.

The specification holds ``sts_phase_busy`` at 1 from a request until its
acknowledgement returns, and lets a core reset lose a request in flight
(interface, Section 4). It gives no value for the busy bit after a core
reset while rx_clk is stopped, so no bench check of top mutant 13 follows
from it, and the mutant stays a survivor. The original's busy bit there
comes from the reset's own return of the toggle, which the rx side must
acknowledge.

7.8 Figures of the final run
----------------------------

The mutant check was run at both levels with the commands below, one after
the other with -j 2 while the two counter runs of Section 7.6 used two more
threads.

.. code-block:: text

   signoff run signoff/bbrx_stream.toml --only lock,design,bench,mutants -j 2 --out build/mut_stream
   signoff run signoff/bbrx_top.toml    --only lock,design,bench,mutants -j 2 --out build/mut_top

Both gave SIGNOFF PARTIAL with every group that ran passed. The lock check
had nothing to compare in the working copy and reported N/A. The table
below gives the mutant counts against the second run, each from
``report.json`` of its run folder.

=============  ===============  ===============  ===============  ===============
Level          All, before      All, after       Control, before  Control, after
=============  ===============  ===============  ===============  ===============
bbrx_stream    27 of 30         28 of 30         18 of 20         19 of 20
bbrx_top       28 of 30         28 of 30         19 of 20         19 of 20
=============  ===============  ===============  ===============  ===============

In the partition the mutant check reports 90.0% of both draws caught by the
top's bench alone (27 of 30 and 18 of 20), which is the figure that binds at
a release. The survivors are stream mutants 20, 31 and 96 and top mutants
13, 27 and 101, each answered in Section 7.6 or 7.7. The sign-off command's
own proofs replaced 7 and 2 mutants of the partition's two draws and 1 and
2 of the top's as equivalent, as in the second run.

The table below gives the group times.

=============  =======  ========  ===============
Level          Bench    Mutants   rtl_simulation_s
=============  =======  ========  ===============
bbrx_stream    269 s    825 s     16.1 s
bbrx_top       370 s    1856 s    20.0 s
=============  =======  ========  ===============

7.9 The clean run
-----------------

The elastic buffer fix (commit 7777a2f) removed lines ahead of some
mutant sites, so the sign-off command's draw numbers the partition's
mutants 20 and 23 of the sections above as 19 and 22; the changes they
make are the same. In the clean run's partition sign-off
(``stream_signoff_06``, ``runs/clean_run.rst``) the partition caught 28 of
30 and 19 of 20 (93.3% and 95%), with survivors 19, 31 and 96, and the top
caught 28 of 30 and 19 of 20, with survivors 13, 27 and 101. The clock-stop
run ``reset_core`` passes there at both levels, and so do coverage and the
gate-level runs.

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

The cases of Section 8 were not run on netlists by this record's runs, and
the gate-level runs were not run on the partition bench. Stops shorter than
the 64-cycle gap, an rx reset pulse that starts and ends while its clock is
stopped, and a core reset that comes before a stop's abort has closed the
frame were not run. The equivalence runs start both copies from zeros, as
the sign-off command's own proofs do, and rest on the behavioural clock
gate. The run for stream mutant 31 proves the assembler's side, and the
step through the decoder is argued. The run for stream mutant 96 replaces
the correlator, and the run for top mutant 13 models the two clocks in
fixed steps. The counter bench and the equivalence runs are not part of
CI. Coverage was not run again with the partition bench, which can only add
to the partition's figures of Section 5.
