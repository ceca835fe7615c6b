# ==========================================================================
# top_clock_report.tcl
# core_clk skew and insertion across the hierarchy
# ==========================================================================

# Sourced by a stage with both corners loaded and clocks propagated. Each
# register's latency is the mean of its early and late arrivals at one
# corner, as the port budgets count it (at_mean_arrival in the SDC).
# A partition's registers span its core_clk pin's arrival plus the clock
# tree paths of its Liberty view at that corner.

# --------------------------------------------------------------------------
# Partition clock tree paths from the Liberty views
# --------------------------------------------------------------------------

# {min ps max ps} of the rising clock tree paths on one pin
proc clock_tree_paths {lib_file pin_name} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "clock_report: $lib_file is not in ps"
  }
  if {![regexp -indices "pin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)" $text found]} {
    error "clock_report: no pin $pin_name in $lib_file"
  }
  set body [string range $text [lindex $found 1] end]
  set next [string first "pin(" $body]
  if {$next > 0} {
    set body [string range $body 0 $next]
  }
  set paths {}
  foreach side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"\s*([-0-9.eE+]+)} $side]
    if {![regexp $pattern $body -> value]} {
      error "clock_report: no ${side}_clock_tree_path on $pin_name in $lib_file"
    }
    dict set paths $side $value
  }
  return $paths
}

# {corner {early ps late ps}} of a clock's rising edge at a pin, from the
# clock paths that OpenSTA keeps on the pin's vertex. A clock path's tag
# reads "index corner transition clock edge (clock prop) ...". A pin can
# hold several per corner, one for each exception state, so the earliest
# and the latest are kept.
proc clock_pin_times {pin clock} {
  set edge_time [[sta::find_clock $clock] time rise]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach {min_max side} {min early max late} {
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      lassign [split [$path tag]] index corner transition path_clock path_edge kind
      if {$kind ne "(clock" || $path_clock ne $clock || $path_edge ne "^"} {
        continue
      }
      set time [expr {([$path arrival] - $edge_time) * 1e12}]
      if {[dict exists $times $corner $side]} {
        set time [tcl::mathfunc::$min_max $time [dict get $times $corner $side]]
      }
      dict set times $corner $side $time
    }
    $paths finish
  }
  return $times
}

set partition_master [[[ord::get_db_block] findInst [lindex $partitions 0]] getMaster]
set internal {}
foreach corner {slow fast} {
  foreach lib [dict get $macro_libs $corner] {
    if {[string match "[$partition_master getName]_*.lib" [file tail $lib]]} {
      dict set internal $corner [clock_tree_paths $lib core_clk]
    }
  }
  if {![dict exists $internal $corner]} {
    error "clock_report: no Liberty view of [$partition_master getName] at $corner"
  }
}

# --------------------------------------------------------------------------
# Arrivals at both levels
# --------------------------------------------------------------------------

set clock_limits {skew 100 insertion 600}
set report_name [expr {[info exists clock_report_name] ? $clock_report_name : "clock"}]
set report [open $build_dir/reports/$report_name.rpt w]
puts $report [format "%-22s %-5s %6s %8s %8s %8s %8s" item corner pins mean_ps min_ps max_ps late_ps]

# The top's own registers: every core_clk register but the partitions and
# SRAMs, which are blocks
sta::worst_slack_cmd max
set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend register_pins $pin
  }
}
if {[llength $register_pins] == 0} {
  error "clock_report: no register of the top on core_clk"
}

set clock_failures 0
foreach corner {slow fast} {
  set means {}
  set lates {}
  foreach pin $register_pins {
    set times [dict get [clock_pin_times $pin core_clk] $corner]
    lappend means [expr {([dict get $times early] + [dict get $times late]) / 2}]
    lappend lates [dict get $times late]
  }
  set top_mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
  set lowest   [tcl::mathfunc::min {*}$means]
  set highest  [tcl::mathfunc::max {*}$means]
  set latest   [tcl::mathfunc::max {*}$lates]
  puts $report [format "%-22s %-5s %6d %8.1f %8.1f %8.1f %8.1f" top_registers $corner [llength $means] \
    $top_mean $lowest $highest $latest]

  foreach name $partitions {
    set times [dict get [clock_pin_times [get_pins $name/core_clk] core_clk] $corner]
    set pin_mean [expr {([dict get $times early] + [dict get $times late]) / 2}]
    set first [expr {$pin_mean + [dict get $internal $corner min]}]
    set last  [expr {$pin_mean + [dict get $internal $corner max]}]
    set late  [expr {[dict get $times late] + [dict get $internal $corner max]}]
    puts $report [format "%-22s %-5s %6s %8.1f %8.1f %8.1f %8.1f" $name/core_clk $corner pin \
      $pin_mean $first $last $late]
    set lowest  [expr {min($lowest, $first)}]
    set highest [expr {max($highest, $last)}]
    set latest  [expr {max($latest, $late)}]
  }

  foreach name [concat $deskew_srams $payload_srams] {
    foreach pin {rclk wclk} {
      set times [clock_pin_times [get_pins $name/$pin] core_clk]
      if {![dict exists $times $corner]} {
        continue
      }
      set times [dict get $times $corner]
      puts $report [format "%-22s %-5s %6s %8.1f %8s %8s %8.1f" [lindex [split $name /] end-2]/$pin $corner pin \
        [expr {([dict get $times early] + [dict get $times late]) / 2}] - - [dict get $times late]]
    }
  }

  set skew [expr {$highest - $lowest}]
  set verdict PASS
  if {$skew > [dict get $clock_limits skew] || ($corner eq "slow" && $latest > [dict get $clock_limits insertion])} {
    set verdict FAIL
    incr clock_failures
  }
  set line [format "core_clk %-5s skew_ps %6.1f insertion_ps %6.1f  %s (limits: skew %d, insertion %d at SS)" \
    $corner $skew $latest $verdict [dict get $clock_limits skew] [dict get $clock_limits insertion]]
  puts $report $line
  puts "clock_report: $line"
}
close $report
