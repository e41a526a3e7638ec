# Woodchuck chip configuration for OpenROAD-flow-scripts

WOODCHUCK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS := $(WOODCHUCK_ROOT)/flow/scripts
SRAM_DIR        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = woodchuck
export DESIGN_NICKNAME = woodchuck
export WORK_HOME      ?= $(WOODCHUCK_ROOT)/build/flow
export NUM_CORES       = 8

# Sources
export VERILOG_FILES = $(sort $(wildcard $(WOODCHUCK_ROOT)/rtl/*.sv))
export SDC_FILE      = $(WOODCHUCK_ROOT)/constraints/woodchuck_func.sdc

# SRAM views
# The 256x32 macro is not in the platform folder, so all three come from the PDK.
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS       += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS        += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS       += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS   += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS  += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS  += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Corners
# The platform adds the pad views to the ADDITIONAL lists once FOOTPRINT_TCL is set.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Synthesis
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
# Flat synthesis would merge equal registers of different lanes.
export SYNTH_HIERARCHICAL = 1
export DONT_USE_CELLS += sg13g2_IOPad*

# Floorplan
# The core is 1814.40 um square (480 rows of 3780 sites), so that the first
# synthesis with scan flops (0.57 mm2) and the SRAMs (1.171 mm2) fill 53% of it.
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pads.tcl
export DIE_AREA      = 0 0 2540 2540
export CORE_AREA     = 362.88 362.88 2177.28 2177.28
export KEEPOUT_SIZE  = 250
export MAKE_TRACKS   = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL   = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL       = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL  = $(FLOW_SCRIPTS)/pad_straps.tcl
export DONT_BUFFER_PORTS = 1

# Placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_SCRIPTS)/port_registers.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/stitch.tcl
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/place.tcl
export PRE_RESIZE_TCL         = $(FLOW_SCRIPTS)/resize_pre.tcl
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)/resize_post.tcl

# Timing repair, at every stage that repairs
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.08

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too. CTS_ARGS replaces the
# stock arguments, so clustering and buffer distance are given here as flags.
# The tree's wide-spacing rule is left off: its root nets in the drop FIFO's
# sixteen gated branches crowded the east channel past what the incremental
# global route after antenna repair could resolve (GRT-0232). Without a
# buffer list the tree builder takes sg13g2_buf_16 everywhere. Dummy loads
# are left out, since cts_balance.tcl pads the early branches.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 \
                  -sink_clustering_max_diameter 60 -distance_between_buffers 200 \
                  -buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8" \
                  -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 \
                  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load \
                  -repair_clock_nets -apply_ndr none
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export WOODCHUCK_FUNC_SDC  = $(WOODCHUCK_ROOT)/constraints/woodchuck_func.sdc
export WOODCHUCK_SHIFT_SDC = $(WOODCHUCK_ROOT)/constraints/woodchuck_shift.sdc

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route.tcl
# Antennas are repaired after detailed routing, and timing in route_repair.tcl.
# The flow's own repairs at global route ended in an incremental reroute that
# stopped on one overflowed tile at the south-east corner of T1 (GRT-0232),
# while the first global route had no overflow.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR     = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/route_repair.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Decap cells break the kit's Metal1 spacing rule, so the rows get plain fill.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
