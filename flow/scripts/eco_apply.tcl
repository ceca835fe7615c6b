# ==========================================================================
# eco_apply.tcl
# Vt swaps applied to a routed database
# ==========================================================================

# A session of its own: in the ECO's session the incremental global route
# drops the detailed wires of every net that it touched (three opens in the
# partition's first sign-off run). The level comes from FLOW_LEVEL, as in
# stream_eco.tcl.
source flow/$::env(FLOW_LEVEL)/settings.tcl
# Input, swap list and output default to the first round's (6_route.odb,
# 6_eco_swaps.txt, 6_eco.odb); a later round names its own
set eco_input  [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "6_route.odb"}]
set swap_list  [expr {[info exists ::env(ECO_SWAPS)] ? $::env(ECO_SWAPS) : "6_eco_swaps.txt"}]
set eco_output [expr {[info exists ::env(FLOW_OUTPUT)] ? $::env(FLOW_OUTPUT) : "6_eco.odb"}]
read_db $build_dir/$eco_input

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
set stream [open $build_dir/$swap_list]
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

write_db $build_dir/$eco_output
