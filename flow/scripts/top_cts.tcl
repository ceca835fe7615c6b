# ==========================================================================
# top_cts.tcl
# core_clk trunk, register trees, post-tree repair of the top
# ==========================================================================

set stage_input  [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "4_repair.odb"}]
set stage_output [expr {[info exists ::env(FLOW_OUTPUT)] ? $::env(FLOW_OUTPUT) : "5_cts.odb"}]
source flow/scripts/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# The trunk runs on M6 and M7 across the die; the platform's clock estimate
# of 51 ohm/um would size it for wires four times as resistive
set_wire_rc -clock -layer M6

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Buffer with its input on one net and a new output net. The net is named
# apart from the buffer: in a SPEF, a net named as its driver makes OpenSTA
# read the net's internal nodes as the buffer's pins and drop them
# (STA-1652).
proc clock_buffer {name master input x y} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# ==========================================================================
# Sinks kept off the tree builder
# ==========================================================================

# The tree builder would put SRAMs and partitions on one macro tree, which
# clocked an SRAM 150 ps ahead of its registers. SRAM clock pins wait until
# the register tree exists; the partitions get their own trunk below, and
# their rx_clk pins a port buffer.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}

set rx_clock_pins {}
foreach name $partitions {
  set inst [$block findInst $name]
  [$inst findITerm core_clk] disconnect
  set iterm [$inst findITerm rx_clk]
  lappend rx_clock_pins $iterm [$iterm getNet]
  $iterm disconnect
}

# ==========================================================================
# Register trees of core_clk and apb_clk
# ==========================================================================

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

# ==========================================================================
# core_clk trunk to the partitions
# ==========================================================================

# A symmetric H from the north pin: down to the middle of the gap above the
# partition row, out to the middle of each pair, and on to the two
# partition pins, so that every pin sees the same wire and three buffers.
set clock_net [[$block findBTerm core_clk] getNet]
set register_roots [$clock_net getITerms]

