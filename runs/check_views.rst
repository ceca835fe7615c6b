.. ==========================================================================
.. check_views.rst
.. Run record: hand-off views of both levels and their check
.. ==========================================================================

=========================================================
Run record: hand-off views of both levels and their check
=========================================================

``make handoff`` and ``make check-views`` ran on the builds of commit
009a435 (partition run ``stream_signoff_05``, top run 6 after its ECO),
which were copied into the worktree's build folder. From an empty
``build/handoff`` they took 15 min 13 s and 6 min 4 s, one session at a
time on four threads, and both passed; ``make -n handoff`` lists no build
stage of either level. Most of the first is the three sessions of the
top's timing model (about 4 min 30 s each). The views and the check are
described in doc/integration.rst Section 8. The figures of the top rest on
the SRAM's typical-only Liberty and are estimates.

1. The top's timing model
=========================

The first trial wrote the top's model as the partition's hand-off writes
its own: one OpenROAD session a corner on the top's final database, with
the partition's Liberty views and the flow SDC without driving cells. In a
wrapper with flat timing's port budgets it read up to 32 ps off flat
timing at SS, most of it optimistic on the inputs:

.. code-block:: text

   group                  flat      model     diff
   phy0_sample           163.6      187.6     24.1  FAIL
   phy0_phase_req         88.5       71.3    -17.2  PASS
   m_axis_in              68.5       95.1     26.6  FAIL
   apb_in               4202.6     4234.4     31.8  FAIL

Three causes were found:

* ``write_timing_model`` sets the SDC's derates aside while it works, so
  every arc is nominal. The setup arc of ``m_axis_tready`` read -38.4 ps,
  against -13.4 ps from the same path with the 5% derates (data late,
  capture clock early). The partition's own views are written the same way.
* Its clock-to-output tables add the driver's delay into the load on top
  of an arrival already taken with the block's own wire, which put
  ``apb_irq`` 6 ps and the partition's ``phy_phase_req`` about 30 ps late.
* Through the partition's views the top inherits both, and the partition's
  view also lacks the wire slew that the top presents at its pins.

The model is now written by OpenSTA from both levels' final netlists and
SPEF, as flat timing loads them (OpenROAD links a hierarchy only flat,
and its ``link_design -hier`` left 1,343 drivers without parasitics).
``flow/scripts/model_ocv.tcl`` then takes each setup and hold arc again
from the worst path out of its input, once with the SDC's derates and once
with them unset, and moves the arc by the difference; the unset pass
reproduced every written check value exactly. The largest change is
144.9 ps on the setup arcs of ``scan_en``, whose path into every scan
flip-flop is 2.9 ns long at SS. Each clock-to-output table
is moved to the derated arrival at the 10 fF that the SDC puts on the
port. The table below gives the model against flat timing at SS, model
less flat, in ps.

=====================  ==========  ===========  ===============
Group                  First       Derated      Both netlists,
                       trial       (top view)   derated (final)
=====================  ==========  ===========  ===============
phy0_sample            +24.1       +20.8        +3.4
phy0_phase_req         -17.2       -32.0        +2.6
m_axis_in              +26.6       +1.5         +1.5
m_axis_out             +18.6       -15.5        +5.0
apb_in                 +31.8       +1.0         +1.0
apb_out                +16.4       -16.9        +4.0
=====================  ==========  ===========  ===============

The remaining 1 to 5 ps are optimistic. The model's arcs are taken with
ideal slew at the block's pins, while flat timing drives each pin from a
BUFx2.

2. View check
=============

``make check-views`` read every view back. The table below gives the
worst slack of each delivered SDC against its mode SDC, both read by
OpenSTA on the delivered netlist and SPEF (setup at SS, hold at FF), and
the largest difference over the port groups of the level.

======================  ========  ========  ======  ==================  ======
Level, mode, corner     Mode      Handoff   Diff    Largest group       Result
                        SDC (ps)  SDC (ps)  (ps)    diff (ps)
======================  ========  ========  ======  ==================  ======
stream, func, SS        1.1       1.1       0.0     -0.8 (sig)          PASS
stream, func, FF        7.9       7.9       0.0     +1.5 (cfg)          PASS
stream, shift, SS       208.2     209.0     +0.8    +0.8 (cfg)          PASS
stream, shift, FF       7.9       7.9       0.0     +1.5 (cfg)          PASS
top, func, SS           11.9      12.0      +0.1    -0.1 (m_axis_in)    PASS
top, func, FF           12.2      12.2      0.0     -1.2 (scan_out)     PASS
top, shift, SS          171.4     171.4     0.0     -0.1 (m_axis_in)    PASS
top, shift, FF          12.2      12.2      0.0     -1.2 (scan_out)     PASS
======================  ========  ========  ======  ==================  ======

The delivered SDCs give the sign-off runs' figures (partition +1.1 /
+7.9 ps, top +12.0 / +12.2 ps, shift +208.2 and +171.4 ps). The
differences come from the reference registers, which the generator
chose with SS, TT and FF loaded and each mode SDC chooses at its one
corner. Every port group of the top's SS model was within 1.0 to 5.0 ps of
flat timing (Section 1), and both levels' views passed the structure
check: 288 signal pins and two supplies in the top's LEF, 162 in the
partition's, an arc from every port but the clocks and the 24 unread APB
inputs, and arcs on all six clocks.

Two faults of the check itself were found on the way. The first version
sourced the level's settings after naming the netlist, and the settings'
own ``netlist`` (the synthesized one) replaced it, so the top read
-2,343.1 ps. And OpenSTA took a partition's ``rx_clk`` pin as a reference
register of the top's mode SDC, which OpenROAD's ``at_mean_arrival``
leaves out as a macro, so the PHY groups moved by 33 ps. The partitions'
clock pins are now held while the mode SDC is read, as flat timing does.

3. Seen failing
===============

A copy of the views (``build/handoff_bad``) had the setup arc of
``phy0_sample[3]`` in ``bbrx_top_SS.lib`` scaled by 1.25 (184.5 and
200.7 ps to 230.6 and 250.9 ps) and the ``m_axis_tready`` budget of the
delivered ``bbrx_top.func.sdc`` raised from 350 to 400 ps.
``make check-views HANDOFF_DIR=build/handoff_bad`` failed:

.. code-block:: text

   sdc_top_func_SS    11.9   12.0   0.1  15  -50.1 m_axis_in  FAIL
   phy0_sample       163.6  116.8 -46.8  FAIL
   m_axis_in          68.5   20.0 -48.5  FAIL
   views  FAIL 2 failed: sdc_top_func_SS: m_axis_in differs by -50.1 ps; port_model
   make: *** [flow/handoff.mk:162: check-views] Error 1

The first version compared only each SDC's worst slack over the design,
which the raised budget left at +12.0 ps since ``m_axis_tready`` has
68 ps of room; only the model comparison, which takes its budgets from the
delivered SDC, caught it. The comparison per port group was added for
that reason.

4. Not checked
==============

* The top's models at TT and FF are checked for their structure only; no
  hold comparison with flat timing at FF was run.
* The partition's LEF, Liberty and SPEF are those of ``make
  stream-handoff`` and are checked for their structure and through the
  top's sign-off, not against the partition's flat timing.
* The LEF abstracts are not compared with the GDS beyond the pin list and
  layers; the GDS check covers the merge of the partition and the empty
  SRAM cells (``build/handoff/reports/gds.rpt``).
* The netlists with physical cells are not simulated.
