# Top power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and straps in the spine and the port strip
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The last M6 pair stands 3 um inside the north edge, clear of the node pins on M6
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7

# M7, M8 and M9 run over the whole block, slices included
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 and V7 cuts need 45 nm of space and V8 cuts 57 nm, more than the default via arrays leave
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices take their supply from M7 onto their own M6 straps
define_pdn_grid -name slice -macro -cells btu_slice -voltage_domains CORE \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
