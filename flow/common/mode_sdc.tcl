# Constraints of one mode as plain SDC, resolved on the routed layout
#
# The committed SDC takes its port budgets from a helper of the sign-off
# command, which picks the register nearest the mean clock arrival. We read it
# on the routed database with the extracted wires at the slow and fast corners,
# as the flow does, and write the result, so that the file needs neither the
# helper nor the repository.

source flow/common/views.tcl
set level $::env(MODE_LEVEL)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

define_corners slow fast
foreach corner {slow fast} {
  read_cell_liberty $corner $corner
  if {$level eq "btu_slice"} {
    read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  } else {
    read_liberty -corner $corner $::env(SLICE_VIEWS)/btu_slice_$corner.lib
  }
}
read_db $::env(MODE_DB)

# Wires before constraints, so that the reference register comes from the
# extracted tree, and the wires again after set_load
read_spef $::env(MODE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MODE_SPEF)

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_sdc $::env(MODE_OUT)
