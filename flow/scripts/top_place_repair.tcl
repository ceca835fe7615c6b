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
source flow/scripts/fence_members.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
slack_line ports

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
