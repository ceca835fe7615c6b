.. ==========================================================================
.. stream_route.rst
.. Run record: global and detailed route of the partition
.. ==========================================================================

======================================================
Run record: global and detailed route of the partition
======================================================

The partition with its clock trees (``5_cts.odb``) was routed globally by
``flow/scripts/stream_grt.tcl`` on M2 to M5, repaired on the routed
estimates at SS and FF, and then routed in detail by
``flow/scripts/stream_route.tcl`` (``make stream-grt stream-route``).

1. Layer adjustments
====================

Three global routes were compared. Each was followed by the same repair
(slew, then setup with SLVT open to the failing paths, then hold with a
10 ps margin, each with an incremental reroute).

.. code-block:: text

   0.25 on M2 to M5
   M2              158731         92047           57.99%             0 /  0 /  0
   M3              223875        140470           62.74%             0 /  0 /  0
   M4              171445         71700           41.82%             0 /  0 /  0
   M5              164808         65058           39.48%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 257127 um
   worst slack max -74.3

   0.45, 0.35, 0.15, 0.15
   [INFO GRT-0018] Total wirelength: 271956 um
   [INFO GRT-0303] Global routing runtime = 00:03:25
   worst slack max -296.4

The uniform map left M4 and M5 two thirds as busy as M2 and M3, so the
second trial held back more of the lower layers to move long nets up. The
router needed 25 extra iterations to clear overflow and did so by detours:
6% more wire and 222 ps more setup loss. It was stopped in repair. The
adjustments kept are near uniform, with a little more of M2 held for pin
access. The table below gives each trial after repair.

==============================  ============  ============  ============
Figure                          0.25 each     0.45 to 0.15  0.30 to 0.20
==============================  ============  ============  ============
Wire length (um)                257,127       271,956       256,222
Overflow                        0             0             0
Setup WNS before repair (ps)    -74.3         -296.4        -101.5
Setup WNS after repair (ps)     -9.4          stopped       2.3
Setup TNS after repair (ps)     -9.6          stopped       0.0
Hold WNS at FF (ps)             10.1          stopped       10.1
SLVT cells                      722           stopped       738
==============================  ============  ============  ============

The first trial also ended with nine slew violations of the decoder's nets
(up to 362 ps against 320 ps): hold buffers and the incremental reroute
came after the last ``repair_design``. The kept script repairs slew and
setup once more on the final routes, and ended with none.

2. Detailed route, first run
============================

The first detailed route converged on signal nets in five iterations, but
left seven markers that no later iteration moved:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10026.     (iteration 0, 10:25)
   [INFO DRT-0199]   Number of violations = 2618.      (iteration 1, 18:29)
   [INFO DRT-0199]   Number of violations = 2435.      (iteration 2, 15:20)
   [INFO DRT-0199]   Number of violations = 117.       (iteration 3, 10:05)
   [INFO DRT-0199]   Number of violations = 27.        (iteration 4, 1:57)
   [INFO DRT-0199]   Number of violations = 7.         (iterations 9 to 16)
   Viol/Layer          M5
   Metal Spacing        7

   violation type: Metal Spacing
     srcs: net:core_rst_n net:VSS
     bbox = (12.8040, 96.6130) - (12.8160, 96.7680) on Layer M5
   violation type: Metal Spacing
     srcs: net:phy_sample[4] net:VSS
     bbox = (33.3840, 0.0000) - (33.4200, 0.1310) on Layer M5

Every marker lay between a signal pin and a supply strap, in the 1.08 um
margin between core and die. The pins are placed at the floorplan, before
the grid exists, and the M5 straps were carried to the die edge
(``-extend_to_boundary``), so a pin could land beside a strap. Neither
shape can move in the router, so the run was stopped in its stubborn-tile
iterations.

The straps now end at the core's edge (``flow/scripts/stream_pdn.tcl``).
They are still the block's supply pins, and the top reaches them from M6
over the core. The grid, scan, placement, tree and global route were built
again from the changed grid. Placement came out the same (HPWL 169,379 um
after legalization).

Not checked here: timing on extracted parasitics, which the final stage
and the sign-off run give.

3. Detailed route, second run
=============================

With the M5 straps ending at the core edge, the detailed route converged
with no violation after 1 h 08 min on eight threads. The last two markers
were between the rx_clk pin and the signal pins one M5 track either side
of it: the tree builder gives the clock's root net double spacing, which
those pins cannot give. The router cleared them by iteration 39, after
about 20 minutes of short iterations.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10002.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 2621.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 2452.      (iteration 2)
   [INFO DRT-0199]   Number of violations = 127.       (iteration 3)
   [INFO DRT-0199]   Number of violations = 7.         (iteration 4)
   violation type: Metal Spacing
     srcs: net:phy_sample[6] net:rx_clk
     bbox = (33.6720, 0.0000) - (33.6960, 0.1310) on Layer M5
   [INFO DRT-0199]   Number of violations = 0.         (iteration 39)
   [INFO DRT-0267] cpu time = 07:32:50, elapsed time = 01:07:44

Extraction of the filled database then read 50 ps worse than the global
route's estimate, and the sign-off run found three ports without a buffer.
Both led to a third route (``runs/stream_signoff.rst``).
