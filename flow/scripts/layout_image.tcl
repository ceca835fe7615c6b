# ==========================================================================
# layout_image.tcl
# Placed cells by unit, for the layout picture
# ==========================================================================

source flow/$::env(FLOW_LEVEL)/settings.tcl
set image_input [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "4_place.odb"}]
read_db $build_dir/$image_input

set block  [ord::get_db_block]
set stream [open $build_dir/images/[file rootname $image_input]_cells.txt w]

proc box_microns {box} {
  return [format "%.3f %.3f %.3f %.3f" \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

puts $stream "die - [box_microns [$block getDieArea]]"

foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $stream "region [$region getName] [box_microns $box]"
  }
}

# Each placed cell under the name of its top-level instance, a macro under
# the name of its master
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {![$inst isPlaced]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set unit tap
  } elseif {[$master isBlock]} {
    set unit [$master getName]
  } elseif {[string first / $name] > 0} {
    set unit [lindex [split $name /] 0]
  } else {
    set unit top
  }
  puts $stream "cell $unit [box_microns [$inst getBBox]]"
}

foreach bterm [$block getBTerms] {
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "strap" : "pin"}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $stream "$kind [$bterm getName] [box_microns $box]"
    }
  }
}

close $stream
