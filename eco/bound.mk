# Error-bound change: the frozen sources copied and patched
# rtl.patch holds the RTL of the change, bench.patch its model, case
# generator, model tests, testbench and cases. The cases in bench.patch are
# generated: python3 model/gen_cases.py in build/bound/src writes them again,
# and its model test test_cases_up_to_date compares them byte for byte.

BOUND     = build/bound
BOUND_SRC = $(BOUND)/src
# Patches apply in name order, each with patch -p1 in the copy's root.
BOUND_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: bound-source bound-bench bound-model-test

# The copy is made afresh each time, so that it always matches the patches.
# Its design.json names the copied files by their path from the repository
# root, where the sign-off command runs.
bound-source:
	rm -rf $(BOUND_SRC)
	mkdir -p $(BOUND_SRC)/doc
	cp -r rtl tb model tests design.json $(BOUND_SRC)/
	cp doc/specification.rst $(BOUND_SRC)/doc/
	for file in $(BOUND_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(BOUND_SRC) < $$file || exit 1; \
	done
	$(PYTHON) eco/design_paths.py $(BOUND_SRC)/design.json $(BOUND_SRC)

bound-model-test: bound-source
	cd $(BOUND_SRC) && $(PYTHON) -m pytest -q tests/model

bound-bench: bound-source
	$(SIGNOFF) run signoff/woodchuck_eco.toml -j 8 --only lock,design,bench --out build/signoff/bound_bench
