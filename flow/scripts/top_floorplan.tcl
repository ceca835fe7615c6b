# ==========================================================================
# top_floorplan.tcl
# Outline, partitions, SRAMs, regions, taps and pins of the top
# ==========================================================================

set stage_input netlist
source flow/scripts/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# ==========================================================================
# Sizes from the synthesized netlist and the macros' outlines
# ==========================================================================

set logic_area 0.0
set logic_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    lappend logic_insts $inst
  }
}

set partition_master [$db findMaster bbrx_stream]
set sram_master      [$db findMaster fakeregfile_128x64]
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set sram_width       [microns [$sram_master getWidth]]
set sram_height      [microns [$sram_master getHeight]]

set partition_pitch [expr {$partition_width + $channel_width}]
set die_width  [expr {2 * $side_margin + 4 * $partition_width + 3 * $channel_width}]
set die_height [expr {$die_width / $aspect_ratio}]

set partition_y [snap_up [expr {$south_margin + $phy_strip_rows * $row_height + $partition_gap}] $grid_pitch]
set band_bottom [expr {$partition_y + $partition_height + $partition_gap}]
set band_top    [expr {$die_height - $north_margin}]
set band_height [expr {$band_top - $band_bottom}]

puts [format "floorplan: top logic %.1f um2 in %d cells; partition %.3f x %.3f um, pitch %.3f um" \
  $logic_area [llength $logic_insts] $partition_width $partition_height $partition_pitch]
puts [format "floorplan: die %.3f x %.3f um, north band %.3f um high" $die_width $die_height $band_height]
if {$band_height < $sram_height + 2 * $macro_halo} {
  error "floorplan: the north band ($band_height um) cannot hold an SRAM ($sram_height um)"
}

set core_top [expr {$south_margin + [snap_down [expr {$die_height - 2 * $south_margin}] [expr {2 * $row_height}]]}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $south_margin $south_margin [expr {$die_width - $south_margin}] $core_top]

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ==========================================================================
# Partitions in a row on the south edge, PHY pins down
# ==========================================================================

set index 0
foreach name $partitions {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [dbu [expr {$side_margin + $index * $partition_pitch}]] [dbu $partition_y]
  $inst setPlacementStatus FIRM
  incr index
}

# ==========================================================================
# SRAMs in the north band, pins toward the middle of the die
# ==========================================================================

# The macro's pins on M4 lie on the M4 tracks only when its origin is a
# whole number of track pitches up; off the tracks the router found no
# path to them (DRT-0255)
set m4_pitch [microns [lindex [[$block findTrackGrid [[$db getTech] findLayer M4]] getGridPatternY 0] 2]]
set sram_y [snap_down [expr {$band_top - $sram_height}] $m4_pitch]

# The macro's pins are on its west edge, so those west of the middle are
# mirrored to face east
proc place_sram {name x} {
  global block die_width sram_width sram_y
  set inst [$block findInst $name]
  set orient [expr {$x + $sram_width / 2 < $die_width / 2 ? "MY" : "R0"}]
  $inst setOrient $orient
  $inst setLocation [dbu [snap_down $x 0.054]] [dbu $sram_y]
  $inst setPlacementStatus FIRM
}

# Deskew buffer N above partition N: centred over it, except over the two
# partitions beside the middle of the die, whose SRAMs take the partition's
# outer end. Centred, those two stood at the ends of the top logic region,
# where the placer piled the logic of the outer lanes onto them and the
# legalizer packed it at 100% into the channel before their pins
# (runs/top_backend.rst).
set index 0
foreach name $deskew_srams {
  set left   [expr {$side_margin + $index * $partition_pitch}]
  set centre [expr {$left + $partition_width / 2}]
  if {abs($centre - $die_width / 2) > $partition_pitch} {
    set x [expr {$centre - $sram_width / 2}]
  } elseif {$centre < $die_width / 2} {
    set x [expr {$left + $macro_halo}]
  } else {
    set x [expr {$left + $partition_width - $macro_halo - $sram_width}]
  }
  place_sram $name $x
  incr index
}

# Payload buffers on either side of the AXI4-Stream pins
set axi_span [expr {$die_width * ([lindex $axi_pin_span 1] - [lindex $axi_pin_span 0])}]
place_sram [lindex $payload_srams 0] [expr {$die_width / 2 - $axi_span / 2 - $sram_width}]
place_sram [lindex $payload_srams 1] [expr {$die_width / 2 + $axi_span / 2}]

# Rows under the macros and their halos go, and so do the rows in the
# channels between partitions, which carry only routing and the grid
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set channel_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] >= $partition_y + $partition_height || [microns [$box yMax]] <= $partition_y} {
    continue
  }
  for {set index 0} {$index < 3} {incr index} {
    set left [expr {$side_margin + $index * $partition_pitch + $partition_width}]
    if {[microns [$box xMin]] >= $left - 0.01 && [microns [$box xMax]] <= $left + $channel_width + 0.01} {
      odb::dbRow_destroy $row
      incr channel_rows
      break
    }
  }
}
puts "floorplan: $channel_rows rows removed from the channels"

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# ==========================================================================
# Top logic region in the north band, at the starting utilization
# ==========================================================================

