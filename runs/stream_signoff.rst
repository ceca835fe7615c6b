.. ==========================================================================
.. stream_signoff.rst
.. Run record: sign-off of the routed partition and its ECO
.. ==========================================================================

==========================================================
Run record: sign-off of the routed partition and its ECO
==========================================================

The routed partition was filled, streamed and signed off with
``signoff run signoff/bbrx_stream.toml -j 8 --out build/stream/signoff_full``
(``make stream-signoff``). The first run took 11 min 39 s on eight cores.

1. First run
============

The first run read the database of the second detailed route, with no
ECO. Layout, decks, crossings, equivalence and the clock checks passed,
with 0.23% of static drop against the 1.0% limit. Four checks failed:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 76 s
     fail setup/func/SS: -0.048056 ns (at least 0), u_ldpc_decoder/select[0]$_SDFFE_PN0P_/QN
          to u_ldpc_decoder/decision[588]$_DFF_P_/D; 252 of 6439 endpoints miss, by 3.299 ns in all
   FAIL  electrical   10 of 13 items passed, 75 s
     fail slew/func/SS: 2 pins over; worst u_ldpc_decoder/_20896_/B1 0.3249 ns (at most 0.32)
     fail port_buffers: 3 ports meet logic with no buffer or pad between: core_rst_n, rx_rst_n, scan_in[0]
   FAIL  gatesim      2 of 24 items passed, 478 s
   ERROR record       runs/signoff.csv has no row for bbrx_stream

The flow's own extraction in the final stage gave the same setup figure
(-48.1 ps, TNS -3,298.6 ps), 50 ps below the global-route estimate of the
same database (+2.3 ps). The worst path starts at the decoder's layer
select, an SDFHx1 whose QN drives a 24 fF fanout tree at 194 ps of slew,
and its launch clock arrives 44 ps after the capturing decision register's
(329 against 285 ps): the select flop hangs on the delayed free branch, the
decision register on a gated one.

The three ports without a buffer drive a single load next to their pins,
so repair at placement never buffered them.

Gate-level simulation fails on the synthesised netlist exactly as on the
final one, so the layout is not its cause. From the seed1 and all-ones
starts the top's AXI4-Stream output shows a transfer at 1.3 ns, before the
two-stage reset synchronizer has passed the core reset, and the bench
counts it as frame 0. Every later frame is then compared one off:

.. code-block:: text

   1.3 ns ERROR frame 0 transfer 0: got tdata dd919fa9dbc8a059 tkeep 24 tlast 0 tuser 11,
          expected tdata 788fa441d18beed0 tkeep ff tlast 0 tuser 00
   1608.0 ns ERROR frame 1 transfer 0: got tdata 788fa441d18beed0 tkeep ff tlast 0 tuser 00,
          expected tdata f4bbaa4170b853c8 tkeep ff tlast 0 tuser 00

This is listed in ``signoff/pending``. The bench must ignore the output
until the reset has acted.

2. ECO on the routed database
=============================

A first ECO (``stream_eco.tcl``) repaired slew, setup and hold on the
extracted parasitics with sizing and buffers, then rerouted the changed
nets. Extraction in the same session dropped the router's patches, and the
router saw the whole design as broken:

.. code-block:: text

   Completing 30% with 463590 violations.

With the extraction moved to its own session (``stream_extract.tcl``), the
router still rerouted most of the partition (7,828 markers after the first
iteration) and stopped after 38 minutes on a pin that the ECO had not
touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_cw_assembler/g_bank\[0\].g_group\[26\].lanes\[6\]$_DFF_P_/SE does not have access point

The ECO was then cut down to Vt swaps of logic cells. ASAP7 draws a cell's
pins alike in every Vt, so the routes stay valid and nothing is routed
again. On the same database it swapped 316 cells and took the sign-off
slack check from failing to passing:

=====================================  ============  ============
Figure (sign-off, func)                No ECO        Vt swap ECO
=====================================  ============  ============
Setup WNS at SS (ps)                   -48.1         10.6
Setup TNS at SS (ps)                   -3,299        0
Hold WNS at FF (ps)                    5.0           3.3
Slew pins over the limit at SS         2             0
=====================================  ============  ============

A trial that also swapped flops lost 2.3 ps of hold at FF on three scan
paths, so flops keep their Vt in the ECO. The swaps need the global router
to be started incrementally, or its callback crashes on the first
``swapMaster`` (signal 11 in ``GlobalRouter::addDirtyNet``).

3. Fixes in the flow
====================

The missing port buffers need placement and routing, so they went into the
global-route stage with the other fixes, and the partition was routed
again:

* A BUFx2 is inserted inside the core below each of ``core_rst_n``,
  ``rx_rst_n`` and ``scan_in[0]`` before global routing.
* Slew is repaired with a 10% margin.
* Setup is repaired with a 45 ps margin against the global-route
  estimate, for the 50 ps that extraction showed, and flops may be sized
  (their larger SDFH sizes were dont_use only for synthesis).

