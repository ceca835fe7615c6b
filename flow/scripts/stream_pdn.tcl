# ==========================================================================
# stream_pdn.tcl
# Rails and M5 supply straps of the partition
# ==========================================================================

set stage_input 2_floorplan.odb
source flow/scripts/load.tcl

# ==========================================================================
# Supply nets
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Grid
# ==========================================================================

# The M5 straps are the block's supply pins; the top reaches them from M6
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
# The straps end at the core's edge: the signal pins on M5 sit in the
# margin between core and die, and straps carried to the die edge broke
# M5 spacing to seven of them
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_space \
  -pitch $strap_pitch -offset $strap_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

pdngen

# ==========================================================================
# Checks and database
# ==========================================================================

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
