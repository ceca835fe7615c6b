# ==========================================================================
# top_pdn.tcl
# Rails, straps and the M8/M9 mesh of the top, joined to the macros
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

# M8 and M9 carry no resistance in the platform's RC set, which stops the
# drop analysis (PSM-0021)
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# ==========================================================================
# Standard-cell grid: rails, M5 straps between the macros, M6 to M9 over all
# ==========================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset 1.296
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.296
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32  -pitch [expr {2 * $strap_pitch}] -offset 2.592
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch [expr {4 * $strap_pitch}] -offset 5.184
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch [expr {4 * $strap_pitch}] -offset 5.184

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays above M6 break the deck's spacing, hence the cut pitches
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==========================================================================
# Macros: partitions by their M5 straps, SRAMs by M5 over their M4 pins
# ==========================================================================

define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -instances $partitions -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M5 M6}

define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells fakeregfile_128x64 -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.592 -offset 0.648
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# ==========================================================================
# Checks and database
# ==========================================================================

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
