# ==========================================================================
# view_clocks.tcl
# Clock transition at the partition's clock pins, for its views
# ==========================================================================

# Sourced by stream_handoff.tcl, which writes each corner's view with these
# transitions on the clock ports, and by scripts/view_timing.tcl, which
# fails when the top delivers a clock pin further than the tolerance from
# them. They are the transitions (ps, worst of the four copies, rounded up)
# that the top's clock tree gave at the partitions' pins in the top's run 9
# (runs/clean_run.rst). Written with the ideal edge that the partition's own
# constraints have, the views put each register's clock 14 ps early at SS
# against the top: setup arcs into the partition read that much too
# pessimistic and clock-to-output arcs that much too optimistic.
set view_clock_transition {
  SS {core_clk 55 rx_clk 18}
  TT {core_clk 44 rx_clk 12}
  FF {core_clk 39 rx_clk 10}
}
set view_clock_tolerance 10
