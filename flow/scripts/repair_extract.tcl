# Parasitics of the routed base database for the repair stage, in a session of
# its own: extraction drops the router's patches, so this session writes no
# database. repair_timing.tcl reads 5_repair_in_CORNER.spef for each corner, and
# the plans of clock buffers, SRAM output buffers and clock gate moves that
# this session writes from the typical corner's clock slews, the slow
# corner's loads and the placement.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/repair_parasitics.tcl
source $::env(FLOW_SCRIPTS)/repair_clock.tcl
load_design 5_repair_in.odb 5_repair_in.sdc
repair_cut_resistances
repair_corner_spefs $::env(RESULTS_DIR)/5_repair_in

set ::clock_tree_built 1
source $::env(WOODCHUCK_FUNC_SDC)
repair_read_corner_spefs $::env(RESULTS_DIR)/5_repair_in
repair_clock_plan $::env(RESULTS_DIR)/5_repair_clock.txt typ
repair_macro_plan $::env(RESULTS_DIR)/5_repair_macro.txt slow
repair_gate_plan $::env(RESULTS_DIR)/5_repair_gates.txt
