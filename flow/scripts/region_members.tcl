# ==========================================================================
# region_members.tcl
# New buffers join the region they were placed in
# ==========================================================================

# Repair buffers join no group, and a fence would push them out past the
# legalizer's reach. A cell without a group that lies in a region's box
# joins that region when a cell it shares a net with is a member already.
proc region_neighbour {inst group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] getGroup] eq $group} {
        return 1
      }
    }
  }
  return 0
}

set block [ord::get_db_block]
set joined 0
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] &&
          [region_neighbour $inst $group]} {
        $group addInst $inst
        incr joined
      }
    }
  }
}
puts "region_members: $joined cells joined their regions"
