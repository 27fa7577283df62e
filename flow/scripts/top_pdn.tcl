# Top power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Make the M8 and M9 mesh the top's supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.312 -pitch 4.320 -offset 1.500
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.608 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.600 -pitch 21.600 -offset 4.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 1.600 -pitch 21.600 -offset 4.000

# Space the via cuts as the deck asks at V6 and V8
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs' M4 supply pins to the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.0 0.5 1.0 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

# Run M7 straps over the slices, joined to the mesh above; the cuts down to
# the slices' single-track M6 pins are drawn after the grid
define_pdn_grid -name slice -voltage_domains CORE -macro -cells wse_slice
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.608 -pitch 10.800 -offset 2.000
add_pdn_connect -grid slice -layers {M7 M8}
