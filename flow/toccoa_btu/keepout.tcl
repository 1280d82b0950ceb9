# Keep-outs around the slices, the same as the rows cut for them
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set keepout [expr {round($::env(SLICE_KEEPOUT_UM) * $dbu)}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "btu_slice"} {
    odb::dbBox_create $inst $keepout $keepout $keepout $keepout
  }
}
