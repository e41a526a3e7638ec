# Hand-off of the frozen chip and of the error-bound ECO, from the repository root

HANDOFF_VIEWS   = build/views
HANDOFF_PADS    = build/pads
HANDOFF_REPORTS = build/reports
HANDOFF_MODES   = func shift capture
HANDOFF_RAILS   = VDD VSS
# short name and sign-off's name of each corner
HANDOFF_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: views views-chip views-eco pads pads-check pads-check-chip pads-check-eco pads-compare \
        pads-check-bad-case reports reports-chip reports-eco reports-bad-case

views: views-chip views-eco
pads-check: pads-check-chip pads-check-eco
reports: reports-chip reports-eco

# The two databases
HANDOFF_CHIP = views-chip pads-check-chip reports-chip
HANDOFF_ECO  = views-eco pads-check-eco reports-eco

$(HANDOFF_CHIP): HANDOFF_NAME = woodchuck
$(HANDOFF_CHIP): HANDOFF_RESULTS = $(REPAIR_RESULTS)
$(HANDOFF_CHIP): HANDOFF_DB_TARGET = make signoff
$(HANDOFF_CHIP): HANDOFF_SIGNOFF_TARGET = make signoff-run

$(HANDOFF_ECO): HANDOFF_NAME = woodchuck_eco
$(HANDOFF_ECO): HANDOFF_RESULTS = $(BOUND_RESULTS)
$(HANDOFF_ECO): HANDOFF_DB_TARGET = make bound-db
$(HANDOFF_ECO): HANDOFF_SIGNOFF_TARGET = make bound-signoff

HANDOFF_SIGNOFF = build/signoff/$(HANDOFF_NAME)

# Stop on a missing input, naming the target that builds it
define handoff_require
@for file in $(1); do \
  test -s $$file || { echo "$@: $$file is missing; $(2) builds it"; exit 1; }; \
done
endef

# Views
# The SPEF of each corner is sign-off's own extraction (parasitics/CORNER.spef
# in its output folder), so the views carry the parasitics that were signed
# off. Sign-off extracts from its copy of the database (layout/final.odb), in
# which the clock tree's escaped slashes are plain, and the SPEF names follow
# that copy. The timing models and the netlist are therefore written from it.
HANDOFF_SIGNED = $(HANDOFF_SIGNOFF)/layout/final.odb \
  $(foreach pair,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics/$(lastword $(subst :, ,$(pair))).spef)

