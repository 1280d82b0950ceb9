# Slice power grid: M1/M2 rails, M5 straps, M6 straps as the supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# M6 straps stand 10.8 um apart, twice the kit's usual pitch, to leave the top
# most of M6 for the wires that it routes across the slice.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# SRAMs
# The macros keep R0, MX, MY or R180, so their M4 rails stay horizontal and the
# slice's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x128} \
  -orient {R0 MX MY R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
