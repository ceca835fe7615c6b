.. ==========================================================================
.. gray_skew.rst
.. Run record: Gray bus skew and delay report
.. ==========================================================================

===================================
Run record: Gray bus skew and delay
===================================

``make gray-skew`` reports, for each Gray pointer bus of the elastic buffer,
the delay of every bit into the first synchronizer stage and the spread
between bits, at SS and FF with 5% OCV and placement parasitics. A bit's
delay is its 600 ps bound less its slack, so it counts from the launching
clock pin with clock latency left out and the capture setup included, as
the ``set_max_delay -ignore_clock_latency`` check does. The script fails
when a bus exceeds the specification's 600 ps delay or 120 ps skew.

On the placed partition (``runs/stream_place.rst``) both buses pass:

.. code-block:: text

   bus            corner   bits max_ps min_ps skew_ps
   write_pointer  slow        4  200.9  175.2   25.7
   write_pointer  fast        4   96.4   82.6   13.8
   read_pointer   slow        4  211.6  175.4   36.2
   read_pointer   fast        4  102.4   83.2   19.3
   gray_skew: PASS

To see it fail, a copy of the placed database had bit 0 of the write
pointer's first stage moved to the far corner of the partition:

.. code-block:: text

   gray_skew: write_pointer  slow        4  372.2  175.2  197.0  FAIL
   gray_skew: 1 buses over the limits (600 ps delay, 120 ps skew)

and the script exited with status 1.

On the final partition (``make gray-skew-final``, extracted parasitics of
``build/stream/final/final.spef``, run ``stream_signoff_03``) both buses
pass with the tree built and routed:

.. code-block:: text

   gray_skew: parasitics from build/stream/final/final.spef
   gray_skew: write_pointer  slow        4  201.7  178.4   23.3
   gray_skew: write_pointer  fast        4   96.7   84.3   12.4
   gray_skew: read_pointer   slow        4  209.9  174.7   35.3
   gray_skew: read_pointer   fast        4  102.0   82.9   19.1
   gray_skew: PASS

The sign-off run holds each bound; only this script reports the skew.
