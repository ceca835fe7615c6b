# ==========================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ==========================================================================

set stage_input [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "4_place.odb"}]
source flow/scripts/load.tcl

set block    [ord::get_db_block]
set failures 0

proc verdict {item ok text} {
  global failures
  if {$ok} {
    puts "check_floorplan: pass  $item: $text"
  } else {
    puts "check_floorplan: FAIL  $item: $text"
    incr failures
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc inside {inst box} {
  set cell [$inst getBBox]
  return [expr {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
                [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ==========================================================================
# Outline and starting utilization
# ==========================================================================

set stat [open $build_dir/synth/synth_stat.txt]
set stat_text [read $stat]
close $stat
regexp {Chip area for top module '[^']*': ([0-9.]+)} $stat_text -> synth_area

set width  [microns [$die dx]]
set height [microns [$die dy]]

proc on_grid {value} {
  global grid_pitch
  return [expr {abs($value / $grid_pitch - round($value / $grid_pitch)) < 1e-6}]
}

# Row area inside a box, rows being cut around macros already
proc row_area {box} {
  global block
  set area 0.0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set dx [expr {min([$rbox xMax], [$box xMax]) - max([$rbox xMin], [$box xMin])}]
    set dy [expr {min([$rbox yMax], [$box yMax]) - max([$rbox yMin], [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + [microns $dx] * [microns $dy]}]
    }
  }
  return $area
}

if {$level eq "stream"} {
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set start     [expr {$synth_area / $core_area}]
  # Rounding the outline up to the grid lowers the start by up to 1.5 points
  verdict utilization [expr {$start <= $utilization && $start >= $utilization - 0.015}] \
    [format "synthesized %.1f um2 over core %.1f um2 is %.1f%%, target %.1f%%" \
      $synth_area $core_area [expr {100 * $start}] [expr {100 * $utilization}]]

  set placed_area 0.0
  foreach inst [$block getInsts] {
    set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
  }
  verdict placed_utilization [expr {$placed_area / $core_area <= $placed_utilization_limit}] \
    [format "%.1f%% with taps, scan and repair, limit %.0f%%" \
      [expr {100 * $placed_area / $core_area}] [expr {100 * $placed_utilization_limit}]]

  verdict grid_pitch [on_grid $width] \
    [format "die width %.3f um is %.2f x %.3f um" $width [expr {$width / $grid_pitch}] $grid_pitch]
}

if {$level eq "top"} {
  # The top's own logic over the rows of its region; synthesis counted the
  # SRAMs by their Liberty area and the partitions not at all
  set sram_area [get_property [lindex [get_lib_cells */fakeregfile_128x64] 0] area]
  set srams [llength [concat $deskew_srams $payload_srams]]
  set logic_area [expr {$synth_area - $srams * $sram_area}]
  set region     [$block findRegion top_logic]
  set region_box [lindex [$region getBoundaries] 0]
  set rows       [row_area $region_box]
  set start      [expr {$logic_area / $rows}]
  verdict utilization [expr {abs($start - $utilization) <= 0.01}] \
    [format "top logic %.1f um2 over %.1f um2 of region rows is %.1f%%, target %.1f%%" \
      $logic_area $rows [expr {100 * $start}] [expr {100 * $utilization}]]

  set member_area 0.0
  foreach inst [[lindex [$region getGroups] 0] getInsts] {
    set member_area [expr {$member_area + [master_area [$inst getMaster]]}]
  }
  verdict placed_utilization [expr {$member_area / $rows <= $placed_utilization_limit}] \
    [format "region %.1f%% with scan and repair, limit %.0f%%" \
      [expr {100 * $member_area / $rows}] [expr {100 * $placed_utilization_limit}]]

  verdict outline [expr {abs($width / $height - $aspect_ratio) < 1e-6}] \
    [format "die %.3f x %.3f um, aspect %.3f" $width $height [expr {$width / $height}]]

  # Partitions: one row on the south edge, R0, on the 1.728 um grid, with
  # channels below 12 um
  set partition_height [microns [[[ord::get_db] findMaster bbrx_stream] getHeight]]
  set previous ""
  set row_y ""
  set placement_ok 1
  set channels {}
  foreach name $partitions {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    set x [microns [$box xMin]]
    set y [microns [$box yMin]]
    if {$row_y eq ""} {
      set row_y $y
    }
    if {[$inst getOrient] ne "R0" || ![on_grid $x] || ![on_grid $y] || $y != $row_y} {
      set placement_ok 0
    }
    if {$previous ne ""} {
      lappend channels [format "%.3f" [expr {$x - $previous}]]
    }
    set previous [microns [$box xMax]]
  }
  set widest [tcl::mathfunc::max {*}$channels]
  verdict partitions [expr {$placement_ok && $widest <= 12.0}] \
    "R0 at y = $row_y um on the grid $placement_ok, channels $channels um"

  # SRAMs: deskew buffer N above partition N, pins toward the middle of the die
  set orient_ok 1
  set index 0
  foreach name [concat $deskew_srams $payload_srams] {
    set inst   [$block findInst $name]
    set box    [$inst getBBox]
    set centre [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set facing [expr {$centre < $width / 2 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $facing || [microns [$box yMin]] < $row_y + $partition_height} {
      set orient_ok 0
    }
    if {$index < 4} {
      set below [[$block findInst [lindex $partitions $index]] getBBox]
      if {$centre < [microns [$below xMin]] || $centre > [microns [$below xMax]]} {
        set orient_ok 0
      }
    }
    incr index
  }
  verdict macro_orientation $orient_ok "deskew SRAM N above partition N, pins toward the middle"

  # Keep-outs: no standard cell in a macro's halo or in a channel
  set channels_box {}
  for {set index 0} {$index < [llength $partitions] - 1} {incr index} {
    set left  [[[$block findInst [lindex $partitions $index]] getBBox] xMax]
    set right [[[$block findInst [lindex $partitions [expr {$index + 1}]]] getBBox] xMin]
    lappend channels_box [list $left $right]
  }
  set row_bottom [ord::microns_to_dbu $row_y]
  set row_top    [ord::microns_to_dbu [expr {$row_y + $partition_height}]]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    set cell [$inst getBBox]
    foreach span $channels_box {
      if {[$cell xMax] > [lindex $span 0] && [$cell xMin] < [lindex $span 1] &&
          [$cell yMax] > $row_bottom && [$cell yMin] < $row_top} {
        incr intruders
      }
    }
    foreach macro [$block getInsts] {
      if {![[$macro getMaster] isBlock]} {
        continue
      }
      set keep [$macro getBBox]
      set halo [ord::microns_to_dbu $macro_halo]
      if {[$cell xMax] > [$keep xMin] - $halo && [$cell xMin] < [$keep xMax] + $halo &&
          [$cell yMax] > [$keep yMin] - $halo && [$cell yMin] < [$keep yMax] + $halo} {
        incr intruders
        break
      }
    }
  }
  verdict keep_outs [expr {$intruders == 0}] "$intruders cells in a macro halo or a channel"
}

# ==========================================================================
# Keep-outs: the rx_clk strip holds every rx_clk register and no core_clk one
# ==========================================================================

if {$level eq "stream"} {
  set strip [$block findRegion rx_clk_strip]
  verdict strip_region [expr {$strip ne "NULL"}] "region rx_clk_strip"
  set strip_box [lindex [$strip getBoundaries] 0]
  set outside 0
  foreach cell [all_registers -clock rx_clk -cells] {
    if {![inside [sta::sta_to_db_inst $cell] $strip_box]} {
      incr outside
    }
  }
  verdict strip_rx_registers [expr {$outside == 0}] "$outside rx_clk registers outside the strip"
  set intruders 0
  foreach cell [all_registers -clock core_clk -cells] {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    if {[$box yMin] < [$strip_box yMax]} {
      incr intruders
    }
  }
  verdict strip_core_registers [expr {$intruders == 0}] "$intruders core_clk registers inside the strip"
}

# ==========================================================================
# Pins: each on its edge, its span and the edge's layer
# ==========================================================================

proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set vertical_layer   [expr {[info exists pin_layer_vertical] ? $pin_layer_vertical : $pin_layer}]
set horizontal_layer [expr {[info exists pin_layer_horizontal] ? $pin_layer_horizontal : $pin_layer}]

# Expected edge and span of every pin, in microns along the edge
set expected {}
foreach {edge span patterns} $pin_groups {
  set length [expr {$edge in {north south} ? $width : $height}]
  foreach port [get_ports $patterns] {
    dict set expected [get_full_name $port] [list $edge [expr {$length * [lindex $span 0]}] [expr {$length * [lindex $span 1]}]]
  }
}
foreach {edge fraction port} $clock_pins {
  dict set expected $port [list $edge [expr {$width * $fraction - 0.5}] [expr {$width * $fraction + 0.5}]]
}
if {$level eq "top"} {
  set index 0
  foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    foreach port [get_ports "rx_clk$index rx_rst${index}_n phy${index}_*"] {
      dict set expected [get_full_name $port] [list south [microns [$box xMin]] [microns [$box xMax]]]
    }
    incr index
  }
}

set misplaced {}
dict for {name place} $expected {
  lassign $place edge from to
  set bterm [$block findBTerm $name]
  set pin   [lindex [$bterm getBPins] 0]
  set box   [$pin getBBox]
  set along [expr {$edge in {north south} ? [microns [$box xMin]] : [microns [$box yMin]]}]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  set want  [expr {$edge in {north south} ? $vertical_layer : $horizontal_layer}]
  if {[pin_edge $bterm] ne $edge || $along < $from - 0.5 || $along > $to + 0.5 || $layer ne $want} {
    lappend misplaced "$name ([pin_edge $bterm] $along um $layer)"
  }
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && [dict size $expected] == $signal_pins}] \
  "[dict size $expected] of $signal_pins pins checked, misplaced: [lrange $misplaced 0 9]"

# ==========================================================================
# Routing layers: settings, supply straps and pins within the limits
# ==========================================================================

set limits [open signoff/$design.limits.toml]
regexp {top_layer\s*=\s*"([^"]+)"} [read $limits] -> limit_layer
close $limits
set tech [[ord::get_db] getTech]
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
set flow_top [lindex [split $signal_layers -] 1]
verdict routing_layers [expr {[[$tech findLayer $flow_top] getRoutingLevel] <= $limit_level && $top_layer eq $limit_layer}] \
  "signal layers $signal_layers, clock layers $clock_layers, limit $limit_layer"

set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set name [[$wire getTechLayer] getName]
        if {$name ni $supply_layers} {
          lappend supply_layers $name
        }
      }
    }
  }
}
set supply_ok [expr {[llength $supply_layers] > 0}]
foreach name $supply_layers {
  if {[[$tech findLayer $name] getRoutingLevel] > [[$tech findLayer $supply_top_layer] getRoutingLevel]} {
    set supply_ok 0
  }
}
verdict supply_layers $supply_ok "straps and rails on [lsort $supply_layers], limit $supply_top_layer"

