# Woodchuck back end to GDS, and the sign-off run, from the repository root

FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
SIGNOFF    ?= signoff
OPENROAD   ?= openroad
KLAYOUT    ?= klayout
RESULTS     = build/flow/results/ihp-sg13g2/woodchuck/base
# The repair stage on the routed database is a flow variant of its own, and its
# finished database is the chip.
REPAIR_RESULTS = build/flow/results/ihp-sg13g2/woodchuck/repair
REPAIR_LOGS    = build/flow/logs/ihp-sg13g2/woodchuck/repair
FINAL_GDS   = $(REPAIR_RESULTS)/6_final_sealed.gds
SIGNOFF_OUT = build/signoff/woodchuck

ORFS_STAGE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(abspath flow/config.mk) NUM_CORES=8
REPAIR_STAGE  = $(ORFS_STAGE) FLOW_VARIANT=repair
REPAIR_SCRIPTS = flow/scripts/repair_extract.tcl flow/scripts/repair_timing.tcl \
              flow/scripts/repair_parasitics.tcl flow/scripts/repair_clock.tcl \
              flow/scripts/repair_detour.tcl flow/scripts/incremental_route.tcl

# Core keep-out in die coordinates, for the fill
CORE_ORIGIN = 362.88
CORE_WIDTH  = 1814.40
KEEPOUT     = 250
KEEPOUT_BOX = $(shell echo "$(CORE_ORIGIN) $(CORE_WIDTH) $(KEEPOUT)" | \
              awk '{printf "%.2f %.2f %.2f %.2f", $$1 + $$2 - $$3, $$1, $$1 + $$2, $$1 + $$3}')

.PHONY: signoff signoff-run bound-db-image gds route-image repair

# Routed database of the base variant
$(RESULTS)/5_route.odb:
	$(ORFS_STAGE) route

# Repair stage on it, with parasitics from its own wires and the slow, typical
# and fast corners loaded, in rounds: each round's routed result is the next
# one's input, so that a round repairs what the wires of the one before it
# changed. A func round repairs slew, capacitance, clock slew, setup and hold
# under the functional constraints; a capture round repairs hold between
# registers under the scan capture constraints, where every tree runs from
# core_clk. Then the flow's finish stage and GDS in the repair variant; the do-
# targets take the repair variant's 5_route.odb as it stands.
# Three functional rounds: each repairs, on extracted wires, what the round
# before it, planned on placement estimates, left over (run r06, one
# functional round: recovery -0.044 ns behind a new buffer that drove 277 fF,
# and slew and capacitance misses on detoured nets; run r09, two functional
# rounds: one SRAM data input 4.8% over its slew limit on a net that the
# second round rebuilt; record r10: a third round on r09's result buffered
# it and left none); the capture round repairs hold between registers in
# every tree.
REPAIR_PASSES = func func func capture
$(REPAIR_RESULTS)/5_route.odb: $(RESULTS)/5_route.odb $(REPAIR_SCRIPTS) constraints/woodchuck_capture.sdc
	rm -rf $(REPAIR_RESULTS) $(REPAIR_LOGS)
	mkdir -p $(REPAIR_RESULTS) $(REPAIR_LOGS)
	cp $(RESULTS)/5_route.sdc $(REPAIR_RESULTS)/5_repair_in.sdc
	cp constraints/woodchuck_capture.sdc $(REPAIR_RESULTS)/5_repair_capture.sdc
	cp $(RESULTS)/5_route.odb $(REPAIR_RESULTS)/5_repair_in.odb
	round=0; for mode in $(REPAIR_PASSES); do \
	  round=$$((round + 1)); \
	  if [ $$round -gt 1 ]; then mv $(REPAIR_RESULTS)/5_route.odb $(REPAIR_RESULTS)/5_repair_in.odb; fi; \
	  REPAIR_ROUND=$$round $(REPAIR_STAGE) CORNERS="slow typ fast" run \
	    RUN_SCRIPT=$(abspath flow/scripts/repair_extract.tcl) RUN_LOG_NAME_STEM=5_4_repair_extract_$$round || exit 1; \
	  REPAIR_ROUND=$$round REPAIR_MODE=$$mode $(REPAIR_STAGE) CORNERS="slow typ fast" run \
	    RUN_SCRIPT=$(abspath flow/scripts/repair_timing.tcl) RUN_LOG_NAME_STEM=5_5_repair_$$round || exit 1; \
	  test -s $(REPAIR_RESULTS)/5_route.odb || exit 1; \
	done
	cp $(RESULTS)/5_route.sdc $(REPAIR_RESULTS)/5_route.sdc
	test -s $@

$(REPAIR_RESULTS)/6_final.gds: $(REPAIR_RESULTS)/5_route.odb
	$(REPAIR_STAGE) do-finish
	$(REPAIR_STAGE) do-gds
	test -s $@

repair: $(REPAIR_RESULTS)/6_final.gds

# Seal ring and fill go into the flow's GDS alone.
$(FINAL_GDS): $(REPAIR_RESULTS)/6_final.gds flow/scripts/seal_fill.py
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  $(KLAYOUT) -n sg13g2 -zz -r flow/scripts/seal_fill.py \
	  -rd input=$< -rd output=$@ -rd keepout="$(KEEPOUT_BOX)" \
	  2>&1 | tee $(REPAIR_LOGS)/6_seal_fill.log
	test -s $@

$(REPAIR_RESULTS)/6_final.odb: $(REPAIR_RESULTS)/6_final.gds

gds: $(FINAL_GDS)

route-image: $(REPAIR_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/scripts/route_image.tcl

# Sign-off from a clean checkout: the frozen chip, its sign-off and the
# project's own checks, then the error-bound change on the frozen chip's
# database with its own sign-off and checks, and the hand-off views, pad
# check and report excerpts of both. The frozen chip's sign-off and the
# change's database both start from the frozen chip's final database and
# run side by side (eight threads each). Every part runs, and the target
# fails if any failed.
signoff:
	rm -rf build/flow build/signoff build/bound build/checks build/views build/pads build/reports
	$(MAKE) --no-print-directory gds route-image
	status=0; \
	$(MAKE) --no-print-directory -j 2 -k signoff-run bound-db-image || status=1; \
	$(MAKE) --no-print-directory -k scan-sim four-state current-density pad-current \
	  utilization floorplan-final clock-report clock-image || status=1; \
	$(MAKE) --no-print-directory bound-signoff || status=1; \
	$(MAKE) --no-print-directory bound-checks || status=1; \
	$(MAKE) --no-print-directory -k views pads-check reports || status=1; \
	exit $$status

# The run records its figures in runs/signoff.csv, which is committed with
# the run's record.
signoff-run: $(FINAL_GDS)
	$(SIGNOFF) run signoff/woodchuck.toml -j 8 --record

# The change's database and its picture, in one make so that the two share
# its stages
bound-db-image:
	$(MAKE) --no-print-directory -j 1 bound-db bound-image
