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

.DELETE_ON_ERROR:

# Content stamps
# Each build step below waits on a stamp that lists the hashes of its inputs. A
# stamp gets a new date only when a hash changes, so the dates of a new checkout
# redo nothing. Settings given on the make command line are not in any stamp.
STAMPS := $(BUILD)/stamps

.PHONY: FORCE
$(STAMPS)/%: FORCE
	@scripts/stamp.sh $@ $(patsubst $(CURDIR)/%,%,$(filter-out FORCE,$^))

# Synthesis
$(STAMPS)/synth-btu_slice: tools/synth.tcl rtl/files.f $(RTL_FILES) $(wildcard constraints/btu_slice.*.sdc)
$(STAMPS)/synth-toccoa_btu: tools/synth.tcl rtl/files.f $(RTL_FILES) $(wildcard constraints/toccoa_btu.*.sdc) $(SLICE_SLOW_LIB)

$(BUILD)/synth/btu_slice/btu_slice.v: $(STAMPS)/synth-btu_slice
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl -top btu_slice -out $(@D) 2> $(@D)/synth.log

$(BUILD)/synth/toccoa_btu/toccoa_btu.v: $(STAMPS)/synth-toccoa_btu
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl -top toccoa_btu -out $(@D) $(if $(SLICE_SLOW_LIB),-slice_lib $(SLICE_SLOW_LIB)) 2> $(@D)/synth.log

.PHONY: synth-btu_slice synth-toccoa_btu
synth-btu_slice: $(BUILD)/synth/btu_slice/btu_slice.v
synth-toccoa_btu: $(BUILD)/synth/toccoa_btu/toccoa_btu.v

# Layout
# The layout flow takes our netlist as its synthesis result. Naming both files
# with -o keeps make from running its own synthesis step again. The flow's own
# rules redo a stage when a file that they name is newer, so every input in
# flow/stages.mk goes to it with -o too, and the stamps alone decide. Its GDS
# merge also waits on the phony check-klayout, which would redo the merge on
# every call and give the GDS new dates inside it, so that is named with -o.
include flow/stages.mk

flow_work = $(CURDIR)/$(BUILD)/flow/$(1)
flow_results = $(call flow_work,$(1))/results/asap7/$(1)/base
flow_inputs = $(sort $(foreach stage,$(LAYOUT_STAGES),$($(1).$(stage))))
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(call flow_work,$(1)) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/synth/$(1)/$(1).v \
  -o $(call flow_results,$(1))/1_2_yosys.v \
  -o $(call flow_results,$(1))/1_2_yosys.sdc \
  -o check-klayout \
  $(foreach file,$(call flow_inputs,$(1)),-o $(abspath $(file)))

# Clears the results of one stage and of those after it, which the flow then
# redoes. The netlist and constraints that it starts from stay.
clear_stages = find $(@D) -maxdepth 1 -name '[$(1)-6]_*' ! -name '1_2_yosys.*' -delete

define flow_level
$(call flow_results,$(1))/1_2_yosys.v: $(BUILD)/synth/$(1)/$(1).v constraints/$(1).func.sdc
	mkdir -p $$(@D)
	cp $$< $$@
	cp constraints/$(1).func.sdc $$(@D)/1_2_yosys.sdc

$(STAMPS)/$(1)-floorplan: $($(1).floorplan)
$(STAMPS)/$(1)-place: $(STAMPS)/$(1)-floorplan $($(1).place)
$(STAMPS)/$(1)-cts: $(STAMPS)/$(1)-place $($(1).cts)
$(STAMPS)/$(1)-route: $(STAMPS)/$(1)-cts $($(1).route)
$(STAMPS)/$(1)-finish: $(STAMPS)/$(1)-route $($(1).finish)

$(call flow_results,$(1))/1_synth.odb: $(STAMPS)/$(1)-floorplan
	$$(call clear_stages,1)
$(call flow_results,$(1))/3_1_place_gp_skip_io.odb: $(STAMPS)/$(1)-place
	$$(call clear_stages,3)
$(call flow_results,$(1))/4_1_cts.odb: $(STAMPS)/$(1)-cts
	$$(call clear_stages,4)
