.. ==========================================================================
.. stream_cts.rst
.. Run record: clock trees of the partition
.. ==========================================================================

=============================================
Run record: clock trees of the partition
=============================================

The placed partition (``4_place.odb`` of ``make stream-place``, 22,967
cells before repair) was given its clock trees by ``flow/scripts/stream_cts.tcl``
(``make stream-cts``). Both trees use LVT buffers (BUFx4, BUFx8, BUFx12) with
the clock wire estimate set to M5 (``set_wire_rc -clock -layer M5``). The
SDC was read again with ``clock_tree_built`` set, so that the port delays
count from the registers' mean arrival, and setup and hold were repaired at
SS and FF together, with 5 ps of setup margin and 15 ps of hold margin.

The tree builder put the 173 clock gates on a tree of their own and the
698 free registers on another, then delayed the free branch until it matched
the gated branches' insertion:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 173 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 698 sinks.
   [INFO CTS-0010]  Clock net "rx_clk" has 109 sinks.
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 17 delay buffers

The balancing costs insertion: five BUFx12 in a row (about 110 ps at SS)
stand ahead of the free registers. Without it the gated registers, which
are most of the decoder and the assembler, would sit one gate and one
subtree later than the rest. The rx_clk tree has two levels and stays in
the south strip (sinks between y = 1.1 and 2.9 um).

``scripts/clock_report.tcl`` gives each register's latency as the mean of
its early and late arrivals, with 5% OCV, at one corner per session:

.. code-block:: text

   clock     corner registers   mean_ps    min_ps    max_ps   skew_ps  insertion_ps (late)
   core_clk  SS          3024     302.4     273.5     320.2      46.7     343.6  PASS
   rx_clk    SS           109      69.5      68.3      70.2       1.8      76.4  PASS
   core_clk  FF          3024     169.7     152.1     183.7      31.6     195.7  PASS
   rx_clk    FF           109      40.3      39.2      40.9       1.7      44.2  PASS

Both figures include the SDC's BUFx2 on the clock port (34 ps at SS on
core_clk), which stands for the top's driver. The rx_clk insertion of 76 ps
lies well inside the working budget of 150 ps that the PHY output timing
needs. core_clk reaches its registers 274 to 344 ps after the partition pin,
which leaves the top about 250 ps for its trunk within the specification's
600 ps. Every register lies within 30 ps of its clock's mean, inside the
sign-off rule for registers at ports (5% of the period).

The table below compares the placed database (ideal clocks) with the tree.

=================================  ============  ============
Figure                             Placed        Clock tree
=================================  ============  ============
Setup WNS, SS (ps)                 -2.9          6.9
Setup TNS, SS (ps)                 -2.9          0.0
Hold WNS, FF (ps)                  -10.4         12.8
Cells (taps aside)                 23,349        25,313
Cell area (um2)                    3,506.5       3,773.6
SLVT cells                         89            233 (0.9%)
Utilization                        57%           62%
=================================  ============  ============

Hold repair added 1,008 BUFx2 at 795 endpoints. Most are scan paths (Q
straight into the next SI) and the PHY sample inputs, whose minimum input
delay of 0 now meets 70 ps of rx_clk insertion. Setup repair swapped 147
cells to a lower Vt on the decoder's layer update.

The report was also run on the placed database, which has no tree, to see
it fail: core_clk shows 4,094 ps of skew and 6,395 ps of insertion, and the
script exits with ``1 clocks over the limits``.

.. image:: stream_cts_01.png
   :width: 480

Not checked here: routed parasitics, and the port registers' spread as the
sign-off command counts it, which the full run gives.
