# ==========================================================================
# partition_pin_table.tcl
# Worst slack at each partition data pin, flat or through views
# ==========================================================================

# Sourced by flat_timing.tcl and view_timing.tcl once their design is timed.
# A pin's slack is the worst over the leaf pins that only paths through it
# reach: inside the partition for an input, at the top for an output. Where
# the partition is a Liberty cell, its own input pin is the endpoint.

proc leaf_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

proc worst_pin_slack {pins path_delay} {
  set worst {}
  foreach pin $pins {
    set slack [get_property $pin slack_$path_delay]
    if {$slack eq "" || abs($slack) > 1e6} {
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
      if {$direction eq "input"} {
        if {$flat} {
          set pins [leaf_loads [get_nets -quiet [list $name]]]
        } else {
          set pins [list $pin]
          set slew [format %.1f [get_property $pin slew_max]]
        }
      } else {
        set net [get_nets -quiet -of_objects $pin]
        set pins {}
        foreach top_pin [leaf_loads $net] {
          if {![string match $partition/* [get_full_name $top_pin]]} {
            lappend pins $top_pin
          }
        }
        foreach top_port [get_ports -quiet -of_objects $net] {
          if {[get_property $top_port direction] eq "output"} {
            lappend pins $top_port
          }
        }
      }
      set slack [worst_pin_slack $pins $path_delay]
      set shown [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
      puts $channel "$name\t$direction\t$shown\t$slew"
      incr rows
    }
  }
  close $channel
  return $rows
}
