.. ==========================================================================
.. stream_views.rst
.. Run record: clock insertion in the partition's timing model
.. ==========================================================================

===============================================
Run record: clock insertion in the timing model
===============================================

The first top placement with a model of the placed partition reported
-1,374 ps on the partition's scan inputs. The model had been written from the
placement, where the clock nets are not yet buffered (871 sinks on core_clk
itself, 672 behind the decoder's clock gate), and it carried their delay as
insertion:

.. code-block:: text

   841.9 ^ u_stream0/core_clk (bbrx_stream)
   -1449.3 -607.4   macro clock tree delay
    -113.4 -720.8   library setup time
   -1374.3   slack (VIOLATED)

The view stage now builds a clock tree in its own session, with the stock
settings, before it writes each corner's model; the tree is not kept. The
model then carries an estimated insertion.

The table below gives that estimate at SS with placement parasitics.

=================================  ============  ============  ==========
Clock                              Min (ps)      Max (ps)      Skew (ps)
=================================  ============  ============  ==========
core_clk                           294.2         418.9         124.8
rx_clk                             75.9          93.4          17.6
=================================  ============  ============  ==========

rx_clk stays well inside the 150 ps that the PHY budgets allow, because its
sinks sit in the strip. core_clk's stock tree already exceeds the 100 ps
skew target inside the partition, and its insertion leaves about 180 ps of
the 600 ps limit for the top's trunk. Both are work for the clock tree
stage.
