# ==========================================================================
# clock_report.tcl
# Clock skew and insertion per clock at one corner
# ==========================================================================

source flow/$::env(FLOW_LEVEL)/settings.tcl

# One corner per session, so that each figure is that corner's alone
set corner       $::env(CLOCK_CORNER)
set database     [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "5_cts.odb"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

suppress_message STA 1212
suppress_message STA 1111
foreach vt {R L SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
  }
}

read_db $build_dir/$database
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# ==========================================================================
# Parasitics: extracted once routed, else estimated from placement
# ==========================================================================

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join /tmp clock_report_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
}

# ==========================================================================
# Limits: the specification's, and the working budget of rx_clk
# ==========================================================================

# core_clk: skew across the hierarchy and insertion from the top's pin, of
# which the partition's own part is checked here as an upper bound
set limits {
  core_clk {skew 100 insertion 600 budget {}}
  rx_clk   {skew 80  insertion 350 budget 150}
}

# ==========================================================================
# Arrivals at the registers' clock pins
# ==========================================================================

# Each register's latency is the mean of its early and late arrivals, as
# the port budgets count it. Insertion is the late arrival. Both include
# the SDC's driving cell on the clock port, which stands for the top's
# driver, so they lie a little above the partition's own figure.
set failures 0
set report_file $build_dir/reports/clock_report_[file rootname [file tail $database]]_$corner.rpt
set report [open $report_file w]
puts $report [format "%-9s %-6s %9s %9s %9s %9s %9s  %s" clock corner registers mean_ps min_ps max_ps skew_ps "insertion_ps (late)"]

foreach {clock limit} $limits {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]
  if {[llength $pins] == 0} {
    error "clock_report: no register on $clock"
  }
  set means {}
  set lates {}
  set latest_pin ""
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} {
      error "clock_report: no clock arrival at [get_full_name $pin]"
    }
    lappend means [expr {($early + $late) / 2.0}]
    lappend lates $late
  }
  set mean      [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
  set earliest  [tcl::mathfunc::min {*}$means]
  set latest    [tcl::mathfunc::max {*}$means]
  set skew      [expr {$latest - $earliest}]
  set insertion [tcl::mathfunc::max {*}$lates]

  set verdict PASS
  if {$skew > [dict get $limit skew]} {
    set verdict FAIL
  }
  if {$corner eq "SS" && $insertion > [dict get $limit insertion]} {
    set verdict FAIL
  }
  if {$verdict eq "FAIL"} {
    incr failures
  }
  set note ""
  if {$corner eq "SS" && [dict get $limit budget] ne "" && $insertion > [dict get $limit budget]} {
    set note "  over the working budget of [dict get $limit budget] ps"
  }
  set line [format "%-9s %-6s %9d %9.1f %9.1f %9.1f %9.1f %9.1f  %s (limits: skew %d, insertion %d)%s" \
    $clock $corner [llength $pins] $mean $earliest $latest $skew $insertion $verdict \
    [dict get $limit skew] [dict get $limit insertion] $note]
  puts $report $line
  puts "clock_report: $line"
}
close $report

if {$failures > 0} {
  puts "clock_report: $failures clocks over the limits"
  exit 1
}
