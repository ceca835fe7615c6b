# ==========================================================================
# density_map.tcl
# Cell density of the top's north band in bins, from any top database
# ==========================================================================

# Usage: DENSITY_DATABASE=build/top/4_place.odb openroad -no_init -exit scripts/density_map.tcl
# Prints, for each bin of 4 x 6 um between x = 80 and 232 um and y = 102
# and 156 um, the standard-cell area whose lower left corner lies in it, in
# percent of the bin's area (macros are left out, so a bin over an SRAM
# should read 0). The records in runs/ quote its maps.

set database $::env(DENSITY_DATABASE)
if {![file exists $database]} {
  error "density_map: no database $database"
}
read_db $database
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set bin_x 4
set bin_y 6
set x_range {80 232}
set y_range {102 156}

array set area {}
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-36s %8.3f %8.3f %8.3f %8.3f" [$inst getName] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    continue
  }
  set box [$inst getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  if {$y < [lindex $y_range 0] || $x < [lindex $x_range 0] || $x >= [lindex $x_range 1]} {
    continue
  }
  set key "[expr {int(($x - [lindex $x_range 0]) / $bin_x)}],[expr {int(($y - [lindex $y_range 0]) / $bin_y)}]"
  if {![info exists area($key)]} {
    set area($key) 0.0
  }
  set area($key) [expr {$area($key) + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr counted
}
if {$counted == 0} {
  error "density_map: no standard cell in the band"
}

set columns [expr {([lindex $x_range 1] - [lindex $x_range 0]) / $bin_x}]
set rows    [expr {([lindex $y_range 1] - [lindex $y_range 0]) / $bin_y}]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%4d:" [expr {[lindex $y_range 0] + $row * $bin_y}]]
  for {set column 0} {$column < $columns} {incr column} {
    set key "$column,$row"
    if {[info exists area($key)]} {
      append line [format " %3d" [expr {round(100 * $area($key) / ($bin_x * $bin_y))}]]
    } else {
      append line "   ."
    }
  }
  puts $line
}
set line "     "
for {set column 0} {$column < $columns} {incr column} {
  append line [format " %3d" [expr {[lindex $x_range 0] + $column * $bin_x}]]
}
puts $line
puts "density_map: $counted cells in the band"
