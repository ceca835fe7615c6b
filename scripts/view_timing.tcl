# ==========================================================================
# view_timing.tcl
# Top timed through the partition views, against flat timing
# ==========================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode   [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
if {$mode ni {func shift} || $corner ni {SS FF}} {
  puts "FLAT_MODE must be func or shift and FLAT_CORNER SS or FF"
  exit 1
}
set path_delay [dict get {SS max FF min} $corner]
set check      [dict get {SS setup FF hold} $corner]

source flow/top/settings.tcl

set top_netlist [setting FLAT_TOP_NETLIST build/top/final/final.v]
set top_spef    [setting FLAT_TOP_SPEF    build/top/final/final.spef]
set view_lib    [setting VIEW_LIB         build/stream/views/bbrx_stream_$corner.lib]
set sdc         [setting FLAT_SDC         constraints/bbrx_top.$mode.sdc]
set report_dir  [setting FLAT_REPORT_DIR  build/hier/reports]
set flat_table  $report_dir/flat_timing_${mode}_$corner.pins.tsv
set stem        $report_dir/view_timing_${mode}_$corner
set result_file $stem.txt

# Flat timing and the views must agree within 2% of the core_clk period
set agreement_ps [expr {0.02 * 868}]

file mkdir $report_dir

proc finish {verdict details} {
  global mode corner check result_file
  set line [format "view_timing  %-5s %-2s %-5s %s  %s" $mode $corner $check $verdict $details]
  set channel [open $result_file w]
  puts $channel $line
  close $channel
  puts $line
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach input [list $top_netlist $top_spef $view_lib $sdc $flat_table] {
  if {![file readable $input]} {
    finish FAIL "missing $input"
  }
}

# ==========================================================================
# Libraries, netlist, constraints and parasitics
# ==========================================================================

# The kit's cells with its clock gates made transparent, as flat timing
# reads them: with the plain views, scan_en at 1 in shift mode stops every
# edge at the gates, and the top's gated registers behind the partitions'
# sig_* pins go untimed
suppress_msg 1111 1212
source flow/scripts/gate_liberty.tcl
read_cell_liberty $corner [file dirname $report_dir]/liberty
read_liberty $sram_lib
read_liberty $view_lib
read_verilog $top_netlist
link_design -no_black_boxes $design
# The partitions' clock pins are held at 0 while the SDC is read, as flat
# timing holds them, so that at_mean_arrival takes the same reference pins
# at both: the top's own registers, and for rx_clkN, which reaches no top
# register, the clock's ideal edge, as the sign-off's resolved constraints
# have it. Left free, the views' clock pins would count as registers here
# and each rx_clkN budget would start at its partition's pin.
set partition_clock_pins {}
foreach partition $partitions {
  lappend partition_clock_pins {*}[get_pins -quiet [list $partition/core_clk $partition/rx_clk]]
}
if {[llength $partition_clock_pins] != 2 * [llength $partitions]} {
  finish FAIL "the partitions' clock pins are not all found"
}
set_case_analysis 0 $partition_clock_pins
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis $partition_clock_pins
read_spef $top_spef

# ==========================================================================
# Slew bounds of the views
# ==========================================================================

# Each bounded input pin carries max_transition in the view, read here from
# its text so that a view without any bound fails
set channel [open $view_lib r]
set text [read $channel]
close $channel
set bounds [dict create]
foreach {match pin bound} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*max_transition : ([0-9.]+);} $text] {
  dict set bounds $pin $bound
}
set over {}
if {![dict size $bounds]} {
  lappend over "$view_lib has no max_transition on any input pin"
}
foreach partition $partitions {
  dict for {port bound} $bounds {
    set pin [get_pins -quiet [list $partition/$port]]
    if {![llength $pin]} {
      finish FAIL "$partition/$port of the view is not in the netlist"
    }
    set slew [get_property $pin slew_max]
    if {$slew > $bound} {
      lappend over [format "%s/%s %.1f ps over %s ps" $partition $port $slew $bound]
    }
  }
}

# The views are written with the clock transitions of view_clocks.tcl at
# the clock pins; the top must deliver each within the tolerance
source flow/stream/view_clocks.tcl
set clock_lines {}
foreach partition $partitions {
  dict for {port transition} [dict get $view_clock_transition $corner] {
    set pin [get_pins -quiet [list $partition/$port]]
    if {![llength $pin]} {
      finish FAIL "$partition/$port is not in the netlist"
    }
    foreach side {max min} {
      set slew [get_property $pin slew_$side]
      set line [format "%s/%s %s %.1f ps, view %s ps" $partition $port $side $slew $transition]
      if {abs($slew - $transition) > $view_clock_tolerance} {
        lappend over "$line: more than $view_clock_tolerance ps apart"
      }
      lappend clock_lines $line
    }
  }
}

