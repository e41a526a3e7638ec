# The project's own checks beside sign-off, run from the repository root

CHECKS_DIR      ?= build/checks
CHECKS_PYTHON   ?= python3
CHECKS_OPENROAD ?= openroad
CHECKS_SIGNOFF  ?= build/signoff/woodchuck

.PHONY: scan-sim four-state current-density pad-current utilization floorplan-final \
        checks-self-test self-test-scan-cut self-test-scan-swap self-test-four-state \
        self-test-current-density self-test-pad-current self-test-utilization

scan-sim:
	scripts/scan_shift_sim.sh

four-state:
	scripts/four_state_sim.sh

current-density:
	$(CHECKS_PYTHON) scripts/current_density.py $(CHECKS_SIGNOFF)/ir

# Current of each core supply pad's strap, from sign-off's IR run
CHECKS_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

pad-current:
	$(CHECKS_PYTHON) scripts/pad_current.py $(CHECKS_SIGNOFF)/ir \
	  build/flow/results/ihp-sg13g2/woodchuck/base/2_pad_feeds.txt --lef $(CHECKS_TECH_LEF)

utilization:
	$(CHECKS_OPENROAD) -exit -no_splash scripts/utilization.tcl

# The floorplan and scan check of the placed design, on the final database
floorplan-final:
	CHECK_ODB=build/flow/results/ihp-sg13g2/woodchuck/repair/6_final.odb \
	  $(CHECKS_OPENROAD) -exit -no_init scripts/check_floorplan.tcl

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
                  self-test-current-density self-test-pad-current self-test-utilization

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
