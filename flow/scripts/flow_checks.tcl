# ==========================================================================
# flow_checks.tcl
# Constraint, macro and supply checks on a placed database
# ==========================================================================

set stage_input [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "4_stitch.odb"}]
set failures {}

# A query in the SDC that finds nothing is recorded while the SDC is read
set unmatched {}
foreach command {get_cells get_pins get_ports get_nets get_clocks} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list NAME $command] {
    set found [::checked_NAME {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "NAME $args"
    }
    return $found
  }]
}

source flow/scripts/load.tcl

foreach command {get_cells get_pins get_ports get_nets get_clocks} {
  rename ::$command {}
  rename ::checked_$command ::$command
}

foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# ==========================================================================
# Unconstrained endpoints and other timing set-up faults
# ==========================================================================

set setup_report $build_dir/reports/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks \
  > $setup_report
set stream [open $setup_report]
set lines [split [string trim [read $stream]] "\n"]
close $stream
foreach line $lines {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}

# ==========================================================================
# Macros: placed, inside the core, on the grid, apart, upright or mirrored
# ==========================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# ==========================================================================
# Supplies: every supply pin on its net, and each net a connected grid
# ==========================================================================

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "[expr {$open_supplies - 10}] more open supply pins"
}
# Cells are not legal before detailed placement, so the grid is checked on
# its own shapes; each cell's supply pins were checked above
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

# ==========================================================================
# Verdict
# ==========================================================================

puts "flow_checks: [llength $macros] macros, $open_supplies open supply pins, [llength $unmatched] unmatched queries"
foreach failure $failures {
  puts "flow_checks: FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "flow_checks: [llength $failures] failures"
  exit 1
}
puts "flow_checks: PASS"
