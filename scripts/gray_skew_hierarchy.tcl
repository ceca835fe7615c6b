# ==========================================================================
# gray_skew_hierarchy.tcl
# Gray pointer buses of each partition copy in the top
# ==========================================================================

# Loaded as flat timing loads both levels, with each partition's crossing
# bounds; one corner per session (FLAT_CORNER)
set ::env(FLAT_MODE) func
set session gray_skew
source scripts/flat_timing.tcl

# The buses and limits are the partition's settings
set settings [interp create]
$settings eval {source flow/stream/settings.tcl}
foreach name {gray_buses gray_delay_limit gray_skew_limit} {
  set $name [$settings eval [list set $name]]
}
interp delete $settings

# Each bit's delay is its bound less its slack, as in gray_skew.tcl
set report_file $stem.rpt
set channel [open $report_file w]
set failures 0
foreach partition $partitions {
  foreach {bus pattern} $gray_buses {
    set pins [get_pins -quiet $partition/$pattern/D]
    if {[llength $pins] < 2} {
      finish FAIL "$partition $bus has [llength $pins] bits at $pattern"
    }
    set delays {}
    foreach pin $pins {
      set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
      if {$path eq ""} {
        finish FAIL "no timed path to [get_full_name $pin]"
      }
      lappend delays [expr {$gray_delay_limit - [get_property $path slack]}]
    }
    set longest  [tcl::mathfunc::max {*}$delays]
    set shortest [tcl::mathfunc::min {*}$delays]
    set skew     [expr {$longest - $shortest}]
    set line [format "%-10s %-14s %-3s %6d %6.1f %6.1f %6.1f" \
      $partition $bus $corner [llength $pins] $longest $shortest $skew]
    if {$longest > $gray_delay_limit || $skew > $gray_skew_limit} {
      append line "  FAIL"
      incr failures
    }
    puts $channel $line
    puts "gray_skew: $line"
  }
}
close $channel

if {$failures > 0} {
  finish FAIL "$failures buses over the limits ($gray_delay_limit ps delay, $gray_skew_limit ps skew)"
}
finish PASS "every bus of the four copies within $gray_delay_limit ps delay and $gray_skew_limit ps skew"
