# ==========================================================================
# top_place_repair.tcl
# Port buffers to their ports, and setup repair on the legal top placement
# ==========================================================================

set stage_input  [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "4_place.odb"}]
set stage_output [expr {[info exists ::env(FLOW_OUTPUT)] ? $::env(FLOW_OUTPUT) : "4_repair.odb"}]
source flow/scripts/load.tcl

estimate_parasitics -placement

proc slack_line {label} {
  puts [format "top_repair: %-12s wns_ps %7.1f tns_ps %9.1f" $label [worst_slack -max] [total_negative_slack -max]]
}
slack_line legal

# ==========================================================================
# Port buffers at their ports
# ==========================================================================

# The placer drew the port buffers of the west and east edges up to 150 um
# toward the logic, so the port's own wire, which only the driver outside
# the block drives, ran across the die: sign-off read 377 ps of slew at such
# a buffer's input against the 320 ps limit (run 4, runs/top_backend.rst).
# Each port buffer moves to the core's edge at its pin, and the long net
# then lies behind the buffer, where the repairs can buffer it. The PHY
# port buffers stay in their strip.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getName] eq "phy_strip"} {
    continue
  }
  set pin    [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set cell [$inst getBBox]
  if {abs([$cell xMin] - $x) + abs([$cell yMin] - $y) > [ord::microns_to_dbu 2.0]} {
    $inst setLocation $x $y
    incr moved
  }
}
puts "top_repair: $moved port buffers moved to their ports"

# ==========================================================================
# Scan input repeaters
# ==========================================================================

# The scan ports stand on the east edge beside partition 3, and each chain
# input runs to a pin on the north edge of its partition, up to 320 um away
# for partition 0. Left to the repair, its repeaters followed the straight
# line across the partitions and were legalized far off it, and the last
# one drove 250 um of wire into the partition pin (flat timing, run 6). The
# route is planned instead: north in the east margin to the band between
# the partitions and the SRAMs, west along that band, and down to the pin,
# with a repeater every repeater_pitch along it.
set repeater_pitch 60.0
set repeater_cell  BUFx4_ASAP7_75t_R
set band_y [expr {[ord::dbu_to_microns [[[$block findInst [lindex $partitions 0]] getBBox] yMax]] + $macro_halo + 2.0}]

proc path_point {points distance} {
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      set fraction [expr {$length > 0 ? $distance / $length : 0}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lrange $points end-1 end]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Each scan input is traced back from its partition pin through the buffers
# that the earlier repairs put on it, which are removed, to its port buffer
set repeaters 0
foreach partition $partitions {
  foreach load [[$block findInst $partition] getITerms] {
    if {![string match scan_in* [[$load getMTerm] getName]] || [$load getNet] eq "NULL"} {
      continue
    }
    set net [$load getNet]
    set chain {}
    set port_buffer {}
    while {[set driver [net_driver $net]] ne ""} {
      set inst [$driver getInst]
      set input_net [[$inst findITerm A] getNet]
      if {$input_net ne "NULL" && [llength [$input_net getBTerms]]} {
        set port_buffer $inst
        break
      }
      if {![string match BUFx* [[$inst getMaster] getName]] || [llength [$net getITerms]] != 2} {
        break
      }
      lappend chain [$inst getName]
      set net [[$inst findITerm A] getNet]
    }
    if {$port_buffer eq "" || [[$port_buffer findITerm A] getNet] eq "NULL"
        || ![string match scan_in* [[lindex [[[$port_buffer findITerm A] getNet] getBTerms] 0] getName]]} {
      puts "top_repair: $partition/[[$load getMTerm] getName] is not fed from a scan port buffer, left alone"
      continue
    }
    if {[llength $chain]} {
      remove_buffers {*}$chain
    }

    # A repair buffer that took the port buffer's place moves to the port
    set port [lindex [[[$port_buffer findITerm A] getNet] getBTerms] 0]
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set master [$port_buffer getMaster]
    set x [expr {min(max(([$port_box xMin] + [$port_box xMax] - [$master getWidth]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$port_box yMin] + [$port_box yMax] - [$master getHeight]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $port_buffer setLocation $x $y

    set source [$port_buffer getBBox]
    set source_x [ord::dbu_to_microns [expr {([$source xMin] + [$source xMax]) / 2}]]
    set source_y [ord::dbu_to_microns [expr {([$source yMin] + [$source yMax]) / 2}]]
    lassign [$load getAvgXY] found pin_x pin_y
    set pin_x [ord::dbu_to_microns $pin_x]
    set pin_y [ord::dbu_to_microns $pin_y]
    set points [list $source_x $source_y $source_x $band_y $pin_x $band_y $pin_x $pin_y]
    set length [expr {abs($band_y - $source_y) + abs($source_x - $pin_x) + abs($band_y - $pin_y)}]
    set count [expr {int(ceil($length / $repeater_pitch)) - 1}]
    for {set index 1} {$index <= $count} {incr index} {
      lassign [path_point $points [expr {$index * $length / ($count + 1)}]] x y
      set name scan_repeater$repeaters
      insert_buffer -buffer_cell $repeater_cell -net [get_nets [[$load getNet] getName]] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      incr repeaters
    }
    puts [format "top_repair: %s to %s/%s, %.0f um, %d buffers removed, %d repeaters" \
      [$port getName] $partition [[$load getMTerm] getName] $length [llength $chain] $count]
  }
}
puts "top_repair: $repeaters scan input repeaters"

source flow/scripts/fence_members.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
slack_line ports

# ==========================================================================
# Partition pin slew
# ==========================================================================

# The partition's views give each input pin a max_transition, the slowest
# edge at which its arcs were written. It is met here whatever the slack,
# before the tree.
repair_design
estimate_parasitics -placement
set pin_buffer_prefix place
source flow/scripts/partition_pin_buffers.tcl
source flow/scripts/fence_members.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
slack_line slew

# ==========================================================================
# Repair and legalize in rounds
# ==========================================================================

# Detailed placement added up to 90 ps after the last repair of
# detail_place.tcl, so timing is repaired here on legal rows. Each round
# legalizes the new and resized cells with short moves, and the rounds stop
# once one gains less than a picosecond.
set max_rounds   3
set displacement {10 2}
set best_wns     [worst_slack -max]
for {set round 1} {$round <= $max_rounds && $best_wns < 0} {incr round} {
  repair_design

  unset_dont_use [get_lib_cells *_SL]
  repair_timing -setup -repair_tns 100
  set_dont_use $dont_use
  estimate_parasitics -placement
  slack_line "round $round"

  # Short moves first; a cell with no free site within reach falls back
  # to the legalizer's default range
  source flow/scripts/fence_members.tcl
  if {[catch {detailed_placement -max_displacement $displacement} message]} {
    puts "top_repair: short legalization failed ($message), default range"
    detailed_placement
  }
  check_placement -verbose
  estimate_parasitics -placement
  slack_line "legal $round"

  set wns [worst_slack -max]
  if {$wns < $best_wns + 1.0} {
    break
  }
  set best_wns $wns
}

# ==========================================================================
# Reports and database
# ==========================================================================

optimize_mirroring
estimate_parasitics -placement
slack_line final
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $build_dir/reports/4_repair_timing.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect

write_db $build_dir/$stage_output
