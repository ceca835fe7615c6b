# ==========================================================================
# clock_hierarchy.tcl
# Clock skew and insertion across the top and partitions
# ==========================================================================

# Mission mode only: in scan shift the clock gates' SE is held at 1, and
# OpenSTA then passes no edge through them
set ::env(FLAT_MODE) func
set session clock_hierarchy
source scripts/flat_timing.tcl

if {$ideal_clock} {
  finish FAIL "ideal clocks have no tree to measure"
}

# ==========================================================================
# Limits
# ==========================================================================

# core_clk from the top's pin to every sink of the hierarchy; each rx_clkN
# from its partition's pin to the sinks inside it
set core_skew_limit      100
set core_insertion_limit 600
set rx_skew_limit        80
set rx_insertion_limit   350

# ==========================================================================
# Sinks and arrivals
# ==========================================================================

# A sink is a register's clock pin or an SRAM's clock pin (rclk, wclk)
proc sinks {clock} {
  global deskew_srams payload_srams
  set pins  [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]
  set names [lmap pin $pins {get_full_name $pin}]
  foreach pin [get_pins -of_objects [get_cells [concat $deskew_srams $payload_srams]]] {
    set clocks [lmap arriving [get_property $pin clocks] {get_name $arriving}]
    if {[get_property $pin is_clock] && $clock in $clocks && [get_full_name $pin] ni $names} {
      lappend pins $pin
    }
  }
  return $pins
}

proc level_of {pin} {
  global partitions
  set level [lindex [split [get_full_name $pin] /] 0]
  return [expr {$level in $partitions ? $level : "top"}]
}

# Early and late arrival of the rising edge; a pin that no clock reaches
# fails the session
proc arrivals {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
    finish FAIL "no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# A partition pin has no timing node of its own, so its arrival is taken at
# the driver of the top's net into it. The top's wire up to the pin then
# counts into the partition's insertion.
proc pin_arrivals {partition port} {
  set net [get_nets -of_objects [get_pins $partition/$port]]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
      return [arrivals $pin]
    }
  }
  set top_ports [get_ports -quiet -of_objects $net]
  if {[llength $top_ports] == 1} {
    return [arrivals [sta::find_pin [get_full_name $top_ports]]]
  }
  finish FAIL "no driver found for $partition/$port"
}

# Each sink's latency is the mean of its early and late arrivals, as the
# port budgets count it, and its insertion is the late arrival, both from
# a reference time. Returns count, mean, earliest, latest, skew, insertion.
proc figures {pins reference} {
  set means {}
  set lates {}
  foreach pin $pins {
    lassign [arrivals $pin] early late
    lappend means [expr {($early + $late) / 2.0 - $reference}]
    lappend lates [expr {$late - $reference}]
  }
  set earliest [tcl::mathfunc::min {*}$means]
  set latest   [tcl::mathfunc::max {*}$means]
  return [list [llength $means] [expr {[tcl::mathop::+ {*}$means] / [llength $means]}] \
    $earliest $latest [expr {$latest - $earliest}] [tcl::mathfunc::max {*}$lates]]
}

proc row {clock level values pin_time verdict} {
  global channel
  lassign $values count mean earliest latest skew insertion
  set pin_text [expr {$pin_time eq "" ? "-" : [format %.1f $pin_time]}]
  set line [format "%-9s %-10s %7d %9s %9.1f %9.1f %9.1f %9.1f %12.1f  %s" \
    $clock $level $count $pin_text $mean $earliest $latest $skew $insertion $verdict]
  puts $channel $line
  puts $line
}

# ==========================================================================
# Report
# ==========================================================================

set report_file $stem.rpt
set channel [open $report_file w]
puts $channel "Clock skew and insertion across the hierarchy, corner $corner, mode func"
puts $channel "Netlists: $top_netlist, $stream_netlist (u_stream0 to u_stream3)"
puts $channel "Parasitics: [join $parasitics {, }]"
puts $channel ""
puts $channel "core_clk rows count from the top's core_clk pin, rx_clkN rows from the partition's"
puts $channel "rx_clk pin. pin_ps is the late arrival at the partition pin, from the top's pin."
puts $channel "Arrivals include the SDC's driving cell on the clock port."
puts $channel ""
set header [format "%-9s %-10s %7s %9s %9s %9s %9s %9s %12s  %s" \
  clock level sinks pin_ps mean_ps min_ps max_ps skew_ps insertion_ps verdict]
puts $channel $header
puts $header

# core_clk: each level, then the whole hierarchy
set misses {}
set core_pins [sinks core_clk]
set by_level [dict create]
foreach pin $core_pins {
  dict lappend by_level [level_of $pin] $pin
}
foreach level [concat top $partitions] {
  if {![dict exists $by_level $level]} {
    finish FAIL "no core_clk sink in $level"
  }
  set pin_time ""
  if {$level ne "top"} {
    set pin_time [lindex [pin_arrivals $level core_clk] 1]
  }
  row core_clk $level [figures [dict get $by_level $level] 0.0] $pin_time ""
}

set whole [figures $core_pins 0.0]
set verdict PASS
if {[lindex $whole 4] > $core_skew_limit} {
  set verdict FAIL
  lappend misses "core_clk skew over $core_skew_limit ps"
}
if {[lindex $whole 5] > $core_insertion_limit} {
  set verdict FAIL
  lappend misses "core_clk insertion over $core_insertion_limit ps"
}
row core_clk all $whole "" "$verdict (skew $core_skew_limit, insertion $core_insertion_limit)"

# Each rx_clkN, over the sinks inside its partition
set rx_skew      0.0
set rx_insertion 0.0
foreach partition $partitions {
  set clock rx_clk[string index $partition end]
  set pins [sinks $clock]
  if {![llength $pins]} {
    finish FAIL "no sink on $clock"
  }
  foreach pin $pins {
    if {[level_of $pin] ne $partition} {
      finish FAIL "$clock reaches [get_full_name $pin] outside $partition"
    }
  }
  set pin_time [lindex [pin_arrivals $partition rx_clk] 1]
  set values [figures $pins $pin_time]
  set rx_skew      [expr {max($rx_skew, [lindex $values 4])}]
  set rx_insertion [expr {max($rx_insertion, [lindex $values 5])}]
  set verdict PASS
  if {[lindex $values 4] > $rx_skew_limit} {
    set verdict FAIL
    lappend misses "$clock skew over $rx_skew_limit ps"
  }
  if {[lindex $values 5] > $rx_insertion_limit} {
    set verdict FAIL
    lappend misses "$clock insertion over $rx_insertion_limit ps"
  }
  row $clock $partition $values $pin_time "$verdict (skew $rx_skew_limit, insertion $rx_insertion_limit)"
}
close $channel

# ==========================================================================
# Verdict
# ==========================================================================

if {$unannotated > 0 && !$no_spef} {
  lappend misses "$unannotated unannotated drivers ($annotation_file)"
}

set details [format "core_clk skew %.1f ps insertion %.1f ps  rx_clk skew %.1f ps insertion %.1f ps" \
  [lindex $whole 4] [lindex $whole 5] $rx_skew $rx_insertion]
if {[llength $misses]} {
  finish FAIL "$details  ([join $misses {, }])"
}
finish PASS $details
