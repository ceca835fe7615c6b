.. ==========================================================================
.. stream_place.rst
.. Run record: placed timing of the partition at R = 8
.. ==========================================================================

=================================================
Run record: placed timing of the partition, R = 8
=================================================

The partition of commit 911da52 was taken through floorplan, power grid,
scan replacement, timing-driven global placement, scan stitching, repair and
detailed placement (``make stream-ci stream-place stream-timing``), then
timed at SS with 5% OCV, the setup uncertainty and the flow SDC, with ideal
clocks and placement parasitics. Hold is timed at FF.

The first run repaired setup with ``repair_timing -skip_vt_swap`` and missed
by 37 ps on the decoder's stop rule: the parity trees feed a reduction of all
syndromes and the iteration counter in the same cycle.

.. code-block:: text

   placed_timing: wns_ps -37.3 tns_ps -303.5 hold_ps -10.4 cells 23407 area_um2 3513.2
   u_ldpc_decoder/decision[265] -> u_ldpc_decoder/iteration[3]
     XNOR2 XNOR2 XOR2 AND4 AND4 AND4 AND5 AND4 AO21 AO211 OR2 AND3
     838.6 ps arrival, 801.3 ps required

SLVT was then opened to ``repair_timing`` alone (synthesis and
``repair_design`` keep it dont_use). It swapped 89 cells on the failing
paths, 0.4% of the partition against the specification's 35%:

.. code-block:: text

   [INFO RSZ-0094] Found 144 endpoints with setup violations.
   [INFO RSZ-0051] Resized 90 instances: 1 up, 0 up match, 0 down, 89 VT
   placed_timing: wns_ps -2.9 tns_ps -2.9 hold_ps -10.4 cells 23349 area_um2 3506.5
   placed_timing: core_clk worst setup slack -2.9 ps
   placed_timing: rx_clk worst setup slack 96.5 ps

The table below compares the two runs.

=================================  ============  ============
Figure                             No VT swap    VT swap
=================================  ============  ============
core_clk WNS (ps)                  -37.3         -2.9
TNS (ps)                           -303.5        -2.9
rx_clk WNS (ps)                    96.5          96.5
Hold at FF, ideal clocks (ps)      -10.4         -10.4
Cells (taps aside)                 23,407        23,349
Cell area (um2)                    3,513.2       3,506.5
SLVT cells                         0             89
=================================  ============  ============

The worst paths are now the decoder's layer update itself: decision register
to decision register through the parity trees, the flip vote and the load
multiplexer, 14 to 15 cells and 798 to 803 ps. Every path within 5 ps of the
worst lies in the decoder.

The worst hold paths run from ``scan_in`` straight to a first SI pin and
from ``phy_sample`` straight to the capture flop, both with a minimum input
delay of 0 and ideal clocks. Both are left to hold repair after the clock
tree, when the partition's insertion is known.

The Gray buses were reported by ``make gray-skew`` on the same database
(bound minus slack, so setup is included):

.. code-block:: text

   bus            corner   bits max_ps min_ps skew_ps
   write_pointer  slow        4  200.9  175.2   25.7
   read_pointer   slow        4  211.6  175.4   36.2

.. image:: stream_place_02.png
   :width: 480

The picture shows the units as placed: the rx_clk strip with the capture
flops and the elastic buffer's write side along the south edge, frame sync
on the west, the assembler between it and the decoder, and the packer under
the ``dec_*`` pins on the north edge.

Not checked here: timing with a clock tree, routed parasitics, and shift
mode, which the flow times only through the flow SDC at the functional
periods.