# ==========================================================================
# Scan: every flip-flop a scan flop on one chain of its own clock
# ==========================================================================

set plain 0
foreach inst [$block getInsts] {
  if {[string match "DFF*" [[$inst getMaster] getName]]} {
    incr plain
  }
}
verdict scan_flops [expr {$plain == 0}] "$plain flip-flops without scan"

# Nets reached from a net through buffers and inverters alone
proc buffered_nets {net} {
  set found [list $net]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# The net that carries a scan input or QN to the next SI, or none
proc reach_si {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach candidate [buffered_nets $net] {
    foreach iterm [$candidate getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $candidate
      }
    }
  }
  return ""
}

proc reaches_port {net port} {
  foreach candidate [buffered_nets $net] {
    foreach bterm [$candidate getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
  }
  return 0
}

set chained {}
foreach {clock chains} $scan_chains {
  set lengths {}
  set domain {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      dict set domain [$inst getName] 1
    }
  }
  foreach chain $chains {
    # Walk from the scan input through SI and QN to the scan output, past
    # any buffer or inverter that repair put on the way
    set net    [reach_si [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]]
    set length 0
    set last   ""
    set stray  0
    while {$net ne ""} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
      if {![dict exists $domain [$next getName]] || [dict exists $chained [$next getName]]} {
        incr stray
      }
      dict set chained [$next getName] 1
      set last $next
      incr length
      set net [reach_si [[$next findITerm QN] getNet]]
    }
    set ends_at_port [expr {$last ne "" && [reaches_port [[$last findITerm QN] getNet] "$scan_out_port\[$chain\]"]}]
    set ends_on_sync [expr {$last ne "" && [string match "*_sync/stage1*" [$last getName]]}]
    verdict chain_$chain [expr {$length > 0 && $stray == 0 && $ends_at_port && !$ends_on_sync}] \
      "$length flip-flops on $clock, $stray foreign or repeated, ends at port $ends_at_port, ends on a first stage $ends_on_sync"
    lappend lengths $length
  }
  set total [tcl::mathop::+ {*}$lengths]
  verdict chains_$clock [expr {$total == [dict size $domain] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "$total of [dict size $domain] flip-flops chained, lengths $lengths"
}

# ==========================================================================
# Threshold voltage share
# ==========================================================================

set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match "TAPCELL*" $name]} {
    continue
  }
  incr cells
  if {[string match "*_SL" $name]} {
    incr slvt
  }
}
verdict slvt_share [expr {$slvt <= 0.35 * $cells}] \
  [format "%d of %d cells SLVT (%.1f%%), limit 35%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# ==========================================================================
# Verdict
# ==========================================================================

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures items)"
  exit 1
}
puts "check_floorplan: PASS"
