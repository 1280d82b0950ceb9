# Tool commands and the rules that call them

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build

RTL_FILES := $(shell sed -e 's/\#.*//' rtl/files.f)
SLICE_VIEWS := $(BUILD)/flow/btu_slice/views
SLICE_SLOW_LIB := $(wildcard $(SLICE_VIEWS)/btu_slice_slow.lib)

# Synthesis
$(BUILD)/synth/btu_slice/btu_slice.v: tools/synth.tcl rtl/files.f $(RTL_FILES) $(wildcard constraints/btu_slice.*.sdc)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl -top btu_slice -out $(@D) 2> $(@D)/synth.log

$(BUILD)/synth/toccoa_btu/toccoa_btu.v: tools/synth.tcl rtl/files.f $(RTL_FILES) $(wildcard constraints/toccoa_btu.*.sdc) $(SLICE_SLOW_LIB)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl -top toccoa_btu -out $(@D) $(if $(SLICE_SLOW_LIB),-slice_lib $(SLICE_SLOW_LIB)) 2> $(@D)/synth.log

.PHONY: synth-btu_slice synth-toccoa_btu
synth-btu_slice: $(BUILD)/synth/btu_slice/btu_slice.v
synth-toccoa_btu: $(BUILD)/synth/toccoa_btu/toccoa_btu.v

# Layout
# The layout flow takes our netlist as its synthesis result. Naming both files
# with -o keeps make from running its own synthesis step again, and also from
# seeing a new netlist, so copying one in clears the stages built from the old.
flow_work = $(CURDIR)/$(BUILD)/flow/$(1)
flow_results = $(call flow_work,$(1))/results/asap7/$(1)/base
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(call flow_work,$(1)) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/synth/$(1)/$(1).v \
  -o $(call flow_results,$(1))/1_2_yosys.v \
  -o $(call flow_results,$(1))/1_2_yosys.sdc

define flow_level
$(call flow_results,$(1))/1_2_yosys.v: $(BUILD)/synth/$(1)/$(1).v
	mkdir -p $$(@D)
	rm -f $$(@D)/[1-6]_*
	cp $$< $$@
	cp constraints/$(1).func.sdc $$(@D)/1_2_yosys.sdc

.PHONY: floorplan-$(1) place-$(1) cts-$(1) route-$(1) finish-$(1)
floorplan-$(1) place-$(1) cts-$(1) route-$(1) finish-$(1): $(call flow_results,$(1))/1_2_yosys.v
	$(call flow_make,$(1)) $$(@:-$(1)=)

# One stage again, from the database of the stage before it
flow-$(1)-%:
	$(call flow_make,$(1)) $$*
endef
$(foreach level,btu_slice toccoa_btu,$(eval $(call flow_level,$(level))))

# DEF of a saved stage, for sign-off and pictures: make def-btu_slice-3_place
def-%:
	$(eval level := $(firstword $(subst -, ,$*)))
	$(eval stage := $(lastword $(subst -, ,$*)))
	STAGE_DB=$(call flow_results,$(level))/$(stage).odb STAGE_DEF=$(call flow_results,$(level))/$(stage).def \
	  $(LAYPNR) -exit flow/common/write_def.tcl

# Picture of a saved stage: make picture-btu_slice-3_place PICTURE=runs/btu_slice_place_run4.png
PICTURE_WIDTH ?= 600
picture-%: def-%
	$(eval level := $(firstword $(subst -, ,$*)))
	$(eval stage := $(lastword $(subst -, ,$*)))
	PICTURE_DEF=$(call flow_results,$(level))/$(stage).def PICTURE_PNG=$(PICTURE) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/common/save_picture.tcl

# Slice abstract, one corner a session
SLICE_VIEW_STAGE ?= 3_place
$(SLICE_VIEWS)/btu_slice.lef: $(call flow_results,btu_slice)/$(SLICE_VIEW_STAGE).odb flow/btu_slice/views.tcl
	mkdir -p $(@D)
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner VIEW_DB=$< VIEW_DIR=$(@D) $(LAYPNR) -exit flow/btu_slice/views.tcl \
	    > $(@D)/$$corner.log 2>&1 || exit 1; \
	done

.PHONY: views-btu_slice
views-btu_slice: $(SLICE_VIEWS)/btu_slice.lef
