# ==========================================================================
# stream_eco.tcl
# Vt swaps for the routed partition's last misses
# ==========================================================================

set ::clock_tree_built 1
set stage_input [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "6_route.odb"}]
# The swap list; a later round on another database names its own
set swap_list [expr {[info exists ::env(ECO_SWAPS)] ? $::env(ECO_SWAPS) : "6_eco_swaps.txt"}]
source flow/scripts/load.tcl

set block [ord::get_db_block]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# ==========================================================================
# Timing on extracted parasitics
# ==========================================================================

# Parasitics come from a separate extraction of the routed database
# (stream_extract.tcl), since extracting here would drop the router's
# patches. Nets of swapped cells keep their placement estimate.
estimate_parasitics -placement
set spef $build_dir/[file rootname $stage_input].spef
read_spef -corner slow $spef
read_spef -corner fast $spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -violators

# ==========================================================================
# Setup by Vt swap
# ==========================================================================

# Only cells of the same size in a faster Vt are taken, whose pins are drawn
# alike in every Vt, so no net is routed again. Flops keep their Vt: a
# trial that swapped them lost 2.3 ps of hold at FF on scan paths. The
# global router must track the swaps, or its callback crashes on the first
# swap (signal 11 in GlobalRouter::addDirtyNet).
global_route -start_incremental
unset_dont_use [get_lib_cells *_SL]
set_dont_use [lsearch -all -inline -not $dont_use *_SL]
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_size_down -skip_last_gasp -repair_tns 100 -verbose

# ==========================================================================
# Slew by a faster driver
# ==========================================================================

# A few long nets end 1% to 2% over the slew limit once extracted. Their
# drivers move to the next faster Vt of the same size, which needs no new
# route. A larger driver would need its nets routed again, and a trial of
# that on one net restarted the router over the whole partition (840
# markers after its first pass), so an SLVT driver is left as it is.
set faster {_R _L _L _SL}

set slew_report $build_dir/reports/6_eco_slew.rpt
for {set round 1} {$round <= 3} {incr round} {
  report_check_types -max_slew -violators > $slew_report
  set pins {}
  set stream [open $slew_report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  puts "eco: round $round, [llength $pins] pins over the slew limit"
  if {[llength $pins] == 0} {
    break
  }
  set drivers {}
  foreach pin $pins {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [[sta::sta_to_db_pin $driver] getInst] $pin
    }
  }
  set swapped 0
  dict for {inst pin} $drivers {
    set name [[$inst getMaster] getName]
    regexp {^(\w+?)_ASAP7_75t(_[RLS]+)$} $name -> base vt
    if {![dict exists $faster $vt]} {
      puts "eco: slew at $pin, driver [$inst getName] is already $name"
      continue
    }
    set target ${base}_ASAP7_75t[dict get $faster $vt]
    puts "eco: slew at $pin, driver [$inst getName] $name to $target"
    replace_cell [$inst getName] $target
    incr swapped
  }
  if {$swapped == 0} {
    break
  }
}
set_dont_use $dont_use
global_route -end_incremental

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# ==========================================================================
# Swap list
# ==========================================================================

# The swaps are applied to the routed database in a session of its own
# (eco_apply.tcl), because the incremental global route here drops the
# detailed wires of every net it touched, three nets in the first run.
set stream [open $build_dir/$swap_list w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    error "eco: [$inst getName] is new, and a Vt swap adds no cell"
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $start_masters $name]} {
    puts $stream "$name [dict get $start_masters $name] $master"
    incr count
  }
}
close $stream
puts "eco: $count cells swapped, listed in $build_dir/$swap_list"
