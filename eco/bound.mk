# Error-bound change: the frozen sources copied and patched
# rtl.patch holds the RTL of the change, bench.patch its model, case
# generator, model tests, testbench and cases. The cases in bench.patch are
# generated: python3 model/gen_cases.py in build/bound/src writes them again,
# and its model test test_cases_up_to_date compares them byte for byte.

BOUND     = build/bound
BOUND_SRC = $(BOUND)/src
# Patches apply in name order, each with patch -p1 in the copy's root.
BOUND_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: bound-source bound-bench bound-model-test bound-mutants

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

# Synthesis of the patched copy
# The project's own synthesis in a flow variant of its own, on the patched
# RTL. Its netlist is the change's files.synth and the source of the cones
# that the ECO copies into the frozen database.
BOUND_VARIANT = bound
BOUND_RESULTS = build/flow/results/ihp-sg13g2/woodchuck/$(BOUND_VARIANT)
BOUND_LOGS    = build/flow/logs/ihp-sg13g2/woodchuck/$(BOUND_VARIANT)
BOUND_REPORTS = build/flow/reports/ihp-sg13g2/woodchuck/$(BOUND_VARIANT)
BOUND_CORES   = 8
BOUND_STAGE   = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(abspath flow/config.mk) NUM_CORES=$(BOUND_CORES) \
                FLOW_VARIANT=$(BOUND_VARIANT)
BOUND_SYNTH   = $(BOUND_RESULTS)/1_2_yosys.v
FROZEN_SYNTH  = build/flow/results/ihp-sg13g2/woodchuck/base/1_2_yosys.v
BOUND_SCRIPTS = flow/scripts/bound_cones.tcl flow/scripts/bound_edit.tcl \
                flow/scripts/bound_extract.tcl flow/scripts/bound_repair.tcl \
                flow/scripts/bound_fillers.tcl flow/scripts/bound_common.tcl \
                flow/scripts/incremental_route.tcl \
                flow/scripts/repair_parasitics.tcl flow/scripts/route.tcl
BOUND_GDS     = $(BOUND_RESULTS)/6_final_sealed.gds

.PHONY: bound-synth bound-db bound-image bound-signoff

bound-synth: $(BOUND_SYNTH)

