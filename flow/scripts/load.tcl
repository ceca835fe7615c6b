# ==========================================================================
# load.tcl
# Libraries, corners, design and constraints of one level
# ==========================================================================

set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# --------------------------------------------------------------------------
# Corners: SS for setup, FF for hold
# --------------------------------------------------------------------------

define_corners slow fast
source $platform_dir/liberty_suppressions.tcl

# The releases that the platform itself uses. The FF SIMPLE view has XOR and
# half-adder arcs that the SS view lacks (STA-1111), which costs nothing here.
suppress_message STA 1111
set cell_libs {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}

foreach {corner tag} {slow SS fast FF} {
  foreach vt {R L SL} {
    foreach {group release} $cell_libs {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
    }
  }
  foreach lib [dict get $macro_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

if {$stage_input eq "netlist"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $design
} else {
  read_db $build_dir/$stage_input
}

read_sdc $flow_sdc

# --------------------------------------------------------------------------
# Parasitic estimates and layers
# --------------------------------------------------------------------------

# Layers need tracks, which a netlist gets only at the floorplan
source $platform_dir/setRC.tcl
if {$stage_input ne "netlist"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

set_dont_use $dont_use
