# ==========================================================================
# scan_replace.tcl
# Swap every flip-flop for its SDFH scan flip-flop
# ==========================================================================

set stage_input 3_pdn.odb
source flow/scripts/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# DFFHQN and SDFH share D, CLK and QN, so each flip-flop is rebuilt as its
# scan twin on the same nets, place and group (odb swaps only masters of equal
# pin count). SE joins the scan enable and SI stays open until stitching.
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
set kept    {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set name   [$inst getName]
  set group  [$inst getGroup]
  set nets   {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}

# Clock gates aside, every sequential cell must now be a scan flop
set gates 0
foreach entry $kept {
  if {[string match "ICG*" [lindex $entry 1]]} {
    incr gates
  } else {
    error "scan_replace: no scan equivalent for $entry"
  }
}
puts "scan_replace: $swapped flip-flops swapped, $gates clock gates kept"

# New cells join the supply nets
global_connect

write_db $build_dir/3_scan.odb
