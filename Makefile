# toccoa-btu build: benches, synthesis, layout, hand-off views and sign-off
.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk

LEVELS := btu_slice toccoa_btu

.PHONY: help ci model cases bench proofs function early check-floorplan abstract-btu_slice signoff handoff

help:
	@echo "make ci                  landing checks (model, benches, mutants, the slice routed and the top through global routing, early and layout sign-off, floorplan, equivalence)"
	@echo "make model               reference model tests"
	@echo "make cases               regenerate the case sets"
	@echo "make bench               sign-off's bench checks at both levels"
	@echo "make proofs              proofs that the mutants the benches cannot catch change no output"
	@echo "make place-LEVEL         layout of LEVEL through placement (btu_slice, toccoa_btu)"
	@echo "make early-LEVEL         early sign-off of LEVEL on its placed DEF"
	@echo "make check-floorplan-LEVEL  floorplan and scan targets of LEVEL"
	@echo "make budget-table        slice budget table from the flat timing reports, with proposed budgets"
	@echo "make budget-apply        the proposed budgets written into the slice's SDC, then the table again"
	@echo "make abstract-btu_slice  slice metal that the slice's LEF leaves uncovered"
	@echo "make handoff             GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, the slice budget table and flat timing"
	@echo "make handoff-LEVEL       the same for one level from its present results, or from SLICE_FINAL or TOP_FINAL"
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

# Surviving mutants shown equal to the RTL: a slot's near distance reaches no slice output, and the
# output queue's ray_beam reload holds while the job queue keeps its room
proofs:
	python3 scripts/register_cone.py designs/btu_slice.json 'u_slot_ctrl.g_slot[37].near_q'
	formal/prove.sh formal/out_queue_miter.sby rtl/btu_out_queue.sv formal/slice_106.sed

# Early sign-off on the placed DEF of a level
early-%: def-%-3_place
	signoff run signoff/$*.toml --early $(call flow_results,$*)/3_place.def --out build/signoff/$*.early -j 4

check-floorplan-%: def-%-3_place
	FLOORPLAN_LEVEL=$* $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# Slice budget table from the flat timing reports, with new budgets proposed at
# BUDGET_MARGIN. The same reports, doctored six ways, must fail first.
BUDGET_TABLE ?= doc/budget_table.rst
BUDGET_MARGIN ?= 20
BUDGET_RUNS ?= the last flat timing run
BUDGET_DOCTORED := $(TOP_CHECKS)/doctored
budget_table = tclsh scripts/budget_table.tcl $(TOP_CHECKS) $(SLICE_FINAL)/6_final.v $(BUDGET_TABLE) -runs "$(BUDGET_RUNS)" \
  -propose $(BUDGET_MARGIN) $(TOP_CHECKS)/budget_proposal.txt

.PHONY: budget-table budget-apply
budget-table:
	rm -rf $(BUDGET_DOCTORED)
	mkdir -p $(BUDGET_DOCTORED)
	cp $(TOP_CHECKS)/contexts_func_slow.txt $(TOP_CHECKS)/contexts_func_fast.txt $(TOP_CHECKS)/contexts_shift_fast.txt \
	  $(BUDGET_DOCTORED)/
	test -f $(TOP_CHECKS)/contexts_shift_slow.txt
	cd $(BUDGET_DOCTORED) && \
	  sed -i -e '/^port u_slice3 nrsp1_valid /d' -e 's/^slack setup [-0-9.]* /slack setup -1.0 /' contexts_func_slow.txt && \
	  sed -i -e 's/^\(port u_slice0 bm_valid input\) [-0-9.]*/\1 late/' contexts_func_fast.txt && \
	  for report in contexts_func_slow.txt contexts_func_fast.txt; do \
	    awk '$$3 == "lf_credit" { $$5 = "-5000.0" } $$2 == "u_slice1" && $$3 == "bm_last" { $$5 = sprintf("%.1f", $$5 + 2000) } 1' \
	      $$report > edited.txt && mv edited.txt $$report; \
	  done
	if tclsh scripts/budget_table.tcl $(BUDGET_DOCTORED) $(SLICE_FINAL)/6_final.v $(BUDGET_DOCTORED)/table.rst \
	  2> $(BUDGET_DOCTORED)/faults.txt; then echo "budget table passed doctored reports"; exit 1; fi
	grep -q "contexts_shift_slow.txt: missing" $(BUDGET_DOCTORED)/faults.txt
	grep -q "u_slice3/nrsp1_valid missing" $(BUDGET_DOCTORED)/faults.txt
	grep -q "unparsed line: port u_slice0 bm_valid input late" $(BUDGET_DOCTORED)/faults.txt
	grep -q "func setup: bm_last lies outside its budget" $(BUDGET_DOCTORED)/faults.txt
	grep -q "func setup: the budget of lf_credit is more than 85 ps looser" $(BUDGET_DOCTORED)/faults.txt
	grep -q "func slow: flat timing is not clean" $(BUDGET_DOCTORED)/faults.txt
	echo "doctored reports fail: $$(wc -l < $(BUDGET_DOCTORED)/faults.txt) faults"
	$(budget_table) 2> $(TOP_CHECKS)/budget_faults.txt || { echo "faults: $(TOP_CHECKS)/budget_faults.txt"; exit 1; }

# The proposal written into the slice's SDC, then the table again against it
budget-apply:
	$(budget_table) -apply 2> $(TOP_CHECKS)/budget_faults.txt || true
	! grep "can't set\|value to change" $(TOP_CHECKS)/budget_faults.txt
	git diff --stat constraints
	$(MAKE) --no-print-directory budget-table
# Every slice shape on M1 to M7 must lie under the abstract's obstructions or pins,
# or the top routes over metal that it can't see
abstract-btu_slice: $(SLICE_VIEWS)/btu_slice.lef
	mkdir -p $(SLICE_CHECKS)
	python3 scripts/abstract_cover.py $(SLICE_FINAL)/6_final.gds $< > $(SLICE_CHECKS)/abstract_cover.log \
	  || { cat $(SLICE_CHECKS)/abstract_cover.log; exit 1; }
	tail -1 $(SLICE_CHECKS)/abstract_cover.log

# Hand-off views of both levels from a clean checkout: both layouts to their
# final stages, flat timing, then the views and their copies in build/handoff
handoff:
	$(MAKE) finish-btu_slice
	$(MAKE) finish-toccoa_btu
	$(MAKE) flat-timing-toccoa_btu
	$(MAKE) handoff-btu_slice handoff-toccoa_btu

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
# any that fails fails the target. Build steps are redone only where the content
# of their inputs changed, so this brings every result up to date from the
# committed files.
signoff:
	$(MAKE) finish-btu_slice
	$(MAKE) def-btu_slice-6_final views-btu_slice
	$(MAKE) finish-toccoa_btu
	$(MAKE) def-toccoa_btu-6_final views-toccoa_btu
	status=0; \
	$(MAKE) -k utilization-btu_slice clock-btu_slice scan-shift-btu_slice reset-x-btu_slice equivalence-btu_slice abstract-btu_slice \
	  flat-timing-toccoa_btu budget-table scan-shift-toccoa_btu reset-x-toccoa_btu equivalence-toccoa_btu || status=1; \
	$(MAKE) handoff-btu_slice handoff-toccoa_btu || status=1; \
	signoff run signoff/btu_slice.toml -j 4 || status=1; \
	signoff run signoff/toccoa_btu.toml -j 6 || status=1; \
	exit $$status
