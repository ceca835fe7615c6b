# ==========================================================================
# model_ocv.tcl
# On-chip variation put back into a written timing model
# ==========================================================================

# write_timing_model sets the SDC's derates aside while it works, so its
# arcs are nominal. Sourced after it, in the same session with the SDC's
# derates in force, derate_timing_model takes each arc of the model again
# from the worst path out of (or into) its port, once derated and once with
# every derate unset, and moves the arc by the difference. The difference
# is taken on the same paths, so the model's own way of counting an arc
# (data delay less capture latency plus the check) is kept.
#
# A clock-to-output table is moved so that it gives the nominal arrival at
# the load that the SDC puts on the port, looked up as a user looks it up:
# at that load plus the pin's own capacitance (the block's wire), which the
# model declares and a user adds to the load it sees. As written, each
# table adds the driver's delay into the load on top of an arrival already
# taken with the block's own wire, which read 6 to 30 ps late against flat
# timing; set at the bare load, the tables read 20 to 30 ps late at SS.
#
# Delay tables stay nominal because the user's derate scales them (the
# sign-off command requires at least 5% on every cell, the models' too);
# set derated, they were derated twice at the top, 25 ps late at SS. A
# check arc is not scaled by a derate, so it carries its paths' variation
# itself. An input bounded by set_max_delay -ignore_clock_latency (the
# resets) gets an arc without the capture latency, which write_timing_model
# counts in.

# Worst setup or hold margin from one transition of an input to one clock,
# as the model counts it; empty when no such path is timed
proc model_margin {port transition role clock} {
  set side [dict get {setup max hold min} $role]
  set margin {}
  set path_ends [find_timing_paths -${transition}_from [get_ports $port] -path_delay $side \
    -group_path_count 100 -endpoint_path_count 1]
  foreach path_end $path_ends {
    if {[$path_end is_output_delay] || [$path_end is_unconstrained]
        || [get_name [$path_end target_clk]] ne $clock} {
      continue
    }
    set start   [get_property [lindex [get_property $path_end points] 0] arrival]
    set data    [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $start}]
    set latency [sta::time_sta_ui [$path_end target_clk_delay]]
    set check   [sta::time_sta_ui [$path_end margin]]
    # A port bounded by set_max_delay -ignore_clock_latency (the resets, at
    # both levels) gets its arc without the capture latency, as the top
    # counts it; such an arc is written as it stands, not moved
    if {[$path_end is_path_delay]} {
      set latency 0.0
      dict set ::model_latency_free [list $port $role $clock] 1
    }
    set value [expr {$role eq "setup" ? $data - $latency + $check : $latency - $data + $check}]
    if {$margin eq "" || $value > $margin} {
      set margin $value
    }
  }
  return $margin
}

# Latest (or earliest) arrival of one transition at an output, from its
# clock's edge
proc model_arrival {port transition side} {
  set arrival {}
  set path_ends [find_timing_paths -${transition}_to [get_ports $port] -path_delay $side \
    -group_path_count 100 -endpoint_path_count 1]
  foreach path_end $path_ends {
    if {[$path_end is_unconstrained]} {
      continue
    }
    set value [sta::time_sta_ui [$path_end data_arrival_time]]
    if {$arrival eq "" || ($side eq "max" && $value > $arrival) || ($side eq "min" && $value < $arrival)} {
      set arrival $value
    }
  }
  return $arrival
}

