# The project's own checks beside sign-off, run from the repository root

CHECKS_DIR      ?= build/checks
CHECKS_PYTHON   ?= python3
CHECKS_OPENROAD ?= openroad
CHECKS_SIGNOFF  ?= build/signoff/woodchuck

# Design under check
# The frozen chip unless set otherwise. An empty netlist or database leaves
# the script's own default: the final netlist for the scan shift, the
# synthesis for the four-state run and the floorplan for the utilization.
CHECKS_FINAL                 ?= build/flow/results/ihp-sg13g2/woodchuck/repair
CHECKS_SCAN_NETLIST          ?=
CHECKS_SIM_NETLIST           ?=
CHECKS_SIM_DESIGN            ?= design.json
CHECKS_PAD_FEEDS             ?= build/flow/results/ihp-sg13g2/woodchuck/base/2_pad_feeds.txt
CHECKS_UTILIZATION_ODB       ?=
CHECKS_UTILIZATION_TARGET    ?=
CHECKS_UTILIZATION_REFERENCE ?=
CHECKS_FROZEN_ODB            ?=

.PHONY: scan-sim four-state current-density pad-current utilization floorplan-final bound-checks \
        checks-self-test self-test-scan-cut self-test-scan-swap self-test-four-state \
        self-test-current-density self-test-pad-current self-test-utilization self-test-frozen-macro \
        self-test-recommended

scan-sim:
	scripts/scan_shift_sim.sh --work=$(CHECKS_DIR)/scan $(CHECKS_SCAN_NETLIST)

four-state:
	scripts/four_state_sim.sh --design=$(CHECKS_SIM_DESIGN) --work=$(CHECKS_DIR)/four_state $(CHECKS_SIM_NETLIST)

current-density:
	$(CHECKS_PYTHON) scripts/current_density.py $(CHECKS_SIGNOFF)/ir --work $(CHECKS_DIR)/current_density

# Current of each core supply pad's strap, from sign-off's IR run
CHECKS_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

pad-current:
	$(CHECKS_PYTHON) scripts/pad_current.py $(CHECKS_SIGNOFF)/ir $(CHECKS_PAD_FEEDS) --lef $(CHECKS_TECH_LEF)

CHECKS_UTILIZATION_SETTINGS = $(strip \
  $(if $(CHECKS_UTILIZATION_ODB),UTILIZATION_ODB=$(CHECKS_UTILIZATION_ODB)) \
  $(if $(CHECKS_UTILIZATION_TARGET),UTILIZATION_TARGET=$(CHECKS_UTILIZATION_TARGET)) \
  $(if $(CHECKS_UTILIZATION_REFERENCE),UTILIZATION_REFERENCE=$(CHECKS_UTILIZATION_REFERENCE)))

utilization:
	$(CHECKS_UTILIZATION_SETTINGS) $(CHECKS_OPENROAD) -exit -no_splash scripts/utilization.tcl

