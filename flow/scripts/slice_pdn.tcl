# Slice power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name slice -voltage_domains CORE
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins

# Carry the wide supply metal on M5
add_pdn_stripe -grid slice -layer M5 -width 0.120 -spacing 0.312 -pitch 4.320 -offset 1.500

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# Join the SRAMs' M4 supply pins to the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.0 0.5 1.0 0.5}
add_pdn_connect -grid sram -layers {M4 M5}
