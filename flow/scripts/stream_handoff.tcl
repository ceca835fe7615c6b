# ==========================================================================
# stream_handoff.tcl
# Routed partition views for the top, one corner
# ==========================================================================

source flow/stream/settings.tcl

# One corner per session: with several loaded, every view would take the
# slow corner's clock-to-output, which hides hold at the top
set corner       $::env(VIEW_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set database     [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "final/final.odb"}]
set view_dir     $build_dir/[expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "views"}]

suppress_message STA 1212
suppress_message STA 1111
foreach vt {R L SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
  }
}

read_db $build_dir/$database

# ==========================================================================
# Parasitics
# ==========================================================================

# The kit has one set of extraction rules, so the three corners' SPEF
# files hold the same values
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $view_dir
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

# ==========================================================================
# Constraints
# ==========================================================================

# The flow's constraints with the scan enable free, so that the model has
# the shift paths too. Their driving cells are left out in this session:
# the model would count the BUFx2 into every arc from an input, and the top
# drives these pins with its own cells.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $flow_sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# ==========================================================================
# Input slew bound
# ==========================================================================

# The views state the slowest input edge that the top may deliver to each
# data pin, as the pin's max_transition, so that the top's repair and its
# slew checks hold it. Setup arcs are written at that bound and hold arcs at
# a step edge, which keeps the model conservative for any edge within it.
set input_slew_bound 50
set bounded_pins {}
foreach port [all_inputs -no_clocks] {
  set_input_transition -max $input_slew_bound $port
  set_input_transition -min 0 $port
  dict set bounded_pins [get_name $port] $input_slew_bound
}

# The clock pins get the transition that the top's tree delivers to them
# (flow/stream/view_clocks.tcl), so that each register's clock arrival in
# the model is the one it has in the chip
source flow/stream/view_clocks.tcl
dict for {clock_port transition} [dict get $view_clock_transition $corner] {
  set_input_transition $transition [get_ports $clock_port]
}

report_clock_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ==========================================================================
# Views
# ==========================================================================

set view_lib $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view_lib

# The model is written nominal, so the SDC's on-chip variation is put back
# into its arcs; this unsets the derates for the rest of the session
source flow/scripts/model_ocv.tcl
file mkdir $build_dir/reports
derate_timing_model $view_lib $corner 10 $build_dir/reports/8_handoff_${corner}_ocv.rpt

# Each bounded pin gets its max_transition after its direction line
set channel [open $view_lib r]
set text [read $channel]
close $channel
set marked 0
dict for {pin bound} $bounded_pins {
  set quoted [string map {[ \\[ ] \\]} $pin]
  set pattern "(\n(\\s*)pin\\(\"$quoted\"\\) \\x7B\\n\\s*direction : input;\\n)"
  incr marked [regsub $pattern $text "\\1\\2  max_transition : $bound;\n" text]
}
if {$marked != [dict size $bounded_pins]} {
  error "max_transition written on $marked of [dict size $bounded_pins] input pins of $view_lib"
}
set channel [open $view_lib w]
puts -nonewline $channel $text
close $channel
puts "handoff: max_transition on $marked input pins of $view_lib"

if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  set physical_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_masters $view_dir/$design.v
}