# The floorplan and scan check of the placed design, on the final database
floorplan-final:
	CHECK_ODB=$(CHECKS_FINAL)/6_final.odb $(if $(CHECKS_FROZEN_ODB),CHECK_FROZEN_ODB=$(CHECKS_FROZEN_ODB)) \
	  $(CHECKS_OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# Error-bound change
# The same checks on the change's final netlist, database and sign-off run,
# with the frozen chip's final database as the reference for the floorplan
# and the utilization. The change keeps the frozen supply grid and pads, so
# the pad feeds stay the frozen chip's. The four-state run takes the patched
# RTL copy of make bound-source.
CHECKS_BOUND_RESULTS ?= build/flow/results/ihp-sg13g2/woodchuck/bound
CHECKS_BOUND_SIGNOFF ?= build/signoff/woodchuck_eco
CHECKS_BOUND_DESIGN  ?= build/bound/src/design.json

bound-checks:
	status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k \
	  CHECKS_DIR=$(CHECKS_DIR)/bound \
	  CHECKS_FINAL=$(CHECKS_BOUND_RESULTS) \
	  CHECKS_SCAN_NETLIST=$(CHECKS_BOUND_RESULTS)/6_final.v \
	  CHECKS_SIM_NETLIST=$(CHECKS_BOUND_RESULTS)/6_final.v \
	  CHECKS_SIM_DESIGN=$(CHECKS_BOUND_DESIGN) \
	  CHECKS_SIGNOFF=$(CHECKS_BOUND_SIGNOFF) \
	  CHECKS_UTILIZATION_ODB=$(CHECKS_BOUND_RESULTS)/6_final.odb \
	  CHECKS_UTILIZATION_REFERENCE=$(CHECKS_FINAL)/6_final.odb \
	  CHECKS_FROZEN_ODB=$(CHECKS_FINAL)/6_final.odb \
	  scan-sim four-state current-density pad-current utilization floorplan-final || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  CLOCK_DB=$(CHECKS_BOUND_RESULTS)/6_final.odb \
	  CLOCK_SPEF_DIR=$(CHECKS_BOUND_SIGNOFF)/parasitics \
	  CLOCK_REPORT=$(CHECKS_DIR)/bound/clock_tree.rpt clock-report || status=1; \
	exit $$status

# Failing cases
# Each must fail, and for its own reason, or the target fails.
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@if $(2) > $(CHECKS_DIR)/$(1).log 2>&1; then \
	  echo "$(1): the check passed a bad case (see $(CHECKS_DIR)/$(1).log)"; exit 1; fi
	@grep -q "$(3)" $(CHECKS_DIR)/$(1).log || { tail -n 20 $(CHECKS_DIR)/$(1).log; \
	  echo "$(1): the check failed, but not with '$(3)'"; exit 1; }
	@echo "$(1): failed as it must: $$(grep -m 1 "$(3)" $(CHECKS_DIR)/$(1).log)"
endef

checks-self-test: self-test-scan-cut self-test-scan-swap self-test-four-state \
                  self-test-current-density self-test-pad-current self-test-utilization \
                  self-test-frozen-macro self-test-recommended

self-test-scan-cut:
	$(call expect_failure,$@,scripts/scan_shift_sim.sh --self-test=cut,^SCAN FAIL)

self-test-scan-swap:
	$(call expect_failure,$@,scripts/scan_shift_sim.sh --self-test=swap,^SCAN FAIL)

self-test-four-state:
	$(call expect_failure,$@,scripts/four_state_sim.sh --self-test,FOUR-STATE FAIL.* is x)

CHECKS_DENSITY_CASE = tests/cases/current_density_over

self-test-current-density:
	$(call expect_failure,$@,$(CHECKS_PYTHON) scripts/current_density.py $(CHECKS_DENSITY_CASE) --layout $(CHECKS_DENSITY_CASE)/grid.def --work $(CHECKS_DIR)/current_density/self_test,over the DC current density limit on TopMetal2)

CHECKS_PAD_CASE = tests/cases/pad_current_over

self-test-pad-current:
	$(call expect_failure,$@,$(CHECKS_PYTHON) scripts/pad_current.py $(CHECKS_PAD_CASE) $(CHECKS_PAD_CASE)/pad_feeds.txt --lef $(CHECKS_TECH_LEF),a strap carries)

self-test-utilization:
	$(call expect_failure,$@,UTILIZATION_TARGET=60 $(CHECKS_OPENROAD) -exit -no_splash scripts/utilization.tcl,is outside the target of 60)

# Lane 0's D macro 10 um west of its place, checked against the unmoved
# placed database
CHECKS_PLACED = build/flow/results/ihp-sg13g2/woodchuck/base/3_place.odb

self-test-frozen-macro:
	$(call expect_failure,$@,CHECK_FROZEN_ODB=$(CHECKS_PLACED) CHECK_CASE=tests/cases/macro_moved.def $(CHECKS_OPENROAD) -exit -no_init scripts/check_floorplan.tcl,^FAIL frozen_macros: .*u_lane0/u_sram_d.u_macro)

# The deck of the kit's recommended rules that sign-off runs (decks.own), on
# a drawn case of the power ring's former spacing faults beside conforming
# lines
self-test-recommended:
	$(call expect_failure,$@,$(CHECKS_PYTHON) scripts/recommended_drc.py --self-test --work $(CHECKS_DIR)/recommended/self_test,^RECOMMENDED FAIL: .* of TM2.bR in recommended_case)
