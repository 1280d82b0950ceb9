# RTL of toccoa_btu, package first, paths from the project root
rtl/btu_pkg.sv

rtl/btu_clock_gate.sv
rtl/btu_sync.sv
rtl/btu_queue.sv
rtl/btu_rr_arbiter.sv
rtl/btu_sram_64x256.sv
rtl/btu_sram_256x128.sv

rtl/btu_node_xform.sv
rtl/btu_slab_test.sv
rtl/btu_child_test.sv
rtl/btu_survivor_sort.sv

rtl/btu_slot_ctrl.sv
rtl/btu_beam_table.sv
rtl/btu_node_buf.sv
rtl/btu_split_descend.sv
rtl/btu_stack.sv
rtl/btu_req_issue.sv
rtl/btu_out_queue.sv
rtl/btu_slice.sv

rtl/btu_reset.sv
rtl/btu_dispatch.sv
rtl/btu_tag_fifo.sv
rtl/btu_node_arb.sv
rtl/btu_node_ret.sv
rtl/btu_merge.sv
rtl/btu_collect.sv
rtl/btu_apb_regs.sv
rtl/toccoa_btu.sv
