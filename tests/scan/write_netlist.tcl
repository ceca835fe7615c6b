# ==========================================================================
# write_netlist.tcl
# Verilog netlist of a stitched database for shift simulation
# ==========================================================================

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $::env(SCAN_DESIGN)} {
  error "write_netlist: $::env(SCAN_DATABASE) holds [$block getName], not $::env(SCAN_DESIGN)"
}

# --------------------------------------------------------------------------
# Swapped scan inputs, to see the bench fail
# --------------------------------------------------------------------------

# The middle flop of the report's second chain and the quarter-point flop of
# its third trade scan inputs, so both chains change length and each scan
# input reaches the other chain's scan output. The database is not written.
if {[info exists ::env(SCAN_SWAP_REPORT)]} {
  set chains {}
  set report [open $::env(SCAN_SWAP_REPORT)]
  while {[gets $report line] >= 0} {
    if {[string match "chain *" $line]} {
      lappend chains {}
    } elseif {[llength $chains] > 0} {
      lset chains end [concat [lindex $chains end] [list [string trim $line]]]
    }
  }
  close $report

  set first  [lindex $chains 1]
  set second [lindex $chains 2]
  set flop_a [$block findInst [lindex $first [expr {[llength $first] / 2}]]]
  set flop_b [$block findInst [lindex $second [expr {[llength $second] / 4}]]]
  if {$flop_a eq "NULL" || $flop_b eq "NULL"} {
    error "write_netlist: flops to swap not found in the database"
  }

  set pin_a [$flop_a findITerm SI]
  set pin_b [$flop_b findITerm SI]
  set net_a [$pin_a getNet]
  set net_b [$pin_b getNet]
  $pin_a disconnect
  $pin_b disconnect
  $pin_a connect $net_b
  $pin_b connect $net_a
  puts "write_netlist: scan inputs of [$flop_a getName] and [$flop_b getName] swapped"
}

write_verilog $::env(SCAN_NETLIST)
