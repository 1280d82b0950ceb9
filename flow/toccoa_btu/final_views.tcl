# Block abstract for chip integration: the LEF, and the Liberty of one corner a session
#
# The views are timed without the ports' driving cell, which the timing model
# would otherwise count into every arc, and with the six slices' Liberty of the
# same corner.

set corner $::env(VIEW_CORNER)
set dir $::env(VIEW_DIR)
source flow/common/views.tcl
read_cell_liberty $corner
read_liberty $::env(SLICE_VIEWS)/btu_slice_$corner.lib
read_db $::env(VIEW_DB)

set view_sdc $dir/toccoa_btu.view.sdc
write_view_sdc {constraints/toccoa_btu.func.sdc constraints/toccoa_btu.common.sdc} $view_sdc

# Port budgets count from the registers' mean clock arrival, so the tree must be
# known before the constraints are read.
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name toccoa_btu_$corner -cell_name toccoa_btu $dir/toccoa_btu_$corner.lib

# LEF
# Every layer that the block uses is closed over the whole die, since the chip
# reaches the block only at its edge pins. The clock pins are marked as such for
# the chip's tree.
if {$corner eq "slow"} {
  foreach clock {clk pclk} {
    [[ord::get_db_block] findBTerm $clock] setSigType CLOCK
  }
  write_abstract_lef -bloat_occupied_layers $dir/toccoa_btu.lef
}