# ==========================================================================
# Slack at the partition pins against flat timing
# ==========================================================================

source scripts/partition_pin_table.tcl
write_pin_table $stem.pins.tsv $partitions $path_delay 0

proc read_pin_table {file} {
  set table [dict create]
  set channel [open $file r]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line \t] pin direction slack
    dict set table $pin [list $direction $slack]
  }
  close $channel
  return $table
}

set flat [read_pin_table $flat_table]
set view [read_pin_table $stem.pins.tsv]
if {[lsort [dict keys $flat]] ne [lsort [dict keys $view]]} {
  finish FAIL "the pin tables of $flat_table and $stem.pins.tsv list different pins"
}

# Pins are compared by group (a bus, or a port family such as cfg_*), each
# group's worst slack in each partition copy, since that is what a timing
# sign-off judges; every pin is listed in the report as well
proc pin_group {pin} {
  lassign [split $pin /] partition port
  set port [regsub {\[[0-9]+\]$} $port {}]
  if {$port in {phy_sample phy_phase_req scan_in scan_out scan_en core_rst_n rx_rst_n}} {
    return "$partition $port"
  }
  return "$partition [lindex [split $port _] 0]_*"
}

set report_file $stem.rpt
set channel [open $report_file w]
puts $channel "Top through the partition views against flat timing, mode $mode, corner $corner, $check"
puts $channel "View: $view_lib, SDC: $sdc, bound on the difference [format %.1f $agreement_ps] ps"
puts $channel ""
set groups [dict create]
set untimed 0
set apart {}
dict for {pin entry} $flat {
  lassign $entry direction flat_slack
  set view_slack [lindex [dict get $view $pin] 1]
  if {$flat_slack eq "-" && $view_slack eq "-"} {
    incr untimed
    continue
  }
  set group [pin_group $pin]
  if {![dict exists $groups $group]} {
    dict set groups $group {{} {}}
  }
  lassign [dict get $groups $group] flat_worst view_worst
  if {$flat_slack ne "-" && ($flat_worst eq "" || $flat_slack < $flat_worst)} {
    set flat_worst $flat_slack
  }
  if {$view_slack ne "-" && ($view_worst eq "" || $view_slack < $view_worst)} {
    set view_worst $view_slack
  }
  dict set groups $group [list $flat_worst $view_worst]
}
puts $channel [format "%-10s %-14s %10s %10s %10s" partition group flat_ps view_ps diff_ps]
set compared 0
set widest   0.0
dict for {group entry} $groups {
  lassign $entry flat_worst view_worst
  lassign $group partition port
  if {$flat_worst eq "" || $view_worst eq ""} {
    lappend apart "$group timed on one side only"
    puts $channel [format "%-10s %-14s %10s %10s %10s" $partition $port \
      [expr {$flat_worst eq "" ? "-" : $flat_worst}] [expr {$view_worst eq "" ? "-" : $view_worst}] -]
    continue
  }
  set difference [expr {$view_worst - $flat_worst}]
  set widest [expr {max($widest, abs($difference))}]
  set mark ""
  if {abs($difference) > $agreement_ps} {
    lappend apart [format "%s %.1f ps apart" $group $difference]
    set mark "  apart"
  }
  puts $channel [format "%-10s %-14s %10.1f %10.1f %10.1f%s" $partition $port $flat_worst $view_worst $difference $mark]
  incr compared
}
puts $channel ""
puts $channel "Clock transitions at the partitions' clock pins:"
foreach line $clock_lines {
  puts $channel "  $line"
}
puts $channel ""
puts $channel "Slew over the views' bounds:"
foreach line $over {
  puts $channel "  $line"
}
puts $channel ""
puts $channel "Every pin, worst slack flat and through the view:"
dict for {pin entry} $flat {
  puts $channel [format "  %-32s %-7s %10s %10s" $pin [lindex $entry 0] [lindex $entry 1] [lindex [dict get $view $pin] 1]]
}
close $channel

set details [format "%d pin groups compared, %d pins untimed in both, widest difference %.1f ps, %d groups apart, %d slews off their bound" \
  $compared $untimed $widest [llength $apart] [llength $over]]
if {[llength $apart] || [llength $over] || !$compared} {
  finish FAIL $details
}
finish PASS $details
