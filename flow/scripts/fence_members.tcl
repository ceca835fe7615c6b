# ==========================================================================
# fence_members.tcl
# New cells off the partitions and into their fences
# ==========================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Buffers on port nets can be put at the pin, outside the core: they move
# just inside it first
set clamped 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  set x [expr {min(max([$cell xMin], [$core xMin]), [$core xMax] - [$cell getDX])}]
  set y [expr {min(max([$cell yMin], [$core yMin]), [$core yMax] - [$cell getDY])}]
  if {$x != [$cell xMin] || $y != [$cell yMin]} {
    $inst setLocation $x $y
    incr clamped
  }
}

# Repair buffers on nets into a partition can land over it, where no rows
# are and the nearest free site is beyond the legalizer's reach (DPL-0036 on
# hold buffers at the PHY pins). Each one moves to the nearer edge of the
# partition's halo, which on the south side is inside the PHY strip.
set moved 0
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  set halo [ord::microns_to_dbu [expr {$macro_halo + 0.3}]]
  set bottom [expr {[$box yMin] - $halo}]
  set top    [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < $bottom || $y > $top} {
      continue
    }
    if {$y - $bottom < $top - $y} {
      $inst setLocation [$cell xMin] [expr {$bottom - [$cell getDY]}]
    } else {
      $inst setLocation [$cell xMin] $top
    }
    incr moved
  }
}

# Repair, tree and port buffers join no group. One that lands inside an
# exclusive region, over a macro there or between members, would be pushed
# out past the legalizer's reach (DPL-0036 on a repeater over payload buffer
# 1), so every such cell joins the region that it lies in.
set joined 0
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
      }
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
}
puts "fence_members: $clamped cells moved into the core, $moved off the partitions, $joined joined their regions"
