# BMRX power grid

source flow/lib/stage.tcl
load_stage floorplan

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid with its block pins on M9
define_pdn_grid -name core -pins M9

# Followpin rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Stock straps on M5 and M6
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Sparse M7 straps join M6 to M8
# M6 and M8 both run east-west, so a direct M6 to M8 array lands a strap-long M7
# shape that breaks the M7 width rule. Narrow M7 straps take about 5% of M7's tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 5.4

# Block straps on M8 and M9
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.184 -pitch 16.2 -offset 10.657
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.4

# Vias between the layers
# The cut pitches keep the V6 and V8 arrays at the spacing that the rule deck wants.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins on M4, reached by the M5 straps
define_pdn_grid -name srams -macro -cells $::env(MACRO_NAME) -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

# Build and check the grid
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
