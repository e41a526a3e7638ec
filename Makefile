# Woodchuck chip: bench, flow, sign-off and hand-off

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
include scripts/handoff.mk

.PHONY: ci bench mutants model-test cases early floorplan-check clean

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

clean:
	rm -rf build/flow build/signoff
