# ==========================================================================
# gray_skew.tcl
# Delay and bit-to-bit skew of every Gray pointer bus
# ==========================================================================

set stage_input [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "4_place.odb"}]
source flow/scripts/load.tcl

# The final database is timed on its extracted parasitics, any other on
# placement estimates
set spef $build_dir/[file rootname $stage_input].spef
if {[file exists $spef]} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  puts "gray_skew: parasitics from $spef"
} elseif {[string match final/* $stage_input]} {
  error "gray_skew: $spef is missing"
} else {
  estimate_parasitics -placement
  puts "gray_skew: parasitics estimated from placement"
}

# Each bit's delay is its bound less its slack: launch clock to the first
# synchronizer stage, clock latency left out, setup time included, as the
# set_max_delay -ignore_clock_latency check counts it
set failures 0
set report [open $build_dir/reports/gray_skew.rpt w]
puts $report [format "%-10s %-14s %-3s %6s %6s %6s %6s" copy bus corner bits max_ps min_ps skew_ps]

foreach {bus pattern} $gray_buses {
  set pins [get_pins $pattern/D]
  if {[llength $pins] < 2} {
    error "gray_skew: $bus has [llength $pins] bits at $pattern"
  }
  foreach {corner label} {slow SS fast FF} {
    set delays {}
    foreach pin $pins {
      set path [lindex [find_timing_paths -to $pin -path_delay max -scenes $corner] 0]
      if {$path eq ""} {
        error "gray_skew: no timed path to [get_full_name $pin]"
      }
      lappend delays [expr {$gray_delay_limit - [get_property $path slack]}]
    }
    set longest  [tcl::mathfunc::max {*}$delays]
    set shortest [tcl::mathfunc::min {*}$delays]
    set skew     [expr {$longest - $shortest}]
    set line [format "%-10s %-14s %-3s %6d %6.1f %6.1f %6.1f" alone $bus $label [llength $pins] $longest $shortest $skew]
    if {$longest > $gray_delay_limit || $skew > $gray_skew_limit} {
      append line "  FAIL"
      incr failures
    }
    puts $report $line
    puts "gray_skew: $line"
  }
}

# ==========================================================================
# The four copies in the top
# ==========================================================================

# On the final databases each copy is timed again in its place, in flat
# sessions of OpenSTA on both levels' netlists and SPEF (one a corner),
# since the top's database holds the partition as an abstract
if {[string match final/* $stage_input]} {
  set hierarchy_dir $build_dir/reports/gray_skew_hierarchy
  foreach corner {SS FF} {
    set ::env(FLAT_CORNER)     $corner
    set ::env(FLAT_REPORT_DIR) $hierarchy_dir
    file delete $hierarchy_dir/gray_skew_func_$corner.rpt
    if {[catch {exec sta -no_init -no_splash -threads [thread_count] -exit scripts/gray_skew_hierarchy.tcl \
                  > $hierarchy_dir.$corner.log 2>@1} message]} {
      puts "gray_skew: the copies at $corner did not pass ($hierarchy_dir.$corner.log)"
      incr failures
    }
    if {![file readable $hierarchy_dir/gray_skew_func_$corner.rpt]} {
      puts "gray_skew: no report of the copies at $corner"
      incr failures
      continue
    }
    set channel [open $hierarchy_dir/gray_skew_func_$corner.rpt r]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    foreach line $lines {
      puts $report $line
      puts "gray_skew: $line"
    }
  }
}
close $report

if {$failures > 0} {
  puts "gray_skew: $failures buses over the limits ($gray_delay_limit ps delay, $gray_skew_limit ps skew)"
  exit 1
}
puts "gray_skew: PASS"
