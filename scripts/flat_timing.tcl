# ==========================================================================
# flat_timing.tcl
# Flat timing of the top with its four partitions
# ==========================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# One mode and one corner per session: setup at SS, hold at FF
set mode   [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
if {$mode ni {func shift} || $corner ni {SS FF}} {
  puts "FLAT_MODE must be func or shift and FLAT_CORNER SS or FF"
  exit 1
}
set path_delay [dict get {SS max FF min} $corner]

# The clock hierarchy report loads the design here too, under its own name
if {![info exists session]} {
  set session flat_timing
}
set check [expr {$session eq "flat_timing" ? [dict get {SS setup FF hold} $corner] : "clocks"}]

# The top's partition instances and SRAM Liberty, as its flow has them
source flow/top/settings.tcl

set top_netlist    [setting FLAT_TOP_NETLIST    build/top/final/final.v]
set stream_netlist [setting FLAT_STREAM_NETLIST build/stream/final/final.v]
set top_spef       [setting FLAT_TOP_SPEF       build/top/final/final.spef]
set stream_spef    [setting FLAT_STREAM_SPEF    build/stream/final/final.spef]
set sdc            [setting FLAT_SDC            constraints/bbrx_top.$mode.sdc]
set report_dir     [setting FLAT_REPORT_DIR     build/hier/reports]

# Development only: no SPEF, or no clock tree yet. Every figure is then an
# estimate and says so; the make targets never set these.
set no_spef     [expr {[setting FLAT_ALLOW_NO_SPEF 0] eq "1"}]
set ideal_clock [expr {[setting FLAT_IDEAL_CLOCKS 0] eq "1"}]
set estimate    {}
if {$no_spef} {
  lappend estimate "SPEF optional"
}
if {$ideal_clock} {
  lappend estimate "ideal clocks"
}
if {[llength $estimate]} {
  for {set line 0} {$line < 3} {incr line} {
    puts "$session: *** ESTIMATE ([join $estimate {, }]): development figures, not sign-off ***"
  }
}

file mkdir $report_dir
set stem        $report_dir/${session}_${mode}_$corner
set result_file $stem.txt

# The one-line result, also for a session that stops early
proc finish {verdict details} {
  global session mode corner check estimate result_file
  set line [format "%s  %-5s %-2s %-5s %s  %s" $session $mode $corner $check $verdict $details]
  if {[llength $estimate]} {
    append line "  ESTIMATE ([join $estimate {, }])"
  }
  set channel [open $result_file w]
  puts $channel $line
  close $channel
  puts $line
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set inputs [list $top_netlist $stream_netlist $sdc]
if {!$no_spef} {
  lappend inputs $top_spef $stream_spef
}
foreach input $inputs {
  if {![file readable $input]} {
    finish FAIL "missing $input"
  }
}

# ==========================================================================
# Libraries of the corner
# ==========================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# STA-1111: the FF SIMPLE view has arcs that the SS view lacks.
# STA-1212: timing groups on output ports in the kit's Liberty.
suppress_msg 1111 1212

# The kit's clock gates give the falling arc of an open gate a condition,
# which under case analysis (scan_en at 1 in shift) disables the default
# rising arc, so that no edge reaches the gated registers. A copy of each
# SEQ view without that condition is read instead.
set liberty_dir [file dirname $report_dir]/liberty
file mkdir $liberty_dir
set gate_condition {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}

foreach vt {R L SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    set liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
    if {$group eq "SEQ"} {
      set channel [open $liberty r]
      set text [read $channel]
      close $channel
      set arcs [regsub -all $gate_condition $text {\1} text]
      puts "$session: [file tail $liberty]: $arcs clock gate arcs without their condition"
      set liberty $liberty_dir/[file tail $liberty]
      set channel [open $liberty.[pid] w]
      puts -nonewline $channel $text
      close $channel
      file rename -force $liberty.[pid] $liberty
    }
    read_liberty $liberty
  }
}

# Typical only, derated in the SDC
read_liberty $sram_lib

# ==========================================================================
# Netlists
# ==========================================================================

read_verilog $stream_netlist
read_verilog $top_netlist
link_design -no_black_boxes $design

foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {![llength $instance] || [get_property $instance ref_name] ne "bbrx_stream"
      || ![get_property $instance is_hierarchical]} {
    finish FAIL "$partition is not a linked bbrx_stream"
  }
}

