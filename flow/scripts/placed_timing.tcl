# ==========================================================================
# placed_timing.tcl
# Placed timing at SS with OCV derates, hold at FF
# ==========================================================================

set stage_input 4_place.odb
source flow/scripts/load.tcl

estimate_parasitics -placement

set report $build_dir/reports/4_timing.rpt

# ==========================================================================
# Worst paths of each clock
# ==========================================================================

report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# ==========================================================================
# Summary
# ==========================================================================

set setup_paths [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
set tns 0.0
set clock_worst {}
foreach path $setup_paths {
  set slack [get_property $path slack]
  set clock [get_name [get_property $path endpoint_clock]]
  if {$slack < 0} {
    set tns [expr {$tns + $slack}]
  }
  if {![dict exists $clock_worst $clock] || $slack < [dict get $clock_worst $clock]} {
    dict set clock_worst $clock $slack
  }
}
set wns  [get_property [lindex $setup_paths 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -scenes fast -sort_by_slack] 0] slack]

set cells 0
set area  0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

puts [format "placed_timing: wns_ps %.1f tns_ps %.1f hold_ps %.1f cells %d area_um2 %.1f" \
  $wns $tns $hold $cells $area]
dict for {clock slack} $clock_worst {
  puts [format "placed_timing: %s worst setup slack %.1f ps" $clock $slack]
}
