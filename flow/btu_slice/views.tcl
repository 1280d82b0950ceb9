# Slice abstract for the top: the LEF, and the Liberty of one corner a session
#
# The views are timed without the ports' driving cell, which the timing model
# would otherwise count into every arc. With VIEW_SPEF (the routed slice) the
# clock is propagated through the built tree and the wires are extracted ones.

set corner $::env(VIEW_CORNER)
set dir $::env(VIEW_DIR)
source flow/common/views.tcl
read_cell_liberty $corner
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
read_db $::env(VIEW_DB)

set view_sdc $dir/btu_slice.view.sdc
write_view_sdc {constraints/btu_slice.func.sdc constraints/btu_slice.common.sdc} $view_sdc

set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc

if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name btu_slice_$corner -cell_name btu_slice $dir/btu_slice_$corner.lib
if {$corner eq "slow"} {
  # LEF
  # The obstructions are made whole on M1 to M5, which the slice fills, and are
  # left out above, where the top crosses on M6 and M7 between the supply pins. A
  # strip of 0.3 um at the pin edge stays open for the top's wires into the pins.
  write_abstract_lef $dir/btu_slice.abstract.lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set obstruction "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5} {
    append obstruction [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;\n" $layer $width [expr {$height - 0.3}]]
  }
  append obstruction "  END\n"
  set channel [open $dir/btu_slice.abstract.lef]
  set text [read $channel]
  close $channel
  regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text
  set channel [open $dir/btu_slice.lef w]
  puts -nonewline $channel $text
  close $channel
}