$(call flow_results,$(1))/5_1_grt.odb: $(STAMPS)/$(1)-route
	$$(call clear_stages,5)
$(call flow_results,$(1))/6_1_fill.odb: $(STAMPS)/$(1)-finish
	$$(call clear_stages,6)

.PHONY: floorplan-$(1) place-$(1) cts-$(1) route-$(1) finish-$(1)
floorplan-$(1) place-$(1) cts-$(1) route-$(1) finish-$(1): $(call flow_results,$(1))/1_2_yosys.v \
  $(addprefix $(call flow_results,$(1))/,1_synth.odb 3_1_place_gp_skip_io.odb 4_1_cts.odb 5_1_grt.odb 6_1_fill.odb)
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
# From the routed slice with its extracted wires; SLICE_VIEW_STAGE=3_place gives
# the early views from estimates. SLICE_FINAL points at another results folder
# of the slice.
SLICE_FINAL := $(call flow_results,btu_slice)
SLICE_VIEW_STAGE ?= 6_final
slice_view_spef = $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),$(SLICE_FINAL)/6_final.spef)
$(STAMPS)/views-btu_slice: $(SLICE_FINAL)/$(SLICE_VIEW_STAGE).odb $(slice_view_spef) \
  flow/btu_slice/views.tcl flow/common/views.tcl constraints/btu_slice.func.sdc constraints/btu_slice.common.sdc

$(SLICE_VIEWS)/btu_slice.lef: $(STAMPS)/views-btu_slice
	mkdir -p $(@D)
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEW_DB=$(SLICE_FINAL)/$(SLICE_VIEW_STAGE).odb VIEW_SPEF=$(slice_view_spef) VIEW_DIR=$(@D) $(LAYPNR) -threads 4 -exit flow/btu_slice/views.tcl \
	    > $(@D)/$$corner.log 2>&1 || exit 1; \
	done

.PHONY: views-btu_slice
views-btu_slice: $(SLICE_VIEWS)/btu_slice.lef

# Checks of the routed slice
SLICE_CHECKS := $(BUILD)/check/btu_slice
BROKEN_CHAIN ?= 7

$(STAMPS)/cell-models: scripts/cell_models.sh

$(SLICE_CHECKS)/cells/primitives.v: $(STAMPS)/cell-models
	FLOW_HOME=$(FLOW_HOME) scripts/cell_models.sh $(@D)

