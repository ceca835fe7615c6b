# ==========================================================================
# handoff_abstract.tcl
# Netlists and abstract of one final level
# ==========================================================================

set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_db $build_dir/final/final.odb

# ==========================================================================
# Netlists
# ==========================================================================

# With every cell, and without taps, fillers and decaps, which have no
# signal pin
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog $view_dir/${design}_physical.v
write_verilog -remove_cells $physical_masters $view_dir/$design.v

# ==========================================================================
# Abstract
# ==========================================================================

# The partition's abstract is the one its hand-off wrote for the top
if {$level eq "top"} {
  # M9 carries nothing but the supply straps, which are the abstract's power
  # pins, so the chip may route on M9 between them. Every lower layer, M8's
  # mesh included, is obstructed over the whole block.
  set open_layers {M9}
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.full

  set channel [open $view_dir/$design.lef.full r]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set in_obstruction 0
  set open_layer 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set open_layer [expr {$layer in $open_layers}]
    }
    if {!$in_obstruction || !$open_layer} {
      lappend kept $line
    }
  }
  set channel [open $view_dir/$design.lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  file delete $view_dir/$design.lef.full
}