# ==========================================================================
# Constraints of the mode
# ==========================================================================

# The top's sign-off sees each partition as a Liberty macro, so its port
# budgets count from its own registers' mean clock arrival, and from the
# rx_clkN pin, where it has none. The partitions' clock pins are held at 0
# while the SDC is read, so that the same references are taken here.
set partition_clock_pins {}
foreach partition $partitions {
  lappend partition_clock_pins {*}[get_pins -quiet [list $partition/core_clk $partition/rx_clk]]
}
if {[llength $partition_clock_pins] != 2 * [llength $partitions]} {
  finish FAIL "the partitions' clock pins are not all found"
}
set_case_analysis 0 $partition_clock_pins
set ::clock_tree_built [expr {!$ideal_clock}]
read_sdc $sdc
unset_case_analysis $partition_clock_pins

# Each partition's own crossings between its rx_clk and core_clk, from the
# file that the partition's mode SDCs read
if {[catch {source constraints/bbrx_stream.crossings.sdc} message]} {
  finish FAIL "constraints/bbrx_stream.crossings.sdc: $message"
}
foreach partition $partitions {
  if {[catch {stream_crossings $partition/ rx_clk[string index $partition end]} message]} {
    finish FAIL "$partition crossings: $message"
  }
}

# The reference pins that at_mean_arrival chose for the port budgets, by
# clock, as the resolved constraints name them
set sdc_copy $stem.resolved.sdc
write_sdc -no_timestamp $sdc_copy
set channel [open $sdc_copy r]
set ::budget_references [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {\-clock \[get_clocks \{?([^\]\}]+)\}?\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]
      && !([dict exists $::budget_references $clock] && $pin in [dict get $::budget_references $clock])} {
    dict lappend ::budget_references $clock $pin
  }
}
close $channel

# ==========================================================================
# Parasitics: the top once, the partition once for each copy
# ==========================================================================

set spef_reads [list $top_spef {}]
foreach partition $partitions {
  lappend spef_reads $stream_spef $partition
}
set parasitics {}
foreach {spef path} $spef_reads {
  set level [expr {$path eq "" ? "top" : $path}]
  if {![file readable $spef]} {
    puts "$session: *** ESTIMATE: $spef is missing, so $level has no parasitics ***"
    lappend parasitics "$level none"
    lappend estimate "$level without SPEF"
    continue
  }
  lappend parasitics "$level $spef"
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Every driver must have its parasitics, except a top port, whose outside
# net no SPEF holds, and a cell whose output goes nowhere (the trees' dummy
# loads). Drivers are listed with one space of indent, and the loads that a
# partly annotated driver misses with two.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_file $stem.annotation.rpt
set channel [open $annotation_file w]
puts -nonewline $channel $annotation
close $channel
if {![regexp {Found \d+ unannotated drivers} $annotation]
    || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  finish FAIL "report_parasitic_annotation gave no count (see $annotation_file)"
}
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> driver] || [string first / $driver] < 0} {
    continue
  }
  set pin [get_pins -quiet $driver]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] <= 1} {
      continue
    }
  }
  incr unannotated
}

# ==========================================================================
# The clock hierarchy report goes on from here
# ==========================================================================

if {$session ne "flat_timing"} {
  return
}

# ==========================================================================
# Constraint checks
# ==========================================================================

set check_file $stem.check_setup.rpt
check_setup -verbose > $check_file
set channel [open $check_file r]
set constraint_report [read $channel]
close $channel
set unconstrained 0
regexp {(\d+) unconstrained endpoints?} $constraint_report -> unconstrained
set constraint_issues [llength [regexp -all -inline -line {^Warning.*$} $constraint_report]]