views-chip views-eco:
	$(call handoff_require,$(addprefix $(HANDOFF_RESULTS)/,6_final.odb 6_final_sealed.gds),$(HANDOFF_DB_TARGET))
	$(call handoff_require,$(HANDOFF_SIGNED),$(HANDOFF_SIGNOFF_TARGET))
	@for file in $(HANDOFF_SIGNED); do \
	  test $$file -nt $(HANDOFF_RESULTS)/6_final.odb || \
	    { echo "$@: $$file is older than $(HANDOFF_RESULTS)/6_final.odb; $(HANDOFF_SIGNOFF_TARGET) writes it again"; exit 1; }; \
	done
	rm -rf $(HANDOFF_VIEWS)/$(HANDOFF_NAME) $(HANDOFF_VIEWS)/logs/$(HANDOFF_NAME)_*
	mkdir -p $(HANDOFF_VIEWS)/$(HANDOFF_NAME) $(HANDOFF_VIEWS)/logs

	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; \
	  log=$(HANDOFF_VIEWS)/logs/$(HANDOFF_NAME)_$$corner.log; \
	  VIEW_CORNER=$$corner VIEW_DB=$(HANDOFF_SIGNOFF)/layout/final.odb \
	    VIEW_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$${pair#*:}.spef \
	    VIEW_SDC=constraints/woodchuck_func.sdc VIEW_OUT=$(HANDOFF_VIEWS)/$(HANDOFF_NAME) \
	    $(OPENROAD) -exit -no_init -no_splash scripts/views.tcl > $$log 2>&1 || \
	    { tail -n 20 $$log; echo "$@: the $$corner session failed, see $$log"; exit 1; }; \
	  cp $(HANDOFF_SIGNOFF)/parasitics/$${pair#*:}.spef $(HANDOFF_VIEWS)/$(HANDOFF_NAME)/woodchuck_$$corner.spef; \
	done

	cp $(HANDOFF_RESULTS)/6_final_sealed.gds $(HANDOFF_VIEWS)/$(HANDOFF_NAME)/woodchuck.gds
	for mode in $(HANDOFF_MODES); do \
	  cp constraints/woodchuck_$$mode.sdc $(HANDOFF_VIEWS)/$(HANDOFF_NAME)/; \
	done
	ls -l $(HANDOFF_VIEWS)/$(HANDOFF_NAME)

# Pad list and bond diagram for doc/, from the placed database
pads: $(RESULTS)/3_place.odb
	mkdir -p $(HANDOFF_PADS)
	PAD_DB=$(RESULTS)/3_place.odb PAD_CSV=$(HANDOFF_PADS)/placed.csv \
	  $(OPENROAD) -exit -no_init scripts/pad_list.tcl
	$(PYTHON) scripts/bond_diagram.py $(HANDOFF_PADS)/placed.csv doc/pad_list.rst doc/bond_diagram.svg

# The same from each final database, which must give doc/ byte for byte
pads-check-chip pads-check-eco:
	$(call handoff_require,$(HANDOFF_RESULTS)/6_final.odb,$(HANDOFF_DB_TARGET))
	rm -rf $(HANDOFF_PADS)/$(HANDOFF_NAME)
	mkdir -p $(HANDOFF_PADS)/$(HANDOFF_NAME)
	PAD_DB=$(HANDOFF_RESULTS)/6_final.odb PAD_CSV=$(HANDOFF_PADS)/$(HANDOFF_NAME)/pads.csv \
	  $(OPENROAD) -exit -no_init -no_splash scripts/pad_list.tcl
	$(MAKE) --no-print-directory pads-compare PADS_CSV=$(HANDOFF_PADS)/$(HANDOFF_NAME)/pads.csv \
	  PADS_OUT=$(HANDOFF_PADS)/$(HANDOFF_NAME)

pads-compare:
	@test -n "$(PADS_CSV)" -a -n "$(PADS_OUT)" || { echo "pads-compare: give PADS_CSV and PADS_OUT"; exit 1; }
	mkdir -p $(PADS_OUT)
	$(PYTHON) scripts/bond_diagram.py $(PADS_CSV) $(PADS_OUT)/pad_list.rst $(PADS_OUT)/bond_diagram.svg
	@status=0; \
	for file in pad_list.rst bond_diagram.svg; do \
	  cmp -s doc/$$file $(PADS_OUT)/$$file && continue; \
	  diff -u doc/$$file $(PADS_OUT)/$$file | head -n 60; \
	  echo "pads-compare: $(PADS_OUT)/$$file differs from doc/$$file"; \
	  status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "pads-compare: $(PADS_CSV) gives doc/pad_list.rst and doc/bond_diagram.svg"; fi; \
	exit $$status

# drop_d[0] and drop_d[1] in each other's slots
pads-check-bad-case:
	$(call expect_failure,$@,$(MAKE) --no-print-directory pads-compare PADS_CSV=tests/cases/pads_swapped.csv PADS_OUT=$(CHECKS_DIR)/pads_swapped,differs from doc/pad_list.rst)

# Worst paths and IR drop from the sign-off output
HANDOFF_EXCERPT_OPTIONS = --modes $(HANDOFF_MODES) \
  --corners $(foreach pair,$(HANDOFF_CORNERS),$(lastword $(subst :, ,$(pair)))) --rails $(HANDOFF_RAILS)

reports-chip reports-eco:
	$(call handoff_require,$(HANDOFF_SIGNOFF)/report.json,$(HANDOFF_SIGNOFF_TARGET))
	mkdir -p $(HANDOFF_REPORTS)
	$(PYTHON) scripts/report_excerpts.py $(HANDOFF_SIGNOFF) $(HANDOFF_REPORTS)/$(HANDOFF_NAME) $(HANDOFF_EXCERPT_OPTIONS)

# A sign-off output without the capture mode
reports-bad-case:
	$(call expect_failure,$@,$(PYTHON) scripts/report_excerpts.py tests/cases/signoff_no_capture $(CHECKS_DIR)/report_excerpts/woodchuck $(HANDOFF_EXCERPT_OPTIONS),mode capture was not timed at slow_1p08V_125C)