# Row area inside a box: rows are cut around the macros already
proc row_area {x1 y1 x2 y2} {
  global block
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left   [expr {max([microns [$box xMin]], $x1)}]
    set right  [expr {min([microns [$box xMax]], $x2)}]
    set bottom [expr {max([microns [$box yMin]], $y1)}]
    set top    [expr {min([microns [$box yMax]], $y2)}]
    if {$right > $left && $top > $bottom} {
      set area [expr {$area + ($right - $left) * ($top - $bottom)}]
    }
  }
  return $area
}

# Centred on the die, widened four sites at a time until its rows hold the
# logic at the starting utilization
set region_target [expr {$logic_area / $utilization}]
set half_width 0.216
while {[row_area [expr {$die_width / 2 - $half_width}] $band_bottom [expr {$die_width / 2 + $half_width}] $band_top] < $region_target} {
  set half_width [expr {$half_width + 0.216}]
  if {2 * $half_width > $die_width} {
    error "floorplan: the north band cannot hold the top logic at [expr {100 * $utilization}]%"
  }
}
set region_box [list [expr {$die_width / 2 - $half_width}] $band_bottom [expr {$die_width / 2 + $half_width}] $band_top]
set region_rows [row_area {*}$region_box]
puts [format "floorplan: top logic region %.3f x %.3f um, %.1f um2 of rows, %.1f%%" \
  [expr {2 * $half_width}] $band_height $region_rows [expr {100 * $logic_area / $region_rows}]]

set region [odb::dbRegion_create $block top_logic]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}[lmap value $region_box {dbu $value}]
set group [odb::dbGroup_create $region top_logic]
foreach inst $logic_insts {
  $group addInst $inst
}

# The global placer, placing a region, counts no fixed instance inside the
# region's box: it spread the top logic over the SRAMs there, and
# legalization then packed the displaced cells at 100% into the channels
# beside them, where detailed routing did not converge (runs/top_backend.rst).
# It does count a placement blockage, so each SRAM in the region's box gets
# one over itself and its halo.
set region_blockages 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getName] in $partitions} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[microns [$box xMin]] - $macro_halo}]
  set x2 [expr {[microns [$box xMax]] + $macro_halo}]
  if {$x2 <= [lindex $region_box 0] || $x1 >= [lindex $region_box 2]} {
    continue
  }
  odb::dbBlockage_create $block [dbu $x1] [dbu [expr {[microns [$box yMin]] - $macro_halo}]] \
    [dbu $x2] [dbu [expr {[microns [$box yMax]] + $macro_halo}]]
  incr region_blockages
}
puts "floorplan: $region_blockages placement blockages over the SRAMs in the top logic region"

# ==========================================================================
# Port buffers, those of the PHY ports in the strip below the partitions
# ==========================================================================

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

set strip_top [expr {$partition_y - $macro_halo}]
set strip [odb::dbRegion_create $block phy_strip]
$strip setRegionType EXCLUSIVE
odb::dbBox_create $strip [dbu $south_margin] [dbu $south_margin] \
  [dbu [expr {$die_width - $south_margin}]] [dbu $strip_top]
set strip_group [odb::dbGroup_create $strip phy_strip]

set phy_buffers 0
foreach port [get_ports {phy* rx_rst*}] {
  set net [[sta::sta_to_db_port $port] getNet]
  foreach iterm [$net getITerms] {
    $strip_group addInst [$iterm getInst]
    incr phy_buffers
  }
}
puts [format "floorplan: %d PHY port buffers in a strip %.3f um high" $phy_buffers [expr {$strip_top - $south_margin}]]

# ==========================================================================
# Pins
# ==========================================================================

# PHY pins of stream N under partition N, over the partition's own PHY pins
set side_names {north top south bottom west left east right}
set index 0
foreach name $partitions {
  set left [expr {$side_margin + $index * $partition_pitch}]
  place_pin -pin_name rx_clk$index -layer $pin_layer_vertical \
    -location [list [expr {$left + $partition_width / 2}] 0] -pin_size {0.032 0.4} -force_to_die_boundary
  set_io_pin_constraint -pin_names [get_ports "rx_rst${index}_n phy${index}_*"] \
    -region bottom:[expr {$left + 0.35 * $partition_width}]-[expr {$left + 0.65 * $partition_width}]
  incr index
}

foreach {edge span patterns} $pin_groups {
  set length [expr {$edge in {north south} ? $die_width : $die_height}]
  set_io_pin_constraint -pin_names [get_ports $patterns] \
    -region [dict get $side_names $edge]:[expr {$length * [lindex $span 0]}]-[expr {$length * [lindex $span 1]}]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# ==========================================================================
# Reports and database
# ==========================================================================

report_design_area
write_db $build_dir/2_floorplan.odb
