# ==========================================================================
# top_pdn.tcl
# Rails, straps and the M8/M9 mesh of the top, joined to the macros; bump sources
# ==========================================================================

set stage_input 2_floorplan.odb
source flow/scripts/load.tcl

# ==========================================================================
# Supply nets
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 carry no resistance in the platform's RC set, which stops the
# drop analysis (PSM-0021)
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# ==========================================================================
# Standard-cell grid: rails, M5 to M7 straps, M8/M9 mesh over all
# ==========================================================================

# Run 4's grid (M5 and M6 at 10.368 um, M7 at 20.736 um, M8 and M9 at
# 41.472 um, SRAMs joined on M5 only) dropped 8.7% at payload SRAM 0 in
# sign-off, fed over the whole M9 straps (limit 1.5%): each SRAM draws
# 6.3 mW there, its current ran along M6 to M7 straps 20.7 um apart, and
# cells beside the SRAM halos hung on their rails. Run 5's grid (M5 and M6
# at 5.184 um, M7 and the mesh at 10.368 um, SRAMs up to M7) dropped 1.71%
# on VDD and 1.97% on VSS fed from bumps 41.472 um apart in both
# directions. The straps below are denser again on M5 and M7, and the bumps
# twice as dense along y (runs/top_backend.rst).
set m5_pitch   [expr {$strap_pitch / 4}]
set m6_pitch   [expr {$strap_pitch / 2}]
set m7_pitch   [expr {$strap_pitch / 2}]
set mesh_pitch $strap_pitch

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch -offset 1.296
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 1.296
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32  -pitch $m7_pitch -offset 2.592
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch $mesh_pitch -offset 5.184
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch $mesh_pitch -offset 5.184

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays above M6 break the deck's spacing, hence the cut pitches
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==========================================================================
# Macros: partitions by their M5 straps, SRAMs by M5 to M7 over their M4 pins
# ==========================================================================

define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -instances $partitions -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M5 M6}

define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells fakeregfile_128x64 -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12  -spacing 0.072 -pitch 2.592 -offset 0.648
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.592 -offset 0.648
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.32  -pitch 2.592 -offset 0.648
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}

pdngen

# ==========================================================================
# Bumps: the feed points that sign-off takes as power.sources
# ==========================================================================

# The mesh is fed from an assumed grid of bumps on M9: for each net, one
# column on every fourth M9 strap of the net (41.472 um apart) and one row
# every 20.736 um, VSS offset from VDD by half of both. Each bump feeds its
# strap at five points under its 10 um pad, 2 um apart. The points go to
# build/top/reports/bump_sources.toml, and the stage fails unless
# signoff/bbrx_top.toml holds the same two lines.
set block       [ord::get_db_block]
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}
set bump_column_every 4
set bump_row_pitch    20.736
set bump_points {-4 -2 0 2 4}
set bump_rows   [dict create VDD [expr {$bump_row_pitch / 2}] VSS $bump_row_pitch]
set bump_first  [dict create VDD 0 VSS [expr {$bump_column_every / 2}]]
set core        [$block getCoreArea]
set source_lines {}
foreach net_name {VDD VSS} {
  set stripes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend stripes [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set stripes [lsort -unique -integer -index 0 $stripes]
  set points {}
  set index 0
  foreach stripe $stripes {
    lassign $stripe x y1 y2
    if {$index % $bump_column_every == [dict get $bump_first $net_name]} {
      for {set y [dict get $bump_rows $net_name]} {[dbu $y] < [$core yMax]} {set y [expr {$y + $bump_row_pitch}]} {
        foreach offset $bump_points {
          set point_y [dbu [expr {$y + $offset}]]
          if {$point_y > $y1 && $point_y < $y2} {
            lappend points [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $point_y]]
          }
        }
      }
    }
    incr index
  }
  if {[llength $points] == 0} {
    error "top_pdn: no bump point on the M9 straps of $net_name"
  }
  puts "top_pdn: [llength $points] feed points of $net_name on [llength $stripes] M9 straps"
  lappend source_lines "sources.$net_name = \[[join $points {, }]\]"
}
file mkdir $build_dir/reports
set channel [open $build_dir/reports/bump_sources.toml w]
puts $channel "# Written by flow/scripts/top_pdn.tcl: bump feed points of the top's M9 mesh"
puts $channel [join $source_lines "\n"]
close $channel

set channel [open signoff/bbrx_top.toml]
set configuration [split [read $channel] "\n"]
close $channel
foreach line $source_lines {
  if {[lsearch -exact $configuration $line] < 0} {
    error "top_pdn: signoff/bbrx_top.toml does not hold the grid's [lindex [split $line { }] 0]; copy its lines from $build_dir/reports/bump_sources.toml"
  }
}

# ==========================================================================
# Checks and database
# ==========================================================================

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
