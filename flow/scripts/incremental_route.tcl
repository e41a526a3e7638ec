# Detailed routing after an edit of a routed database
# The flow's own detailed route arguments, then antenna repair and rerouting
# until no violation is left or the flow's limit of rounds is reached.
# NAME tags the reports, as in NAME_route_drc.rpt.

proc incremental_route {name} {
  set reports $::env(REPORTS_DIR)
  set additional_args ""
  append_env_var additional_args dbProcessNode -db_process_node 1
  append_env_var additional_args OR_SEED -or_seed 1
  append_env_var additional_args OR_K -or_k 1
  append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set route_args [concat [list -output_drc $reports/${name}_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/${name}_maze.log -verbose 1] $additional_args]
  detailed_route {*}$route_args

  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  check_antennas -report_file $reports/${name}_antennas.log
  if {![design_is_routed]} {
    utl::error FLW 971 "The detailed route after $name left unrouted nets."
  }
}
