# ==========================================================================
# top_legalize.tcl
# Detailed placement of the top with the top logic fence lifted
# ==========================================================================

# The global placer keeps the top logic inside its region. The legalizer,
# given that exclusive region with the payload SRAMs inside it, moved every
# cell of the region's middle column to the region's edges (delta HPWL 78%,
# 44 um at most); without the fence the same placement legalized with 0.4 um
# of mean and 7.9 um of largest move (delta HPWL 2%, runs/top_backend.rst).
# Each detailed_placement of the top therefore takes the region and its
# group away, legalizes, and puts both back with the same box and type and
# the members that still lie inside it, so that later stages and the
# floorplan check still find them.

# Sourced with the top's settings, so possibly more than once a session,
# and in sta sessions too, which have no detailed_placement
if {[info commands detailed_placement] eq "" && [info commands top_legalize_detailed_placement] eq ""} {
  return
}
if {[info commands top_legalize_detailed_placement] eq ""} {
  rename detailed_placement top_legalize_detailed_placement
}

proc detailed_placement {args} {
  set block  [ord::get_db_block]
  set region [$block findRegion top_logic]
  if {$region eq "NULL"} {
    return [top_legalize_detailed_placement {*}$args]
  }
  set type  [$region getRegionType]
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set groups {}
  foreach group [$region getGroups] {
    lappend groups [list [$group getName] [$group getInsts]]
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region

  set status [catch {top_legalize_detailed_placement {*}$args} result]

  set region [odb::dbRegion_create $block top_logic]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  # A member that legalization put beyond the region's edge leaves the
  # group, so that the group still lies wholly inside its region
  set members 0
  set left_out 0
  foreach entry $groups {
    set group [odb::dbGroup_create $region [lindex $entry 0]]
    foreach inst [lindex $entry 1] {
      set cell [$inst getBBox]
      set inside 0
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[$cell xMin] >= $x1 && [$cell yMin] >= $y1 && [$cell xMax] <= $x2 && [$cell yMax] <= $y2} {
          set inside 1
          break
        }
      }
      if {$inside} {
        $group addInst $inst
        incr members
      } else {
        incr left_out
      }
    }
  }
  puts "top_legalize: fence top_logic lifted for legalization and restored with $members members; $left_out cells legalized beyond its edge left the group"
  if {$status} {
    error $result
  }
  return $result
}
