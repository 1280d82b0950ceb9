# Inputs of each layout stage, besides the stage before it
#
# A stage and every stage after it are redone when the content of one of its
# inputs changes. A flow script that no later stage names counts as the
# floorplan's, so a new hook redoes the whole layout until it is listed here.

LAYOUT_STAGES := floorplan place cts route finish

# Scripts that read a finished layout
after_layout := flow/common/views.tcl flow/common/write_def.tcl flow/common/save_picture.tcl \
  flow/common/report_stage.tcl flow/common/mode_sdc.tcl flow/btu_slice/views.tcl flow/toccoa_btu/final_views.tcl

later_stages = $(foreach stage,place cts route finish,$($(1).$(stage)))
floorplan_scripts = $(filter-out $(after_layout) $(call later_stages,$(1)), \
  $(wildcard flow/$(1)/*.tcl flow/common/*.tcl))

# Slice
btu_slice.place := flow/common/global_place_post.tcl flow/common/scan_stitch.tcl flow/common/port_buffers.tcl flow/common/repair_place.tcl flow/btu_slice/repair_legal.tcl
btu_slice.cts := flow/btu_slice/cts_pre.tcl flow/btu_slice/cts_post.tcl flow/btu_slice/scan_ends.tcl
btu_slice.route := flow/btu_slice/grt_layers.tcl tools/clock_layers.tcl flow/btu_slice/route_close.tcl tools/route_repair.tcl
btu_slice.finish :=
btu_slice.floorplan := flow/btu_slice/config.mk tools/signoff_parts.tcl $(BUILD)/synth/btu_slice/btu_slice.v \
  constraints/btu_slice.func.sdc constraints/btu_slice.common.sdc \
  $(call floorplan_scripts,btu_slice)

# Top, with the slice's abstract from the start and its GDS in the last stage
top_slice_views := $(SLICE_VIEWS)/btu_slice.lef $(SLICE_VIEWS)/btu_slice_slow.lib $(SLICE_VIEWS)/btu_slice_fast.lib
toccoa_btu.place := flow/toccoa_btu/regions.tcl flow/common/global_place_post.tcl flow/common/scan_stitch.tcl \
  flow/common/port_buffers.tcl flow/common/repair_place.tcl \
  flow/toccoa_btu/release_buffers.tcl flow/toccoa_btu/repair_legal.tcl
toccoa_btu.cts := flow/toccoa_btu/cts_trunk.tcl flow/toccoa_btu/cts_post.tcl flow/toccoa_btu/scan_en_tree.tcl \
  flow/toccoa_btu/scan_order.tcl
toccoa_btu.route := flow/toccoa_btu/grt_layers.tcl tools/clock_layers.tcl tools/net_layers.tcl flow/toccoa_btu/route_close.tcl tools/route_repair.tcl
toccoa_btu.finish := flow/toccoa_btu/layer_rc.tcl tools/extract_faults.tcl \
  $(BUILD)/flow/btu_slice/results/asap7/btu_slice/base/6_final.gds
toccoa_btu.floorplan := flow/toccoa_btu/config.mk tools/signoff_parts.tcl tools/top_repairs.tcl $(BUILD)/synth/toccoa_btu/toccoa_btu.v \
  constraints/toccoa_btu.func.sdc constraints/toccoa_btu.common.sdc $(top_slice_views) \
  $(call floorplan_scripts,toccoa_btu)
