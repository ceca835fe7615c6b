# ==========================================================================
# eco_apply.tcl
# Vt swaps applied to a routed database
# ==========================================================================

# A session of its own: in the ECO's session the incremental global route
# drops the detailed wires of every net that it touched (three opens in the
# partition's first sign-off run). The level comes from FLOW_LEVEL, as in
# stream_eco.tcl.
source flow/$::env(FLOW_LEVEL)/settings.tcl
read_db $build_dir/6_route.odb

set block [ord::get_db_block]
proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set routed_before [routed_nets $block]

# ==========================================================================
# Swaps
# ==========================================================================

# Pins are drawn alike in every Vt, so a swap keeps every wire as routed
set count 0
set stream [open $build_dir/6_eco_swaps.txt]
while {[gets $stream line] >= 0} {
  lassign $line name from to
  set inst   [$block findInst $name]
  set master [[ord::get_db] findMaster $to]
  if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "eco: cannot swap $name from $from to $to"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    error "eco: $to is not the same size as $from"
  }
  $inst swapMaster $master
  incr count
}
close $stream

if {[routed_nets $block] != $routed_before} {
  error "eco: [expr {$routed_before - [routed_nets $block]}] nets lost their wires"
}
puts "eco: $count cells swapped, every wire kept"

write_db $build_dir/6_eco.odb
