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
  the write pointer stopped, which the bench cannot know.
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

The mutant check was run once more at the end on the final bench, with the
commands below.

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

8. Not checked
==============

The gate-level runs (``gatesim``) were not run on the new stimulus. No
survivor above was answered with a new test in this work.
