# ==========================================================================
# stream_floorplan.tcl
# Outline, rows, taps, rx_clk strip and pins of the partition
# ==========================================================================

set stage_input netlist
source flow/scripts/load.tcl

set block [ord::get_db_block]

# ==========================================================================
# Outline
# ==========================================================================

# Synthesized cell area, the base of every size below
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set core_target [expr {$cell_area / $utilization}]
set core_width  [expr {sqrt($core_target / $aspect_ratio)}]
set die_width   [expr {ceil(($core_width + 2 * $core_margin) / $grid_pitch) * $grid_pitch}]
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_rows   [expr {int(ceil($core_target / $core_width / $row_height / 2)) * 2}]
set core_height [expr {$core_rows * $row_height}]
set die_height  [expr {ceil(($core_height + 2 * $core_margin) / $grid_pitch) * $grid_pitch}]
set core_top    [expr {$die_height - $core_margin}]
set core_top    [expr {$core_margin + floor(($core_top - $core_margin) / $row_height / 2) * 2 * $row_height}]

puts [format "floorplan: cell area %.1f um2, core target %.1f um2 at %.0f%%" \
  $cell_area $core_target [expr {100 * $utilization}]]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width [expr {$core_top - $core_margin}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# ==========================================================================
# rx_clk strip
# ==========================================================================

# Gates in the fan-in of the registers' D pins, back to the nearest
# register or port
proc fanin_gates {registers} {
  set found {}
  set pending {}
  foreach inst $registers {
    lappend pending [$inst findITerm D]
  }
  while {[llength $pending] > 0} {
    set iterm [lindex $pending end]
    set pending [lreplace $pending[set pending {}] end end]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || [dict exists $found [$inst getName]] || [[$inst getMaster] isSequential]} {
        continue
      }
      dict set found [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return $found
}

proc clock_registers {clock} {
  global block
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    lappend found [sta::sta_to_db_inst $cell]
  }
  return $found
}

# Members are the registers on rx_clk and the gates that feed them and no
# core_clk register
set rx_registers [clock_registers rx_clk]
set core_gates   [fanin_gates [clock_registers core_clk]]
set rx_members   {}
foreach inst $rx_registers {
  dict set rx_members [$inst getName] $inst
}
dict for {name inst} [fanin_gates $rx_registers] {
  if {![dict exists $core_gates $name]} {
    dict set rx_members $name $inst
  }
}

set rx_area 0.0
dict for {name inst} $rx_members {
  set master [$inst getMaster]
  set rx_area [expr {$rx_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

if {[dict size $rx_members] == 0} {
  error "floorplan: no cell on rx_clk for the strip"
}

set strip_rows [expr {int(ceil($rx_area / $rx_strip_utilization / $core_width / $row_height))}]
set strip_rows [expr {max($strip_rows, $rx_strip_min_rows)}]
set strip_top  [expr {$core_margin + $strip_rows * $row_height}]
puts [format "floorplan: rx_clk strip %d cells, %.1f um2, %d rows up to y = %.3f um" \
  [dict size $rx_members] $rx_area $strip_rows $strip_top]

set region [odb::dbRegion_create $block rx_clk_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
  [ord::microns_to_dbu $core_margin] [ord::microns_to_dbu $core_margin] \
  [ord::microns_to_dbu [expr {$die_width - $core_margin}]] [ord::microns_to_dbu $strip_top]
set group [odb::dbGroup_create $region rx_clk_strip]
dict for {name inst} $rx_members {
  $group addInst $inst
}

# ==========================================================================
# Pins
# ==========================================================================

# Clock pins first, at fixed points of their edges
foreach {edge fraction port} $clock_pins {
  set x [expr {round($die_width * $fraction / 0.048) * 0.048 + 0.012}]
  set y [expr {$edge eq "north" ? $die_height : 0.0}]
  place_pin -pin_name $port -layer $pin_layer -location [list $x $y] -pin_size {0.024 0.4} \
    -force_to_die_boundary
}

set side_names {north top south bottom}
foreach {edge span patterns} $pin_groups {
  set from [expr {$die_width * [lindex $span 0]}]
  set to   [expr {$die_width * [lindex $span 1]}]
  set_io_pin_constraint -pin_names [get_ports $patterns] \
    -region [dict get $side_names $edge]:$from-$to
}

place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

# ==========================================================================
# Reports and database
# ==========================================================================

report_design_area
write_db $build_dir/2_floorplan.odb
