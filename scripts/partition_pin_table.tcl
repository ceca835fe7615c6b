# ==========================================================================
# partition_pin_table.tcl
# Worst slack at each partition data pin, flat or through views
# ==========================================================================

# Sourced by flat_timing.tcl and view_timing.tcl once their design is timed.
# A pin's slack is that of the worst path through it; where the partition is
# a Liberty cell, its input pin is the paths' endpoint.

# Worst slack of the paths through (or, at a Liberty cell's input, to) a
# pin. A pin's own slack property can lie 20 ps off its worst path at hold,
# since it is kept per transition apart from common-path pessimism, so the
# paths are taken instead
proc worst_path_slack {pin path_delay through} {
  set worst {}
  set side [expr {$through ? "-through" : "-to"}]
  foreach path_end [find_timing_paths $side $pin -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained]} {
      continue
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc write_pin_table {file partitions path_delay flat} {
  set channel [open $file w]
  puts $channel "# pin\tdirection\tslack_ps\tslew_ps"
  set rows 0
  foreach partition $partitions {
    foreach pin [lsort [get_pins $partition/*]] {
      set name [get_full_name $pin]
      set port [lindex [split $name /] end]
      if {$port in {core_clk rx_clk VDD VSS}} {
        continue
      }
      set direction [get_property $pin direction]
      if {$direction ni {input output}} {
        continue
      }
      set slew -
      set through 1
      if {$direction eq "input" && !$flat} {
        set through 0
        set slew [format %.1f [get_property $pin slew_max]]
      }
      set slack [worst_path_slack $pin $path_delay $through]
      set shown [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
      puts $channel "$name\t$direction\t$shown\t$slew"
      incr rows
    }
  }
  close $channel
  return $rows
}
