# btu_slice layout settings

export BTU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export BTU_FLOW = $(BTU_ROOT)/flow

export DESIGN_NAME = btu_slice
export PLATFORM = asap7
export NUM_CORES = 4

export VERILOG_FILES = $(BTU_ROOT)/build/synth/btu_slice/btu_slice.v
export SDC_FILE = $(BTU_ROOT)/constraints/btu_slice.func.sdc

# Libraries
# LVT comes first, so ties and clock buffers are LVT, and repair may take RVT and SLVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file, so ours is an override. Flops
# stay LVT and rising-edge, and DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDFL* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

# Floorplan
# Core 247.536 x 203.04 um (4584 sites, 752 rows) with 2.16 um to the die edge,
# the outline at 62% utilization that doc/plan.rst derives.
export DIE_AREA = 0 0 251.856 207.36
export CORE_AREA = 2.16 2.16 249.696 205.2
export PRE_FLOORPLAN_TCL = $(BTU_FLOW)/common/dont_use.tcl
export MACRO_PLACEMENT_TCL = $(BTU_FLOW)/btu_slice/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(BTU_FLOW)/btu_slice/floorplan.tcl
# Repairs buffer for slew and load limits only, not against crosstalk
export SIGNOFF_PARTS_TCL = $(BTU_ROOT)/tools/signoff_parts.tcl
export PDN_TCL = $(BTU_FLOW)/btu_slice/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(BTU_FLOW)/btu_slice/grt_layers.tcl
export CLOCK_LAYERS_TCL = $(BTU_ROOT)/tools/clock_layers.tcl
export CLOCK_LAYERS = M4-M5
export CLOCK_LAYERS_MIN_UM = 40
export POST_DETAIL_ROUTE_TCL = $(BTU_FLOW)/btu_slice/route_close.tcl
export ROUTE_REPAIR_TCL = $(BTU_ROOT)/tools/route_repair.tcl

# Placement
export SCAN_CHAINS = clk 0 19
export POST_GLOBAL_PLACE_TCL = $(BTU_FLOW)/common/global_place_post.tcl
# Every port but the clock and scan_en (whose tree scan_stitch builds) has its
# buffer at its pin, held there (flow/common/port_buffers.tcl)
export PORT_BUFFERS = rst_n scan_in* scan_out* cfg_* bm_* rq* nrsp* lf_* ho_* ev_*
export PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_L
export PLACE_DENSITY = 0.60
export POST_RESIZE_TCL = $(BTU_FLOW)/common/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(BTU_FLOW)/btu_slice/repair_legal.tcl

# Clock tree
# One tree from clk, LVT buffers. The SRAM clock pins sit out the build and join
# the register tree afterwards, and timing is repaired only once the constraints
# have been read again against the built tree.
export PRE_CTS_TCL = $(BTU_FLOW)/btu_slice/cts_pre.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BTU_FLOW)/btu_slice/cts_post.tcl
export SLICE_SDC = $(BTU_ROOT)/constraints/btu_slice.func.sdc

# Hold is repaired to 6 ps, because hold inside the slice reads 4 to 6 ps worse
# in flat timing of the whole block. No more, and no setup margin: in the
# functional mode the scan inputs leave about 120 ps between their setup and
# hold limits, and either margin pushed them into misses on the other side.
export HOLD_SLACK_MARGIN = 6
