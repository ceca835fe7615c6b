# ==========================================================================
# slvt_share.tcl
# SLVT share of the placed cells against its limit
# ==========================================================================

source flow/$::env(FLOW_LEVEL)/settings.tcl
set database [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "final/final.odb"}]
read_db $build_dir/$database

# The specification's limit, as a share of all logic cells
set slvt_limit 0.35

# Taps, end caps and fill are physical only and are not counted
set physical {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}

set cells      0
set slvt_cells 0
set area       0.0
set slvt_area  0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical || [$master isBlock]} {
    continue
  }
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + $cell_area}]
  }
}

if {$cells == 0} {
  puts "slvt_share: FAIL  no logic cell in $build_dir/$database"
  exit 1
}

set share [expr {double($slvt_cells) / $cells}]
set line [format "%s: %d of %d cells SLVT (%.2f%%, limit %.0f%%), %.1f of %.1f um2 (%.2f%%)" \
  $database $slvt_cells $cells [expr {100 * $share}] [expr {100 * $slvt_limit}] \
  $slvt_area $area [expr {100 * $slvt_area / $area}]]

if {$share > $slvt_limit} {
  puts "slvt_share: FAIL  $line"
  exit 1
}
puts "slvt_share: PASS  $line"