set partition_pins {}
foreach name $partitions {
  set iterm [[$block findInst $name] findITerm core_clk]
  lassign [$iterm getAvgXY] found x y
  lappend partition_pins [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set trunk_y [expr {[lindex $partition_pins 0 2] + 1.5}]
set centre_x [expr {([lindex $partition_pins 0 1] + [lindex $partition_pins end 1]) / 2}]
lassign [pin_centre [$block findBTerm core_clk]] pin_x pin_y

set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set trunk_net  [clock_buffer clock_trunk_root   BUFx12_ASAP7_75t_L $clock_net $pin_x [expr {$core_top - 0.6}]]
set centre_net [clock_buffer clock_trunk_centre BUFx12_ASAP7_75t_L $trunk_net $centre_x $trunk_y]

set pair_index 0
foreach {first second} $partition_pins {
  set pair_x [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
  set pair_net [clock_buffer clock_trunk_pair$pair_index BUFx12_ASAP7_75t_L $centre_net $pair_x $trunk_y]
  [lindex $first 0] connect $pair_net
  [lindex $second 0] connect $pair_net
  incr pair_index
}

# ==========================================================================
# rx_clk port buffers in the PHY strip
# ==========================================================================

set strip_box [lindex [[$block findRegion phy_strip] getBoundaries] 0]
set strip_y [ord::dbu_to_microns [expr {([$strip_box yMin] + [$strip_box yMax]) / 2}]]
foreach {iterm net} $rx_clock_pins {
  $iterm connect $net
  lassign [pin_centre [$block findBTerm [$net getName]]] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -location [list $x $strip_y] \
    -buffer_name [$net getName]_buffer
}

source flow/scripts/fence_members.tcl
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==========================================================================
# Register branch delayed to the partitions' internal insertion
# ==========================================================================

# A partition's registers see its core_clk pin plus the clock tree paths of
# its Liberty view. Buffers go ahead of the register trees until the top
# registers' mean arrival at SS reaches the partitions' mid-range. They are
# LVT like both levels' trees, so that FF follows.
set clock_report_name 5_cts_clock_unbalanced
source flow/scripts/top_clock_report.tcl

proc partition_middle {} {
  global partitions internal
  sta::worst_slack_cmd max
  set total 0.0
  foreach name $partitions {
    set times [dict get [clock_pin_times [get_pins $name/core_clk] core_clk] slow]
    set total [expr {$total + ([dict get $times early] + [dict get $times late]) / 2}]
  }
  set paths [dict get $internal slow]
  return [expr {$total / [llength $partitions] + ([dict get $paths min] + [dict get $paths max]) / 2}]
}

proc pin_mean {pin} {
  sta::worst_slack_cmd max
  set times [dict get [clock_pin_times [get_pins $pin] core_clk] slow]
  return [expr {([dict get $times early] + [dict get $times late]) / 2}]
}

# One more buffer between a net and the loads that it drives on a branch
set delay_count 0
proc add_delay {net x y} {
  global delay_count
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set delayed [clock_buffer clock_delay$delay_count BUFx4_ASAP7_75t_L $net $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  incr delay_count
  estimate_parasitics -placement
}

# The register trees get a branch of their own off the trunk root, where
# the delay buffers go
set delay_x $pin_x
set delay_y [expr {$core_top - 1.2}]
set register_net [clock_buffer clock_registers BUFx12_ASAP7_75t_L $trunk_net $delay_x $delay_y]
foreach iterm $register_roots {
  $iterm disconnect
  $iterm connect $register_net
}
estimate_parasitics -placement

# mean_clock_arrival gives the session's time unit, ps with these libraries
set delay_step 20.0
set top_mean [mean_clock_arrival core_clk slow]
set target [partition_middle]
puts [format "top_cts: top registers %.1f ps, partition registers %.1f ps at SS" $top_mean $target]
while {$target - $top_mean > $delay_step / 2} {
  if {$delay_count >= 24} {
    error "top_cts: 24 delay buffers do not reach the partitions' insertion"
  }
  add_delay $register_net $delay_x $delay_y
  set previous $top_mean
  set top_mean [mean_clock_arrival core_clk slow]
  set target [partition_middle]
  if {$top_mean - $previous > 1.0} {
    set delay_step [expr {$top_mean - $previous}]
  }
}
puts [format "top_cts: %d delay buffers, top registers %.1f ps, partition registers %.1f ps at SS" \
  $delay_count $top_mean $target]

# ==========================================================================
# SRAM clock branches
# ==========================================================================

# Each SRAM gets a buffer beside its clock pins, fed from the register
# branch's root and delayed to arrive a little ahead of the registers. The
# macro's inputs need 50 ps of hold (55 with the derate), and the early
# clock leaves its write data that much; its read data leaves early too.
# Hung on a register leaf instead, the far deskew SRAMs came 200 ps late
# and hold repair ran out of buffers. With a lead of 40 ps the SRAM clock
# pins were the earliest core_clk sinks, and the skew across the hierarchy
# read 103.4 ps at SS on run 5's final databases (limit 100 ps); 20 ps
# keeps them inside it, and hold repair mends the rest of the SRAMs' hold.
set sram_lead 20
set sram_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  lassign [[$inst findITerm rclk] getAvgXY] found x y
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo - 0.6}]
  } else {
    set buffer_x [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo + 0.3}]
  }
  set tap_input [[lindex $register_roots 0] getNet]
  set tap_net  [clock_buffer clock_sram_tap$sram_index BUFx4_ASAP7_75t_L $tap_input $delay_x $delay_y]
  set sram_net [clock_buffer clock_sram$sram_index BUFx4_ASAP7_75t_L $tap_net $buffer_x [ord::dbu_to_microns $y]]
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $sram_net
  }
  estimate_parasitics -placement

  # A far SRAM taps the register branch ahead of some of its delay buffers,
  # a near one gets buffers of its own
  set pin [$inst getName]/rclk
  set sram_step 20.0
  set arrival [pin_mean $pin]
  set target [expr {[mean_clock_arrival core_clk slow] - $sram_lead}]
  set tap_pin [[[$tap_net getFirstOutput] getInst] findITerm A]
  while {$arrival - $target > $sram_step / 2 && $tap_input ne $register_net} {
    set tap_input [[[[$tap_input getFirstOutput] getInst] findITerm A] getNet]
    $tap_pin disconnect
    $tap_pin connect $tap_input
    estimate_parasitics -placement
    set arrival [pin_mean $pin]
  }
  while {$target - $arrival > $sram_step / 2} {
    if {$delay_count >= 96} {
      error "top_cts: too many delay buffers on the SRAM branches"
    }
    add_delay $tap_net $delay_x $delay_y
    set previous $arrival
    set arrival [pin_mean $pin]
    if {$arrival - $previous > 1.0} {
      set sram_step [expr {$arrival - $previous}]
    }
  }
  puts [format "top_cts: %s clocked at %.1f ps, registers %.1f ps at SS" [$inst getName] $arrival [expr {$target + $sram_lead}]]
  incr sram_index
}

source flow/scripts/fence_members.tcl
detailed_placement
estimate_parasitics -placement
set clock_report_name 5_cts_clock_balanced
source flow/scripts/top_clock_report.tcl

# ==========================================================================
# Constraints against the built tree
# ==========================================================================

# Port delays now count from the registers' mean arrival (at_mean_arrival)
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ==========================================================================
# Setup and hold at SS and FF
# ==========================================================================

repair_design

# SLVT only for the paths that still fail
set setup_margin 5
unset_dont_use [get_lib_cells *_SL]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
set_dont_use $dont_use

# Hold buffers are plain buffers (the delay cells are barred by dont_use).
# The SRAM inputs need about 50 ps of hold at every corner.
set hold_margin 15
repair_timing -hold -hold_margin $hold_margin -verbose

source flow/scripts/fence_members.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

# ==========================================================================
# Reports and database
# ==========================================================================

estimate_parasitics -placement
report_clock_latency -scenes slow
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $build_dir/reports/5_cts_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $build_dir/reports/5_cts_timing.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

set clock_report_name 5_cts_clock
source flow/scripts/top_clock_report.tcl

global_connect

write_db $build_dir/$stage_output