$(SLICE_CHECKS)/cells.f: $(SLICE_CHECKS)/cells/primitives.v
	ls $(CURDIR)/$(SLICE_CHECKS)/cells/*.v > $@
	echo $(CURDIR)/tb/sram/fakeram7_64x256.sv >> $@
	echo $(CURDIR)/tb/sram/fakeram_256x128.sv >> $@

# A pattern through all 20 chains in shift mode, then the same with one chain
# cut, which has to fail.
.PHONY: scan-shift-btu_slice
scan-shift-btu_slice: $(SLICE_CHECKS)/cells.f
	python3 scripts/scan_chains.py $(SLICE_FINAL)/6_final.v 20 $(SLICE_CHECKS)/scan_chains.svh \
	  --break $(BROKEN_CHAIN) $(SLICE_CHECKS)/broken.v > $(SLICE_CHECKS)/scan_chains.log \
	  || { cat $(SLICE_CHECKS)/scan_chains.log; exit 1; }
	tail -2 $(SLICE_CHECKS)/scan_chains.log
	$(POPPY) sim -nospecify -f $(SLICE_CHECKS)/cells.f $(SLICE_FINAL)/6_final.v scripts/scan_shift_tb.sv \
	  +incdir+$(SLICE_CHECKS) +incdir+scripts --top scan_shift_tb --seed 1 --threads 4 > $(SLICE_CHECKS)/scan_shift.log 2>&1 \
	  || { tail -25 $(SLICE_CHECKS)/scan_shift.log; exit 1; }
	tail -1 $(SLICE_CHECKS)/scan_shift.log
	if $(POPPY) sim -nospecify -f $(SLICE_CHECKS)/cells.f $(SLICE_CHECKS)/broken.v scripts/scan_shift_tb.sv \
	  +incdir+$(SLICE_CHECKS) +incdir+scripts --top scan_shift_tb --seed 1 --threads 4 > $(SLICE_CHECKS)/scan_shift_broken.log 2>&1; then \
	  echo "scan shift passed with chain $(BROKEN_CHAIN) cut"; exit 1; fi
	grep -q "^chain $(BROKEN_CHAIN): .* [1-9][0-9]* of 256 bits wrong" $(SLICE_CHECKS)/scan_shift_broken.log
	grep "bits wrong" $(SLICE_CHECKS)/scan_shift_broken.log | grep -v " 0 of"

# Control outputs known after reset, routed netlist from an unknown start
.PHONY: reset-x-btu_slice
reset-x-btu_slice: $(SLICE_CHECKS)/cells.f
	$(POPPY) sim -nospecify -f $(SLICE_CHECKS)/cells.f $(SLICE_FINAL)/6_final.v scripts/reset_x_tb.sv \
	  --top reset_x_tb --seed 1 --threads 4 > $(SLICE_CHECKS)/reset_x.log 2>&1 \
	  || { tail -25 $(SLICE_CHECKS)/reset_x.log; exit 1; }
	tail -1 $(SLICE_CHECKS)/reset_x.log

# Clock insertion and skew with the extracted wires, one corner a session
.PHONY: clock-btu_slice
clock-btu_slice:
	mkdir -p $(SLICE_CHECKS)
	for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(SLICE_FINAL)/6_final.odb CLOCK_SDC=constraints/btu_slice.func.sdc \
	    CLOCK_SPEF=$(SLICE_FINAL)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	    $(LAYPNR) -exit scripts/slice_clock.tcl > $(SLICE_CHECKS)/clock_$$corner.log 2>&1 \
	    || { tail -5 $(SLICE_CHECKS)/clock_$$corner.log; exit 1; }; \
	  grep -A4 "^corner" $(SLICE_CHECKS)/clock_$$corner.log; \
	done

# Utilization and SLVT share
.PHONY: utilization-btu_slice
utilization-btu_slice:
	mkdir -p $(SLICE_CHECKS)
	UTIL_DB=$(SLICE_FINAL)/6_final.odb $(LAYPNR) -exit scripts/slice_utilization.tcl > $(SLICE_CHECKS)/utilization.log 2>&1 \
	  || { tail -5 $(SLICE_CHECKS)/utilization.log; exit 1; }
	grep -v "^read\|generated-by" $(SLICE_CHECKS)/utilization.log

# Equivalence of the routed netlist to the RTL
.PHONY: equivalence-btu_slice
equivalence-btu_slice:
	FLOW_HOME=$(FLOW_HOME) tools/eqcheck_slice.sh $(SLICE_FINAL)/6_final.v $(BUILD)/eqcheck/btu_slice

# Flat timing of the routed top with its six slices, one mode and corner a session
TOP_FINAL ?= $(call flow_results,toccoa_btu)
TOP_CHECKS := $(BUILD)/check/toccoa_btu

.PHONY: flat-timing-toccoa_btu
flat-timing-toccoa_btu:
	mkdir -p $(TOP_CHECKS)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	      FLAT_TOP_NETLIST=$(TOP_FINAL)/6_final.v FLAT_TOP_SPEF=$(TOP_FINAL)/6_final.spef \
	      FLAT_SLICE_NETLIST=$(SLICE_FINAL)/6_final.v FLAT_SLICE_SPEF=$(SLICE_FINAL)/6_final.spef \
	      FLAT_CONTEXTS=$(TOP_CHECKS)/contexts_$${mode}_$$corner.txt \
	      $(LAYPNR) -threads 4 -exit scripts/flat_timing.tcl > $(TOP_CHECKS)/flat_$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(TOP_CHECKS)/flat_$${mode}_$$corner.log; exit 1; }; \
	    grep -A2 "^mode" $(TOP_CHECKS)/flat_$${mode}_$$corner.log; \
	  done; \
	done
	grep -A12 "^clock insertion" $(TOP_CHECKS)/flat_func_slow.log $(TOP_CHECKS)/flat_func_fast.log

# Clock insertion of a saved stage of the top, flat with the routed slices, the top's
# wires estimated from the placement or the global routes: make flat-clock-toccoa_btu-4_1_cts
stage_sdc = $(TOP_FINAL)/$(if $(filter 4_1_cts,$(1)),4_cts,$(1)).sdc
stage_estimate = $(if $(filter 5_%,$(1)),global_routing,placement)

flat-clock-toccoa_btu-%:
	mkdir -p $(TOP_CHECKS)
	STAGE_DB=$(TOP_FINAL)/$*.odb STAGE_SDC=$(call stage_sdc,$*) STAGE_ESTIMATE=$(call stage_estimate,$*) \
	  STAGE_OUT=$(TOP_CHECKS)/$* SLICE_VIEWS=$(SLICE_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	  $(LAYPNR) -threads 4 -exit scripts/stage_estimate.tcl > $(TOP_CHECKS)/$*_estimate.log 2>&1 \
	  || { tail -5 $(TOP_CHECKS)/$*_estimate.log; exit 1; }
	for corner in slow fast; do \
	  FLAT_MODE=func FLAT_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    FLAT_TOP_NETLIST=$(TOP_CHECKS)/$*.v FLAT_TOP_SPEF=$(TOP_CHECKS)/$*.spef \
	    FLAT_SLICE_NETLIST=$(SLICE_FINAL)/6_final.v FLAT_SLICE_SPEF=$(SLICE_FINAL)/6_final.spef \
	    FLAT_CONTEXTS=$(TOP_CHECKS)/contexts_$*_$$corner.txt \
	    $(LAYPNR) -threads 4 -exit scripts/flat_timing.tcl > $(TOP_CHECKS)/flat_$*_$$corner.log 2>&1 \
	    || { tail -5 $(TOP_CHECKS)/flat_$*_$$corner.log; exit 1; }; \
	  grep -A2 "^mode" $(TOP_CHECKS)/flat_$*_$$corner.log; \
	  grep -A14 "^clock insertion" $(TOP_CHECKS)/flat_$*_$$corner.log; \
	done

# Checks of the top netlist with the six routed slices
TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
TOP_BROKEN_CHAIN ?= 131
TOP_HELD_PORT ?= leaf_valid
top_sim = $(POPPY) sim -nospecify -f $(SLICE_CHECKS)/cells.f $(SLICE_FINAL)/6_final.v

# A pattern through all 144 chains in shift mode, then the same with one of the
# top's own chains cut, which has to fail.
.PHONY: scan-shift-toccoa_btu
scan-shift-toccoa_btu: $(SLICE_CHECKS)/cells.f
	mkdir -p $(TOP_CHECKS)
	python3 scripts/scan_chains.py $(TOP_NETLIST) 144 $(TOP_CHECKS)/scan_chains.svh \
	  --partition btu_slice $(SLICE_FINAL)/6_final.v \
	  --break $(TOP_BROKEN_CHAIN) $(TOP_CHECKS)/broken.v > $(TOP_CHECKS)/scan_chains.log \
	  || { cat $(TOP_CHECKS)/scan_chains.log; exit 1; }
	tail -2 $(TOP_CHECKS)/scan_chains.log
	$(top_sim) $(TOP_NETLIST) scripts/scan_shift_top_tb.sv +incdir+$(TOP_CHECKS) +incdir+scripts \
	  --top scan_shift_top_tb --seed 1 --threads 4 > $(TOP_CHECKS)/scan_shift.log 2>&1 \
	  || { grep -v " 0 of 256" $(TOP_CHECKS)/scan_shift.log | tail -25; exit 1; }
	tail -1 $(TOP_CHECKS)/scan_shift.log
	if $(top_sim) $(TOP_CHECKS)/broken.v scripts/scan_shift_top_tb.sv +incdir+$(TOP_CHECKS) +incdir+scripts \
	  --top scan_shift_top_tb --seed 1 --threads 4 > $(TOP_CHECKS)/scan_shift_broken.log 2>&1; then \
	  echo "scan shift passed with chain $(TOP_BROKEN_CHAIN) cut"; exit 1; fi
	grep -q "^chain $(TOP_BROKEN_CHAIN): .* [1-9][0-9]* of 256 bits wrong" $(TOP_CHECKS)/scan_shift_broken.log
	grep "bits wrong" $(TOP_CHECKS)/scan_shift_broken.log | grep -v " 0 of"

# Control outputs known after both resets from an unknown start, then the same
# with the register behind one control output holding its state, which has to fail
.PHONY: reset-x-toccoa_btu
reset-x-toccoa_btu: $(SLICE_CHECKS)/cells.f
	mkdir -p $(TOP_CHECKS)
	$(top_sim) $(TOP_NETLIST) scripts/reset_x_top_tb.sv +incdir+scripts \
	  --top reset_x_top_tb --seed 1 --threads 4 > $(TOP_CHECKS)/reset_x.log 2>&1 \
	  || { tail -25 $(TOP_CHECKS)/reset_x.log; exit 1; }
	tail -1 $(TOP_CHECKS)/reset_x.log
	python3 scripts/hold_register.py $(TOP_NETLIST) $(TOP_HELD_PORT) $(TOP_CHECKS)/held.v
	if $(top_sim) $(TOP_CHECKS)/held.v scripts/reset_x_top_tb.sv +incdir+scripts \
	  --top reset_x_top_tb --seed 1 --threads 4 > $(TOP_CHECKS)/reset_x_held.log 2>&1; then \
	  echo "reset check passed with $(TOP_HELD_PORT) held"; exit 1; fi
	grep -q ": $(TOP_HELD_PORT) is x" $(TOP_CHECKS)/reset_x_held.log
	grep "unknown control outputs" $(TOP_CHECKS)/reset_x_held.log

# Equivalence of the top netlist to the RTL, slices compared at their pins
TOP_EQCHECK ?= $(BUILD)/eqcheck/toccoa_btu
.PHONY: equivalence-toccoa_btu
equivalence-toccoa_btu:
	FLOW_HOME=$(FLOW_HOME) tools/eqcheck_top.sh $(TOP_NETLIST) $(TOP_EQCHECK)

# Hand-off views of both levels into build/handoff/LEVEL
# The top's abstract comes from its routed database with the extracted wires,
# one corner a session, as the slice's does. TOP_FINAL points at another
# results folder of the top.
HANDOFF := $(BUILD)/handoff
TOP_VIEWS := $(BUILD)/flow/toccoa_btu/views

$(STAMPS)/views-toccoa_btu: $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.spef flow/toccoa_btu/final_views.tcl \
  flow/common/views.tcl constraints/toccoa_btu.func.sdc constraints/toccoa_btu.common.sdc \
  $(SLICE_VIEWS)/btu_slice.lef $(addprefix $(SLICE_VIEWS)/btu_slice_,slow.lib typical.lib fast.lib)

$(TOP_VIEWS)/toccoa_btu.lef: $(STAMPS)/views-toccoa_btu
	mkdir -p $(@D)
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEW_DB=$(TOP_FINAL)/6_final.odb VIEW_SPEF=$(TOP_FINAL)/6_final.spef VIEW_DIR=$(@D) \
	    SLICE_VIEWS=$(SLICE_VIEWS) FLOW_HOME=$(FLOW_HOME) $(LAYPNR) -threads 4 -exit flow/toccoa_btu/final_views.tcl \
	    > $(@D)/$$corner.log 2>&1 || { tail -5 $(@D)/$$corner.log; exit 1; }; \
	done

.PHONY: views-toccoa_btu
views-toccoa_btu: $(TOP_VIEWS)/toccoa_btu.lef

# Constraints of each mode, written out as plain SDC on the routed layout
$(STAMPS)/mode-sdc-btu_slice: $(SLICE_FINAL)/6_final.odb $(SLICE_FINAL)/6_final.spef flow/common/mode_sdc.tcl \
  flow/common/views.tcl $(wildcard constraints/btu_slice.*.sdc)
$(STAMPS)/mode-sdc-toccoa_btu: $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.spef flow/common/mode_sdc.tcl \
  flow/common/views.tcl $(wildcard constraints/toccoa_btu.*.sdc) $(addprefix $(SLICE_VIEWS)/btu_slice_,slow.lib fast.lib)

define mode_sdc
$(BUILD)/flow/$(1)/sdc/$(1).func.sdc: $(STAMPS)/mode-sdc-$(1)
	mkdir -p $$(@D)
	for mode in func shift; do \
	  MODE_LEVEL=$(1) MODE_SDC=constraints/$(1).$$$$mode.sdc MODE_DB=$(2)/6_final.odb MODE_SPEF=$(2)/6_final.spef \
	    MODE_OUT=$$(@D)/$(1).$$$$mode.sdc SLICE_VIEWS=$(SLICE_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	    $(LAYPNR) -threads 4 -exit flow/common/mode_sdc.tcl > $$(@D)/$$$$mode.log 2>&1 \
	    || { tail -5 $$(@D)/$$$$mode.log; exit 1; }; \
	done
endef
$(eval $(call mode_sdc,btu_slice,$(SLICE_FINAL)))
$(eval $(call mode_sdc,toccoa_btu,$(TOP_FINAL)))

# Every view is copied with its line in the folder's MANIFEST. A LEF without
# supply pins or obstructions, or a Liberty whose session read another corner's
# cells, fails the hand-off.
handoff_view = scripts/handoff_view.sh $(HANDOFF)/$(1)

define handoff_level
.PHONY: handoff-$(1) handoff-views-$(1)
handoff-views-$(1): $(2)/6_final.gds $(2)/6_final.v $(2)/6_final.spef $(3)/$(1).lef $(BUILD)/flow/$(1)/sdc/$(1).func.sdc
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	grep -q "USE POWER" $(3)/$(1).lef && grep -q "USE GROUND" $(3)/$(1).lef && grep -q "^  OBS" $(3)/$(1).lef \
	  || { echo "$(3)/$(1).lef: no supply pins or no obstructions"; exit 1; }
	for corner in slow typical fast; do \
	  cells=$$$$(grep -o "asap7sc7p5t_[A-Z]*_[A-Z]*_[A-Z]*_nldm" $(3)/$$$$corner.log | cut -d_ -f4 | sort -u); \
	  test "$$$$cells" = "$$$$(echo $$$$corner | sed 's/slow/SS/; s/typical/TT/; s/fast/FF/')" \
	    || { echo "$(3)/$$$$corner.log: cells of $$$$cells read"; exit 1; }; \
	done
	$(call handoff_view,$(1)) $(1).gds $(2)/6_final.gds "final stage GDS$(4)"
	$(call handoff_view,$(1)) $(1).v $(2)/6_final.v "final stage netlist"
	$(call handoff_view,$(1)) $(1).spef $(2)/6_final.spef "final stage extraction, for SS, TT and FF alike: the kit has one set of extraction rules"
	$(call handoff_view,$(1)) $(1).lef $(3)/$(1).lef "make views-$(1), from 6_final.odb"
	for corner in slow typical fast; do \
	  $(call handoff_view,$(1)) $(1)_$$$$corner.lib $(3)/$(1)_$$$$corner.lib \
	    "make views-$(1), $$$$corner corner alone in its session, func constraints without set_driving_cell, 6_final.spef"; \
	done
	for mode in func shift; do \
	  $(call handoff_view,$(1)) $(1).$$$$mode.sdc $(BUILD)/flow/$(1)/sdc/$(1).$$$$mode.sdc \
	    "constraints/$(1).$$$$mode.sdc read on 6_final.odb with 6_final.spef, port budgets resolved to a reference register"; \
	done
endef
$(eval $(call handoff_level,btu_slice,$(SLICE_FINAL),$(SLICE_VIEWS)))
$(eval $(call handoff_level,toccoa_btu,$(TOP_FINAL),$(TOP_VIEWS), with the six slices' GDS merged in))

handoff-btu_slice: handoff-views-btu_slice
	$(call handoff_view,btu_slice) budget_table.rst doc/budget_table.rst "make budget-table"
	ls -l $(HANDOFF)/btu_slice

# Flat timing of both levels, one mode and corner a log
flat_logs := $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP_CHECKS)/flat_$(mode)_$(corner).log))
handoff-toccoa_btu: handoff-views-toccoa_btu $(flat_logs)
	for log in $(flat_logs); do \
	  grep -q "^mode" $$log || { echo "$$log: no timing summary"; exit 1; }; \
	  $(call handoff_view,toccoa_btu) $$(basename $$log) $$log "make flat-timing-toccoa_btu on both levels' 6_final"; \
	done
	ls -l $(HANDOFF)/toccoa_btu
