.. ==========================================================================
.. stream_gpl_crossing.rst
.. Run record: crossing bounds that caught the scan enable
.. ==========================================================================

=======================================================
Run record: crossing bounds that caught the scan enable
=======================================================

The first global placement of the whole partition (netlist at R = 4)
reported a worst slack of -907 ps, in the group of the path delay
exceptions:

.. code-block:: text

   worst slack max -907.2
   tns max -9769.2
   Startpoint: scan_en (input port clocked by rx_clk)
   Endpoint: u_elastic_buffer/u_wr_gray_sync/stage1[2]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: path delay

Two faults met here. The Gray-pointer bounds named the synchronizers' first
stages as cells, so ``-to`` took every input of those flip-flops, the SE pin
among them. The flow's SDC also launched ``scan_en`` on both clocks, so the
scan enable reached core_clk flip-flops from rx_clk and fell under the
600 ps bound from rx_clk, behind its 347 ps input delay and a tree of
buffers.

The bounds now name the D pins of the first stages
(``stage1*/D``) in every mode. The flow's SDC launches ``scan_en`` on
core_clk only, with eight cycles for setup, and cuts its paths to rx_clk;
neither sign-off mode times it, because it is held at 0 in func and at 1 in
shift.

The table below gives the worst slack at global placement before and after.

=================================  ===========  ===========
Run                                WNS (ps)     TNS (ps)
=================================  ===========  ===========
stream_gpl_01 (cells, two clocks)  -907.2       -9769.2
next run (D pins, core_clk only)   -85.1        -1003.4
=================================  ===========  ===========

The remaining violations at global placement were the decoder's layer
update, which the placement stage repairs.
