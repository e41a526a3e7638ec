# Woodchuck chip: bench, flow, sign-off and hand-off views

SHELL    := /bin/bash
PYTHON   ?= python3
SIGNOFF  ?= signoff
CONFIG    = signoff/woodchuck.toml
RESULTS   = build/flow/results/ihp-sg13g2/woodchuck/base

include flow/flow.mk
include flow/signoff.mk
include scripts/checks.mk
include scripts/clock_tree.mk
include eco/bound.mk

.PHONY: ci bench mutants model-test cases early floorplan-check pads views clean

# CI: bench and mutants, model tests, flow to placement, early sign-off, floorplan check
ci:
	bash scripts/ci_steps.sh

bench:
	$(SIGNOFF) run $(CONFIG) -j 8 --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/mutants

model-test:
	$(PYTHON) -m pytest -q tests/model

cases:
	$(PYTHON) model/gen_cases.py tests/cases

early: $(RESULTS)/3_place.odb
	$(SIGNOFF) run $(CONFIG) -j 8 --early $(RESULTS)/3_place.odb

floorplan-check: check check-bad-case

# Hand-off views of the final database
VIEWS = build/views
FINAL = build/flow/results/ihp-sg13g2/woodchuck/repair
views: $(FINAL)/6_final.odb $(FINAL)/6_final.spef
	mkdir -p $(VIEWS)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DB=$(FINAL)/6_final.odb VIEW_SPEF=$(FINAL)/6_final.spef \
	  VIEW_SDC=constraints/woodchuck_func.sdc VIEW_OUT=$(VIEWS) \
	  openroad -exit -no_init scripts/views.tcl > $(VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	cp $(FINAL)/6_final_sealed.gds $(VIEWS)/woodchuck.gds
	cp $(FINAL)/6_final.spef $(VIEWS)/woodchuck.spef
	cp constraints/woodchuck_func.sdc constraints/woodchuck_shift.sdc constraints/woodchuck_capture.sdc $(VIEWS)/
	ls -l $(VIEWS)

# Pad list and bond diagram, generated from the placed database
pads: $(RESULTS)/3_place.odb
	PAD_DB=$(RESULTS)/3_place.odb PAD_CSV=build/pads.csv openroad -exit -no_init scripts/pad_list.tcl
	$(PYTHON) scripts/bond_diagram.py build/pads.csv doc/pad_list.rst doc/bond_diagram.svg

clean:
	rm -rf build/flow build/signoff
