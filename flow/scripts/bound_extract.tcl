# Parasitics of a round's database (BOUND_INPUT) for the error-bound repair,
# in a session of its own: extraction drops the router's patches, so this
# session writes no database. Nets whose wires the edit removed are
# estimated in bound_repair.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/repair_parasitics.tcl
load_design $::env(BOUND_INPUT).odb 5_bound_in.sdc
repair_cut_resistances
repair_corner_spefs $::env(RESULTS_DIR)/$::env(BOUND_INPUT)
