# ==========================================================================
# stream_eco_buffer.tcl
# Buffers on routed nets over the slew limit
# ==========================================================================

set ::clock_tree_built 1
set stage_input  [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "6_eco.odb"}]
set stage_output [expr {[info exists ::env(FLOW_OUTPUT)] ? $::env(FLOW_OUTPUT) : "6_buffer.odb"}]
source flow/scripts/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Parasitics of the routed nets, as in the Vt-swap stage
estimate_parasitics -placement
read_spef -corner slow $build_dir/6_route.spef
read_spef -corner fast $build_dir/6_route.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ==========================================================================
# Nets over the limit
# ==========================================================================

# A long net whose driver is already the fastest Vt can still end a few
# percent over the slew limit at its far loads, where the wire's RC and not
# the driver sets the slew. A buffer at the far loads' centre takes them
# off the long wire. Loads within 20 um of the driver stay on it.
set slew_report $build_dir/reports/6_buffer_slew.rpt
report_check_types -max_slew -violators > $slew_report
set nets [dict create]
set stream [open $slew_report]
while {[gets $stream line] >= 0} {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    dict set nets [$net getName] $net
  }
}
close $stream
puts "eco_buffer: [dict size $nets] nets over the slew limit"

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set near_um 20.0
set count 0
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
global_route -start_incremental
dict for {name net} $nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "eco_buffer: net $name has no driving cell pin"
  }
  lassign [pin_location $driver] driver_x driver_y

  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_location $iterm] x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance > $near_um} {
      lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $far] == 0} {
    error "eco_buffer: net $name is over the slew limit with every load within $near_um um"
  }
  set x_um [expr {$sum_x / [llength $far] / $dbu}]
  set y_um [expr {$sum_y / [llength $far] / $dbu}]
  puts [format "eco_buffer: net %s, %d of its loads behind a buffer at (%.1f, %.1f)" \
          $name [llength $far] $x_um $y_um]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $far] \
    -location [list $x_um $y_um] -buffer_name eco_slew_buffer_$count -net_name eco_slew_net_$count
  incr count
}

# ==========================================================================
# Placement and routing of the new buffers
# ==========================================================================

# Only the new buffers move: every other cell is locked while the
# legalizer runs. The new buffers are found by name against the cells
# before the insertion, since insert_buffer puts them in the loads'
# hierarchy and appends a number to the name it is given.
source flow/scripts/region_members.tcl
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $existing [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net loses its wires and keeps its global route, and the router
# draws the partition again. Routing only the split nets stopped twice in
# the router's first iterations on pins of untouched nets that had no
# access point from their old wires (DRT-1231, on a scan input and on a
# decoded-data flop).
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route \
  -output_drc $build_dir/reports/6_buffer_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
check_antennas -report_file $build_dir/reports/6_buffer_antennas.rpt
if {![design_is_routed]} {
  error "eco_buffer: the design has unrouted nets"
}

# ==========================================================================
# Reports and database
# ==========================================================================

# The split nets keep placement estimates here, so the final stage's
# extraction gives their figures
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
puts "eco_buffer: $count buffers inserted"

write_db $build_dir/$stage_output
