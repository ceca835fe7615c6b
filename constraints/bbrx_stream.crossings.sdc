# ==========================================================================
# bbrx_stream.crossings.sdc
# Stream partition crossings between rx_clk and core_clk
# ==========================================================================

# Read by both mode SDCs of the partition, and by flat timing once for each
# partition copy. The prefix is the copy's instance path with its slash, and
# rx_clock the name of the copy's rx_clk. A pattern that matches nothing is
# an error, since the exception would otherwise fall on an empty list.
proc stream_crossing_objects {command prefix patterns} {
  set objects {}
  foreach pattern $patterns {
    set found [$command -quiet $prefix$pattern]
    if {![llength $found]} {
      error "crossing constraint $prefix$pattern matches nothing"
    }
    lappend objects {*}$found
  }
  return $objects
}

proc stream_crossings {{prefix ""} {rx_clock rx_clk}} {
  set rx_clock [get_clocks $rx_clock]
  set core_clock [get_clocks core_clk]

  # Gray write pointer into core_clk: the specification bounds every Gray
  # bus at 600 ps, which keeps its bits within one core_clk sample of each
  # other; no hold check between asynchronous clocks
  set write_pointer_sync [stream_crossing_objects get_pins $prefix {u_elastic_buffer/u_wr_gray_sync/stage1*/D}]
  set_max_delay 600 -ignore_clock_latency -from $rx_clock -to $write_pointer_sync
  set_false_path -hold -from $rx_clock -to $write_pointer_sync

  # Gray read pointer into rx_clk, bounded as the write pointer
  set read_pointer_sync [stream_crossing_objects get_pins $prefix {u_elastic_buffer/u_rd_gray_sync/stage1*/D}]
  set_max_delay 600 -ignore_clock_latency -from $core_clock -to $read_pointer_sync
  set_false_path -hold -from $core_clock -to $read_pointer_sync

  # Single-bit synchronizers into core_clk (write side's reset announcement,
  # overflow flag, phase acknowledge): any bound will do, so they share the
  # Gray pointers' 600 ps and drop the hold check
  set core_bit_sync [stream_crossing_objects get_pins $prefix {
    u_elastic_buffer/u_wr_announce_sync/stage1*/D
    u_elastic_buffer/u_overflow_sync/stage1*/D
    u_stream_ctrl/u_ack_sync/stage1*/D}]
  set_max_delay 600 -ignore_clock_latency -from $rx_clock -to $core_bit_sync
  set_false_path -hold -from $rx_clock -to $core_bit_sync

  # Single-bit synchronizers into rx_clk (read side's reset announcement,
  # phase toggle), bounded as those into core_clk
  set rx_bit_sync [stream_crossing_objects get_pins $prefix {
    u_elastic_buffer/u_rd_announce_sync/stage1*/D
    u_phy_capture/u_toggle_sync/stage1*/D}]
  set_max_delay 600 -ignore_clock_latency -from $core_clock -to $rx_bit_sync
  set_false_path -hold -from $core_clock -to $rx_bit_sync

  # Elastic buffer entries are read on core_clk only after the write pointer
  # that covers them has passed both synchronizer stages, at least one core
  # period after the entry was written, so one core period bounds them
  set buffer_entries [stream_crossing_objects get_cells $prefix {u_elastic_buffer/store*}]
  set_max_delay 868 -ignore_clock_latency -from $buffer_entries -to $core_clock
  set_false_path -hold -from $buffer_entries -to $core_clock

  # The phase request code changes only with its toggle, and the rx side
  # takes it at least two rx_clk cycles after the toggle, so one rx period
  # bounds it
  set phase_code [stream_crossing_objects get_cells $prefix {u_stream_ctrl/phase_code*}]
  set_max_delay 1157 -ignore_clock_latency -from $phase_code -to $rx_clock
  set_false_path -hold -from $phase_code -to $rx_clock
}
