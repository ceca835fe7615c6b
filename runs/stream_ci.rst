.. ==========================================================================
.. stream_ci.rst
.. Run record: the partition's CI target
.. ==========================================================================

=====================================
Run record: the partition's CI target
=====================================

``make stream-ci`` takes the partition through global placement and scan
stitching, runs the flow's own checks on the stitched database, the sign-off
command's early run on ``4_gpl.odb``, and the floorplan and scan check on the
legal placement. From a built netlist it took 6 minutes 12 seconds with 8
threads.

The table below gives the time of each stage of that run.

=================================  ========
Stage                              Time
=================================  ========
Synthesis (when the RTL changes)   1 m 30 s
Floorplan                          12 s
Power grid                         28 s
Scan replacement                   17 s
Global placement                   3 m 00 s
Scan stitching                     16 s
Flow checks                        16 s
Early sign-off run                 25 s
Repair and detailed placement      1 m 35 s
Floorplan and scan check           17 s
=================================  ========

.. code-block:: text

   flow_checks: 0 macros, 0 open supply pins, 0 unmatched queries
   flow_checks: PASS
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  exceptions   3 of 3 items passed
   SIGNOFF PARTIAL bbrx_stream (not signed off): 5 passed
   check_floorplan: PASS

On a trial database the flow checks were seen to fail on a query that
matches nothing (``constraint matches nothing: get_cells no_such_cell*``), on
open scan inputs before stitching (every SI pin an unconstrained endpoint),
and on cells that missed ``global_connect`` after repair (``supply pin ... is
not on a POWER net``). The last was fixed in the stages, and the checks read
the stitched database for the second.

The early run passes only with the partition's [[mode]] entries (func and
shift) and its port budgets in the sign-off configuration. Without them the
sdc check fails (``no [[timing.port]] gives input_ns``, ``[[timing.clock]]
shift matches no mode``). The run above used a copy of the configuration with
those entries; ``make stream-early`` reads ``signoff/bbrx_stream.toml``. The
top's early run on its synthesized netlist needs the same [[mode]] entries
and a func-mode budget for its scan ports, and then passes as well.
