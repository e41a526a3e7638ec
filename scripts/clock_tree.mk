# Clock tree report of the final database, run from the repository root

CLOCK_DB        ?= build/flow/results/ihp-sg13g2/woodchuck/repair/6_final.odb
CLOCK_SPEF_DIR  ?= build/signoff/woodchuck/parasitics
CLOCK_SPEF_SLOW ?= $(CLOCK_SPEF_DIR)/slow_1p08V_125C.spef
CLOCK_SPEF_TYP  ?= $(CLOCK_SPEF_DIR)/typ_1p20V_25C.spef
CLOCK_SPEF_FAST ?= $(CLOCK_SPEF_DIR)/fast_1p32V_m40C.spef
CLOCK_REPORT    ?= build/clock_tree/clock_tree.rpt
CLOCK_OPENROAD  ?= openroad

.PHONY: clock-report

clock-report:
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_TYP=$(CLOCK_SPEF_TYP) \
	  CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) CLOCK_REPORT=$(CLOCK_REPORT) \
	  $(CLOCK_OPENROAD) -exit -no_init scripts/clock_tree_report.tcl

.PHONY: clock-image

clock-image:
	CLOCK_IMAGE_DB=$(CLOCK_DB) QT_QPA_PLATFORM=offscreen $(CLOCK_OPENROAD) -exit -no_init scripts/clock_image.tcl