# ==========================================================================
# Slack
# ==========================================================================

set worst    [sta::worst_slack -$path_delay]
set total    [sta::total_negative_slack -$path_delay]
set failing  [sta::endpoint_violation_count $path_delay]
set reported [expr {abs($worst) < 1e6}]

# Worst slack of each level, over every timing endpoint
set level_worst [dict create]
set level_count [dict create]
foreach level [concat top $partitions] {
  dict set level_worst $level {}
  dict set level_count $level 0
}
foreach endpoint [sta::endpoints] {
  set name  [get_full_name $endpoint]
  set level [lindex [split $name /] 0]
  if {![dict exists $level_worst $level]} {
    set level top
  }
  set slack [get_property $endpoint slack_$path_delay]
  if {$slack eq "" || abs($slack) > 1e6} {
    continue
  }
  set previous [dict get $level_worst $level]
  if {$previous eq "" || $slack < $previous} {
    dict set level_worst $level $slack
  }
  if {$slack < 0} {
    dict incr level_count $level
  }
}

# ==========================================================================
# Reports
# ==========================================================================

set report_file $stem.rpt
set channel [open $report_file w]
puts $channel "Flat timing of $design, mode $mode, corner $corner, $check"
puts $channel "Netlists: $top_netlist, $stream_netlist (u_stream0 to u_stream3)"
puts $channel "Parasitics: [join $parasitics {, }]"
puts $channel "SDC: $sdc"
if {$ideal_clock} {
  puts $channel "Clocks: ideal (ESTIMATE)"
}
puts $channel ""
puts $channel "Port budget references"
dict for {clock pins} $::budget_references {
  foreach pin $pins {
    puts $channel [format "  %-9s %s" $clock $pin]
  }
}
puts $channel "  (a clock not listed counts from its pin)"
puts $channel ""
puts $channel [format "%-10s %12s %10s" level worst_ps failing]
dict for {level slack} $level_worst {
  set shown [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
  puts $channel [format "%-10s %12s %10d" $level $shown [dict get $level_count $level]]
}
puts $channel ""
puts $channel [format "Worst %s slack %.1f ps, TNS %.1f ps, %d failing endpoints, %d unconstrained, %d unannotated drivers" \
  $check $worst $total $failing $unconstrained $unannotated]
close $channel

set fields {slew cap fanout}
report_checks -path_delay $path_delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields $fields -digits 1 >> $report_file

# PHY ports, the partitions' rx ports seen from the top
foreach partition $partitions {
  set stream [string index $partition end]
  report_checks -path_delay $path_delay -from [get_ports phy${stream}_sample*] -group_path_count 2 \
    -fields $fields -digits 1 >> $report_file
  report_checks -path_delay $path_delay -to [get_ports phy${stream}_phase_req*] -group_path_count 2 \
    -fields $fields -digits 1 >> $report_file
}

# Paths across the partitions' core-side pins
report_checks -path_delay $path_delay \
  -through [get_pins -quiet {u_stream*/cfg_* u_stream*/sig_* u_stream*/dec_* u_stream*/sts_*}] \
  -group_path_count 5 -fields $fields -digits 1 >> $report_file

# Partition pins, for the comparison with the top timed through the views
source scripts/partition_pin_table.tcl
write_pin_table $stem.pins.tsv $partitions $path_delay 1

# ==========================================================================
# Verdict
# ==========================================================================

set problems {}
if {!$reported} {
  lappend problems "no $check path"
} elseif {$worst < 0} {
  lappend problems "negative slack"
}
if {$unconstrained > 0 || $constraint_issues > 0} {
  lappend problems "check_setup ($check_file)"
}
if {$unannotated > 0 && !$no_spef} {
  lappend problems "unannotated drivers ($annotation_file)"
}

set details [format "worst %.1f ps  tns %.1f ps  failing %d  unconstrained %d  unannotated %d" \
  $worst $total $failing $unconstrained $unannotated]
if {[llength $problems]} {
  finish FAIL "$details  ([join $problems {, }])"
}
finish PASS $details
