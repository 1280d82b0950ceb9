# Netlist and estimated wires of a saved stage of the top, for flat timing
# STAGE_DB, STAGE_SDC, STAGE_ESTIMATE (placement or global_routing), STAGE_OUT (file name
# without suffix), SLICE_VIEWS

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib$suffix
  }
}
read_liberty $::env(SLICE_VIEWS)/btu_slice_slow.lib
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl

estimate_parasitics -$::env(STAGE_ESTIMATE) -spef_file $::env(STAGE_OUT).spef
write_verilog $::env(STAGE_OUT).v
