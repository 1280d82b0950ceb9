# Top power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Slice columns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "btu_slice"} {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set centres [lsort -real -unique $centres]
if {[llength $centres] < 2} {
  utl::error FLW 911 "The grid needs at least two slice columns, found [llength $centres]."
}
set column_pitch [expr {([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1)}]

# The M9 and M7 pitches divide the column pitch, so every slice sees the same grid.
# Straps start with VDD at the offset, measured to the strap's centre line.
set m9_pitch [expr {$column_pitch / round($column_pitch / 21.6)}]
set m7_pitch [expr {$m9_pitch / 2}]
proc grid_offset {position pitch} {
  set offset [expr {fmod($position, $pitch)}]
  return [format %.3f [expr {$offset < 0 ? $offset + $pitch : $offset}]]
}

# Cell rails and straps in the spine and the port strip
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The last M6 pair stands 3 um inside the north edge, clear of the node pins on M6
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7

# M7 pairs over the whole block, each slice's centre line halfway between two of them
set west_centre [expr {[lindex $centres 0] - $core_west}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.448 -pitch [format %.3f $m7_pitch] \
  -offset [grid_offset [expr {$west_centre + $m7_pitch / 2 - (0.544 + 0.448) / 2}] $m7_pitch] \
  -starts_with POWER

# The sign-off check draws a slice's current from the middle of each of its M6 pin
# straps, so three more M7 pairs go on every column's centre line.
foreach centre $centres {
  set offset [expr {$centre - $core_west - 1.5 * 1.232 + 0.544 / 2}]
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.072 -pitch 1.232 \
    -offset [format %.3f $offset] -number_of_straps 3 -starts_with POWER
}

# M8 and M9 carry only power. A VDD and a VSS M9 strap stand either side of each
# slice's centre line.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.04 -pitch [format %.3f $m9_pitch] \
  -offset [grid_offset [expr {$west_centre - (1.6 + 1.04) / 2}] $m9_pitch] -starts_with POWER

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