The global route then ended at +45.7 ps of setup and +10.0 ps of hold on
its estimates, with 2,407 SLVT cells (9.5%). The Vt swap ECO stays in the
flow for what extraction still finds.

4. Third route and second sign-off run
======================================

The partition was rebuilt from synthesis with the fixes of Section 3
(``stream_grt_05`` in ``runs/runs.csv``). Global route ended at +45.7 ps
of setup and +10.0 ps of hold on its estimates, as in the trial. The
detailed route converged with no marker after 1 h 34 min on eight threads,
on a machine shared with other runs. Extraction then read -3.7 ps (TNS
-4.5 ps), 49 ps below the estimate, as the 45 ps margin had allowed for.

The first sign-off run on this database failed three checks on the same
three nets, which had no wire at all in the ECO's database:

.. code-block:: text

   FAIL  routing      fail opens: 3 of 25327 signal nets open: u_ldpc_decoder/net3164
         (u_ldpc_decoder/place3164/Y on M1 at 23.474 81.504 um does not reach u_ldpc_decoder/_11438_/A), ...
   FAIL  parasitics   3 of 25327 loaded nets have no or partial parasitics
   FAIL  lvs          3 of 25329 nets open

Only one of their drivers had been swapped. The ECO's incremental global
route drops the detailed wires of every net it touches, including nets of
moves that the repair tried and undid. The ECO now lists its swaps
(``6_eco_swaps.txt``), and ``stream_eco_apply.tcl`` applies them to the
routed database in a session with no global router, and fails if any net
loses its wire. Gate-level simulation passed on both netlists from every
start (24 of 24), with the bench now counting output only after the first
core reset has acted.

The same run found six load pins over the 320 ps slew limit on two nets.
One driver was RVT and took LVT in the ECO. The other, ``place2827``, is a
BUFx6f already in SLVT, and its four far loads stay 1.4 to 3.4 ps over the
limit. A trial ECO gave it a BUFx10 in the gap beside it and routed its
seven nets again. The router started over the whole partition (840
markers after its first pass, 956 after its second) and was stopped, so
the ECO keeps to Vt swaps and this net stands in ``signoff/pending``. A
slew margin above 10% at global route is the next step.

The table below compares the two runs of this pass
(``signoff run signoff/bbrx_stream.toml -j 8 --record``).

=====================================  ==============  ==============
Figure                                 First run       Second run
=====================================  ==============  ==============
Setup WNS, func SS (ps)                +1.3            +1.7
Hold WNS, FF (ps)                      +9.1            +9.1
Routing, LVS, parasitics               3 opens         pass
Slew pins over the limit, SS           6               4
Gate-level simulation                  24 of 24        24 of 24
DRC (judged rules)                     0               0
Static IR drop                         0.23%           0.23%
Verdict                                FAIL            FAIL (OPEN with
                                                       the pending row)
=====================================  ==============  ==============

The second run passed 25 checks, with coverage at 99.2% of lines and
98.9% of branches and 27 of 30 mutants caught. Power on the workload is
5.68 mW. The run was repeated for the electrical check alone once the
pending row was written, and it then reads open. DRC ran on 36 of the
die's 70 windows, as the command draws them.

5. Rebuild with a 20% slew margin: SIGNOFF PASS
===============================================

The partition was rebuilt from its floorplan (the flow's stamps now take in
the mission-mode SDC) with two changes in ``stream_grt.tcl``: slews keep
20% under the limit at global route, where 10% had left one decoder net 1%
over after extraction, and hold is repaired once more after the last setup
repair, which had taken hold at FF from 10 to 3.9 ps. Global route read
+45.4 ps of setup and +10.0 ps of hold with no slew violator; the detailed
route converged with 0 markers (217,243 um); the ECO found no pin over the
slew limit and swapped 3 cells for setup.

The first full run on it (``stream_signoff_04``) failed only because the
pending row of the slew net had nothing left to fail under; with the row
removed, ``signoff run signoff/bbrx_stream.toml -j 4 --record``
(``stream_signoff_05``) gave:

.. code-block:: text

   SIGNOFF PASS bbrx_stream: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.001107 hold_slack_ns=0.007905 power_mw=5.68 wire_length_um=2.1724e+05

=================================  ======================================
Figure                             Value
=================================  ======================================
Setup, SS, func / shift            +1.1 ps / +208.2 ps
Hold, FF, func and shift           +7.9 ps
Placed cells                       25,454
Static IR drop                     0.23% (1.6 mV)
Power (workload)                   5.68 mW
DRC                                0 judged markers (12,664 in rules that
                                   stock blocks break too)
Mutants caught, all / control      90% / 90%
=================================  ======================================

The LEF written by the hand-off is the same as the previous build's, byte
for byte, so the top's floorplan holds.

.. image:: stream_route_04.png
   :width: 300