$(BOUND_SYNTH): $(FROZEN_SYNTH) $(wildcard rtl/*.sv) $(BOUND_PATCHES) flow/scripts/synth.tcl flow/config.mk
	$(MAKE) --no-print-directory bound-source
	rm -f $(BOUND_RESULTS)/1_1_yosys_canonicalize.rtlil $@
	$(BOUND_STAGE) VERILOG_FILES="$$(echo $(abspath $(BOUND_SRC))/rtl/*.sv)" $(abspath $@)
	mkdir -p $(BOUND_REPORTS)
	$(PYTHON) eco/bound_cells.py $(FROZEN_SYNTH) $@ | tee $(BOUND_REPORTS)/bound_cells.txt

# The frozen synthesis, for the count of added cells
$(FROZEN_SYNTH):
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	  NUM_CORES=$(BOUND_CORES) $(abspath $@)

# The change on the frozen chip's final database
# The cones are read from the patched netlist, then copied into the frozen
# database and placed. Up to four rounds of repair follow, each on an
# extraction of its input and each routed. The first repairs on placement
# estimates of the new nets, the later ones on their routed wires, by sizing
# alone. Without the detailed placer's improvement of the edit, trials'
# first rounds routed the clamps at -1.8 to -2.9 ns setup at slow and later
# rounds did not catch up (-0.166 ns after the fourth, run r18); with it, a
# trial's first round routed at -0.437 ns and its second at +0.288 ns. A
# round that finds nothing to repair leaves its input as it is. The flow's
# finish and GDS stages then run in this variant as they do for the frozen
# chip.
BOUND_ROUNDS = 1 2 3 4
# Sites of padding on each side of a new cell while it is legalised. A
# trial's first detailed route of the change took 32 minutes with 2 sites and
# 52 without.
BOUND_PADDING ?= 1
export BOUND_PADDING
$(BOUND_RESULTS)/5_route.odb: $(REPAIR_RESULTS)/6_final.odb $(BOUND_SYNTH) $(BOUND_SCRIPTS)
	rm -f $(BOUND_RESULTS)/5_* $(BOUND_RESULTS)/6_*
	rm -rf $(BOUND_LOGS)
	mkdir -p $(BOUND_LOGS)
	cp $(REPAIR_RESULTS)/6_final.odb $(BOUND_RESULTS)/5_bound_in.odb
	cp $(REPAIR_RESULTS)/6_final.sdc $(BOUND_RESULTS)/5_bound_in.sdc
	$(BOUND_STAGE) run RUN_SCRIPT=$(abspath flow/scripts/bound_cones.tcl) \
	  RUN_LOG_NAME_STEM=5_1_bound_cones
	test -s $(BOUND_RESULTS)/5_bound_cones.tcl
	$(BOUND_STAGE) run RUN_SCRIPT=$(abspath flow/scripts/bound_edit.tcl) \
	  RUN_LOG_NAME_STEM=5_2_bound_edit
	test -s $(BOUND_RESULTS)/5_bound_edit.odb
	input=5_bound_edit; \
	for round in $(BOUND_ROUNDS); do \
	  if [ $$round -gt 1 ]; then \
	    input=5_bound_round_$$round; \
	    mv $(BOUND_RESULTS)/5_route.odb $(BOUND_RESULTS)/$$input.odb; \
	  fi; \
	  BOUND_INPUT=$$input $(BOUND_STAGE) CORNERS="slow typ fast" run \
	    RUN_SCRIPT=$(abspath flow/scripts/bound_extract.tcl) RUN_LOG_NAME_STEM=5_3_bound_extract_$$round || exit 1; \
	  BOUND_INPUT=$$input BOUND_ROUND=$$round $(BOUND_STAGE) CORNERS="slow typ fast" run \
	    RUN_SCRIPT=$(abspath flow/scripts/bound_repair.tcl) RUN_LOG_NAME_STEM=5_4_bound_repair_$$round || exit 1; \
	  test -s $(BOUND_RESULTS)/5_route.odb || exit 1; \
	done
	cp $(BOUND_RESULTS)/5_bound_in.sdc $(BOUND_RESULTS)/5_route.sdc
	test -s $@

$(BOUND_RESULTS)/6_final.gds: $(BOUND_RESULTS)/5_route.odb
	$(BOUND_STAGE) do-finish
	$(BOUND_STAGE) do-gds
	test -s $@

$(BOUND_RESULTS)/6_final.odb: $(BOUND_RESULTS)/6_final.gds

# Seal ring and fill as for the frozen chip
$(BOUND_GDS): $(BOUND_RESULTS)/6_final.gds flow/scripts/seal_fill.py
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  $(KLAYOUT) -n sg13g2 -zz -r flow/scripts/seal_fill.py \
	  -rd input=$< -rd output=$@ -rd keepout="$(KEEPOUT_BOX)" \
	  2>&1 | tee $(BOUND_LOGS)/6_seal_fill.log
	test -s $@

bound-db: $(BOUND_GDS)

bound-image: $(BOUND_RESULTS)/6_final.odb
	ROUTE_IMAGE_DB=$(BOUND_RESULTS)/6_final.odb ROUTE_IMAGE_OUT=build/flow/woodchuck_eco_route.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/scripts/route_image.tcl

bound-signoff: $(BOUND_GDS)
	$(SIGNOFF) run signoff/woodchuck_eco.toml -j 8 --record

# Bench, coverage and mutants of the patched copy, as CI runs them
bound-mutants: bound-source
	$(SIGNOFF) run signoff/woodchuck_eco.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/bound_mutants