# Arcs of a model written by write_timing_model: {pin clock type table
# transition line value loads capacitance}, one for each value line of a
# setup, hold or clock-to-output arc
proc model_arcs {lines} {
  set arcs {}
  set pin {}
  set clock {}
  set type {}
  set table {}
  set loads {}
  set capacitance 0.0
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set clock {}
      set type {}
      set capacitance 0.0
    } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> capacitance]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set clock {}
      set type {}
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      set loads {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> axis]} {
      set loads [lmap load [split $axis ,] {string trim $load}]
    } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> value]
              && $type in {setup_rising hold_rising rising_edge}
              && $table in {rise_constraint fall_constraint cell_rise cell_fall}} {
      set transition [expr {[string match rise* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
      lappend arcs [list $pin $clock $type $table $transition $index $value $loads $capacitance]
    }
    incr index
  }
  return $arcs
}

# Value of a table at one load, linear between its points
proc table_value {loads values load} {
  set last [expr {[llength $loads] - 1}]
  for {set point 0} {$point < $last - 1 && $load > [lindex $loads [expr {$point + 1}]]} {incr point} {}
  set x0 [lindex $loads $point]
  set x1 [lindex $loads [expr {$point + 1}]]
  set y0 [lindex $values $point]
  set y1 [lindex $values [expr {$point + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc derate_timing_model {lib_file corner output_load report_file} {
  set ::model_latency_free [dict create]
  set channel [open $lib_file r]
  set lines [split [read $channel] \n]
  close $channel
  set arcs [model_arcs $lines]
  if {![llength $arcs]} {
    error "derate_timing_model: no setup, hold or clock-to-output arc in $lib_file"
  }

  # Clock-to-output tables of the SS and TT views are taken late, those of
  # the FF view early, since the chip times setup on the first two and hold
  # on the third
  set output_side [expr {$corner eq "FF" ? "min" : "max"}]

  # Each arc's figure with the SDC's derates, then with every derate unset
  set figures [dict create]
  foreach pass {derated nominal} {
    if {$pass eq "nominal"} {
      unset_timing_derate
    }
    foreach arc $arcs {
      lassign $arc pin clock type table transition
      set key [list $pin $clock $type $transition]
      if {[dict exists $figures $pass $key]} {
        continue
      }
      switch $type {
        setup_rising {set value [model_margin $pin $transition setup $clock]}
        hold_rising  {set value [model_margin $pin $transition hold $clock]}
        rising_edge  {set value [model_arrival $pin $transition $output_side]}
      }
      dict set figures $pass $key $value
    }
  }

  # Checks move by the difference, delay tables to the nominal arrival; an
  # arc whose path is not found again stays nominal and is listed
  set report [open $report_file w]
  puts $report [format "%-24s %-9s %-13s %-4s %10s %10s %10s %8s" \
    pin clock type edge written nominal derated change]
  set kept 0
  set moved 0
  set largest 0.0
  foreach arc $arcs {
    lassign $arc pin clock type table transition index value loads capacitance
    set key [list $pin $clock $type $transition]
    set derated [dict get $figures derated $key]
    set nominal [dict get $figures nominal $key]
    if {$derated eq "" || $nominal eq "" || ($type eq "rising_edge" && $nominal <= 0)} {
      incr kept
      puts $report [format "%-24s %-9s %-13s %-4s %10s %10s %10s %8s" $pin $clock $type $transition $value - - kept]
      continue
    }
    set line [lindex $lines $index]
    if {$type eq "rising_edge"} {
      if {![string match cell_* $table]} {
        continue
      }
      set numbers [lmap number [split $value ,] {string trim $number}]
      if {[llength $loads] != [llength $numbers] || [llength $loads] < 2} {
        error "derate_timing_model: $pin $table has [llength $numbers] values on [llength $loads] loads"
      }
      # The top looks the table up at its own load plus the pin's
      # capacitance (the block's wire), so the load that the SDC puts on
      # the port counts on top of that capacitance here too
      set shown [table_value $loads $numbers [expr {$output_load + $capacitance}]]
      set shift [expr {$nominal - $shown}]
      set values [lmap number $numbers {format %.5f [expr {$number + $shift}]}]
      set change [format "%+.2f" $shift]
    } elseif {[dict exists $::model_latency_free [list $pin [dict get {setup_rising setup hold_rising hold} $type] $clock]]} {
      set difference [expr {$derated - $value}]
      set values [list [format %.5f $derated]]
      set change [format "%+.2f" $difference]
      set shown $value
    } else {
      set difference [expr {$derated - $nominal}]
      set values [list [format %.5f [expr {$value + $difference}]]]
      set change [format "%+.2f" $difference]
      set largest [expr {max($largest, abs($difference))}]
      set shown $value
    }
    lset lines $index [regsub {values\("[^"]*"\)} $line "values(\"[join $values {,}]\")"]
    incr moved
    puts $report [format "%-24s %-9s %-13s %-4s %10.2f %10.2f %10.2f %8s" \
      $pin $clock $type $transition $shown $nominal $derated $change]
  }
  close $report

  set channel [open $lib_file.[pid] w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  file rename -force $lib_file.[pid] $lib_file
  puts "derate_timing_model: $moved values moved (largest check change [format %.1f $largest] ps), $kept kept nominal"
}
