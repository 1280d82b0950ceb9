# toccoa-btu build: benches, synthesis, layout, hand-off views and sign-off
.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk

LEVELS := btu_slice toccoa_btu

.PHONY: help ci model cases bench function early check-floorplan signoff handoff

help:
	@echo "make ci                  landing checks (model, benches, mutants, layout through placement, early sign-off, floorplan, equivalence)"
	@echo "make model               reference model tests"
	@echo "make cases               regenerate the case sets"
	@echo "make bench               sign-off's bench checks at both levels"
	@echo "make place-LEVEL         layout of LEVEL through placement (btu_slice, toccoa_btu)"
	@echo "make early-LEVEL         early sign-off of LEVEL on its placed DEF"
	@echo "make check-floorplan-LEVEL  floorplan and scan targets of LEVEL"
	@echo "make handoff             GDS, LEF, Liberty, netlist, SPEF and SDC of both levels"
	@echo "make signoff             every level from a clean checkout to GDS, the own checks, then sign-off"

ci:
	bash scripts/ci_steps.sh

model:
	python3 -m pytest -q model

cases:
	python3 tests/gen_cases.py

bench:
	signoff run signoff/btu_slice.toml --only lock,design,bench --out build/signoff/btu_slice.bench
	signoff run signoff/toccoa_btu.toml --only lock,design,bench --out build/signoff/toccoa_btu.bench

# Early sign-off on the placed DEF of a level
early-%: def-%-3_place
	signoff run signoff/$*.toml --early $(call flow_results,$*)/3_place.def --out build/signoff/$*.early -j 4

check-floorplan-%: def-%-3_place
	FLOORPLAN_LEVEL=$* $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# Hand-off views of both levels, from their final stages
handoff: handoff-btu_slice handoff-toccoa_btu

# Picture of a saved stage with each unit's registers in a colour of their own:
# make unit-picture-btu_slice-6_final PICTURE=runs/NAME.png
PYTHON_EXE ?= python3
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
unit-picture-%: def-%
	$(eval level := $(firstword $(subst -, ,$*)))
	$(eval stage := $(lastword $(subst -, ,$*)))
	$(PYTHON_EXE) scripts/unit_picture.py $(call flow_results,$(level))/$(stage).def $(PICTURE) 900 \
	  $(wildcard $(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) $(ASAP7_LEF)/fakeram7_64x256.lef \
	  $(ASAP7_LEF)/fakeram_256x128.lef $(SLICE_VIEWS)/btu_slice.lef

# Whole sign-off, slice first since the top takes its views. Every check runs, and
# any that fails fails the target.
signoff:
	$(MAKE) finish-btu_slice
	$(MAKE) def-btu_slice-6_final views-btu_slice
	$(MAKE) finish-toccoa_btu
	$(MAKE) def-toccoa_btu-6_final views-toccoa_btu
	status=0; \
	$(MAKE) -k utilization-btu_slice clock-btu_slice scan-shift-btu_slice reset-x-btu_slice equivalence-btu_slice \
	  flat-timing-toccoa_btu scan-shift-toccoa_btu reset-x-toccoa_btu equivalence-toccoa_btu || status=1; \
	signoff run signoff/btu_slice.toml -j 4 || status=1; \
	signoff run signoff/toccoa_btu.toml -j 6 || status=1; \
	exit $$status
