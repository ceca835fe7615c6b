.. ==========================================================================
.. check_floorplan.rst
.. Run record: the floorplan and scan check on a bad input
.. ==========================================================================

===============================================
Run record: floorplan and scan check, bad input
===============================================

``scripts/check_floorplan.tcl`` holds a placed database to the level's
settings: starting and placed utilization, outline and grid, keep-outs, pin
sides and layers, macro orientation, routing and supply layers, scan chains
and the SLVT share. It passes on both levels' placements
(``make stream-check top-check``).

To see it fail, a copy of the partition's stitched database was damaged in
two ways: ``cfg_enable`` was moved to the west edge on M4, and one decoder
flip-flop was moved into the rx_clk strip. The check then reported:

.. code-block:: text

   check_floorplan: FAIL  strip_core_registers: 1 core_clk registers inside the strip
   check_floorplan: FAIL  pin_sides: 162 of 162 pins checked, misplaced: {cfg_enable (west 0.0 um M4)}
   check_floorplan: FAIL (2 items)

and exited with status 1. Every other item passed on that copy, as it
should.

The chain walk was also seen to fail on the top before it learned to pass
through the buffers that repair puts into a chain (``chain_32: 0
flip-flops``); it now follows buffers and inverters between a QN and the next
SI, and from the last QN to the scan output.
