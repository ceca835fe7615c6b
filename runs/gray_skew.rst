.. ==========================================================================
.. gray_skew.rst
.. Run record: Gray bus skew and delay report
.. ==========================================================================

===================================
Run record: Gray bus skew and delay
===================================

The elastic buffer of each partition carries two 4-bit Gray pointers
across its clocks: the write pointer from ``rx_clk`` into ``core_clk`` and
the read pointer back. ``scripts/gray_skew.tcl`` reports, for each bus,
the delay of every bit into the first synchronizer stage and the spread
between bits. A bit's delay is its 600 ps bound less its slack, so it
counts from the launching clock pin with clock latency left out and the
capture setup included, as the ``set_max_delay -ignore_clock_latency``
check does. The script fails when a bus exceeds the specification's
600 ps delay or 120 ps skew.

1. Final databases of the clean run, partition 06 and top run 9
================================================================

``make gray-skew-final`` ran as the own check ``gray_skew`` of the clean
run (``runs/clean_run.rst``) on the partition of commit eb956c4 and the top
of run 9, and passed. The four copies in the top gave the same figures to
0.1 ps, so one row covers all four, for the reason given in Section 2.

==========================  ======  ============  ============  ============
Bus, copy                   Corner  Longest (ps)  Shortest      Skew (ps)
                                                  (ps)
==========================  ======  ============  ============  ============
write_pointer, alone        SS      216.1         178.3         37.8
write_pointer, alone        FF      103.6         84.1          19.4
read_pointer, alone         SS      213.5         175.9         37.6
read_pointer, alone         FF      103.4         83.4          20.0
write_pointer, each copy    SS      216.4         182.2         34.2
write_pointer, each copy    FF      102.5         85.9          16.6
read_pointer, each copy     SS      212.6         179.3         33.3
read_pointer, each copy     FF      101.9         84.6          17.2
==========================  ======  ============  ============  ============

Every bus is within the specification's 120 ps of skew and 600 ps of delay.

2. Final databases, builds of commit 009a435, top run 6
=======================================================

``make gray-skew-final`` times the final partition alone in one OpenROAD
session with SS and FF loaded and its extracted SPEF, and then each of
the four copies in its place in the top, in one OpenSTA session a corner
on both levels' final netlists and SPEF (``scripts/gray_skew_hierarchy.tcl``,
loaded as flat timing loads them). It took 3 min 17 s on four threads and
passed. The table below gives every bus (``build/stream/reports/gray_skew.rpt``).

==========================  ======  ============  ============  ============
Bus, copy                   Corner  Longest (ps)  Shortest      Skew (ps)
                                                  (ps)
==========================  ======  ============  ============  ============
write_pointer, alone        SS      200.2         178.8         21.5
write_pointer, alone        FF      96.2          84.5          11.6
read_pointer, alone         SS      211.8         176.0         35.8
read_pointer, alone         FF      102.9         83.5          19.4
write_pointer, each copy    SS      201.4         182.4         18.9
write_pointer, each copy    FF      95.7          86.1          9.5
read_pointer, each copy     SS      210.5         179.4         31.1
read_pointer, each copy     FF      101.0         84.7          16.3
Limit                                600                        120
==========================  ======  ============  ============  ============

The four copies ``u_stream0`` to ``u_stream3`` gave the same figures to
0.1 ps at both corners, so one row covers all four. Each bus lies wholly
inside the partition, whose placement and routing are the same in every
copy, and the delay counts from the launching register's clock pin, so
the copies' different clock arrivals at their pins (145.8 to 146.6 ps at
SS on ``core_clk``) do not enter it. What the top's context does change
is the slew of the clocks that reach the partition's trees, and with it
the launching flops' clock-to-output and the capture setup. In place the
read pointer's skew is 4.7 ps smaller than alone, where the partition's
SDC drives its clock pins from a BUFx2.

The figure that covers all four copies is therefore the worse of the two
sessions: 35.8 ps of skew and 211.8 ps of delay at SS (read pointer),
against the limits of 120 ps and 600 ps.

3. Earlier runs
===============

On the placed partition (``make gray-skew``, placement parasitics) both
buses passed with 36.2 ps of skew and 211.6 ps of delay at SS
(``runs/stream_place.rst``). On the final partition of run
``stream_signoff_03`` the partition alone read 35.3 ps and 209.9 ps at SS.

To see the script fail, a copy of the placed database had bit 0 of the
write pointer's first stage moved to the far corner of the partition:

.. code-block:: text

   gray_skew: write_pointer  slow        4  372.2  175.2  197.0  FAIL
   gray_skew: 1 buses over the limits (600 ps delay, 120 ps skew)

and the script exited with status 1. The sign-off run holds each bound;
only this script reports the skew.
