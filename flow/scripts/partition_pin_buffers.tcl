# ==========================================================================
# partition_pin_buffers.tcl
# Buffers at partition pins over their views' slew bound
# ==========================================================================

# The partition's views give each data input pin a max_transition. The
# repairs hold a driver's own limits but not the edge at a far load: a
# BUFx2 in the register file reached cfg_position of partition 0, 100 um
# away, with 190 ps against the bound of 50 ps (run 7 at placement). Each
# pin whose slew is over pin_slew_share of its bound gets a buffer of its
# own just outside the partition's edge. The caller legalizes.
set pin_slew_share  0.7
set pin_buffer_cell BUFx4_ASAP7_75t_R

set view_lib [lindex [dict get $macro_libs slow] end]
set channel [open $view_lib r]
set view_text [read $channel]
close $channel
set pin_bounds [dict create]
foreach {match port bound} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*max_transition : ([0-9.]+);} $view_text] {
  dict set pin_bounds $port $bound
}
if {![dict size $pin_bounds]} {
  error "$view_lib gives no input pin a max_transition"
}

set block [ord::get_db_block]
set halo  [ord::microns_to_dbu [expr {$macro_halo + 0.3}]]
set pin_buffers 0
foreach partition $partitions {
  set inst [$block findInst $partition]
  set box  [$inst getBBox]
  dict for {port bound} $pin_bounds {
    set pin  [get_pins [list $partition/$port]]
    set slew [get_property $pin slew_max]
    if {$slew <= $pin_slew_share * $bound} {
      continue
    }
    lassign [[$inst findITerm $port] getAvgXY] found x y
    set cell_height [[[ord::get_db] findMaster $pin_buffer_cell] getHeight]
    if {$y > ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMax] + $halo}]
    } else {
      set y [expr {[$box yMin] - $halo - $cell_height}]
    }
    set name ${pin_buffer_prefix}_pin_buffer$pin_buffers
    while {[$block findInst $name] ne "NULL"} {
      incr pin_buffers
      set name ${pin_buffer_prefix}_pin_buffer$pin_buffers
    }
    insert_buffer -buffer_cell $pin_buffer_cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    puts [format "partition_pins: %s %.1f ps over %.1f of %s ps, buffer %s" \
      $partition/$port $slew [expr {$pin_slew_share * $bound}] $bound $name]
    incr pin_buffers
  }
}
puts "partition_pins: $pin_buffers pin buffers"
