# Repair with global-route parasitics
# The flow's own incremental reroute after repair stops on one overflowed
# tile at the south-east corner of T1 (GRT-0232), so the repair runs here and
# its reroutes may leave that overflow to the detailed router.

# Test control buffering
# As at placement, repair_design skips nets under case analysis, so the
# scan enable and test mode trees are repaired with it lifted. In run r09
# their buffers drove 2.8 ns slews on the global routes (4.6 ns extracted),
# and only the repair on the routed database mended them.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repair_design -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Forwarded drop outputs
# With the slow and fast corners loaded in one session, the generated
# drop_clk's latency mixes them, and the drop outputs show a setup miss of
# 3.5 ns and a hold miss of 1.1 ns that sign-off, one corner at a time, does
# not see (run r09: +0.54 ns and +2.80 ns). Setup repair stalled on them, so
# they are left out of the repair and put back afterwards.
set drop_outputs [get_ports {drop_d[*] drop_valid}]
set_false_path -to $drop_outputs
estimate_parasitics -global_routing
repair_timing_helper
unset_path_exceptions -to $drop_outputs
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Clock balance on global routes
# Global routing moves clock arrivals by up to 0.6 ns from the placement
# estimate that the tree stage balanced on (run r22, trial t12), and unevenly,
# so core_clk's balance buffers of the tree stage are taken out and its early
# branches and SRAM clocks padded again from the bare tree on the global
# routes (design review, row C8). pix_clk is left as the tree stage balanced
# it (0.13 ns of skew on the global routes in trial t12), since a buffer above the capture registers now would eat the
# pixel inputs' shift hold, which the repair stage leaves alone. The balance
# comes after the repairs: an estimate_parasitics after it stopped with
# EST-0104 (inconsistent parasitics state) in trials t19 and t20.
source $::env(FLOW_SCRIPTS)/cts_balance.tcl
set ::cb_prefix clkbal_route_
set reroute {
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance.rpt
  estimate_parasitics -global_routing
}
estimate_parasitics -global_routing
cb_strip_pads core_clk [cb_pad_net core_clk] {global_route -start_incremental} $reroute
cb_pad_all core_clk [cb_pad_net core_clk] [cb_sram_inputs] {global_route -start_incremental} $reroute
# The padding speeds up the branches that it leaves alone (cb_unpadded_latest),
# so it is done once more from the bare tree, to a target lowered by that
# gain less the padding step, and by at most max_lower: the estimate takes
# the balance buffers' delay off but keeps their lighter loads, and a gain of
# 0.36 ns taken whole in trial fp3 left lane 3's unpadded registers 0.35 ns
# after the lowered target, over the 0.30 ns lane limit. With 0.09 ns
# (trials t22, t23) the lanes stayed within 0.19 ns.
set max_lower 0.10
set memo [dict create]
set padded [cb_latest_below [cb_pad_net core_clk] memo]
set unpadded [cb_unpadded_latest [cb_pad_net core_clk]]
set gain [expr {min($padded - $unpadded - $::balance_step, $max_lower)}]
utl::info FLW 989 [format "core_clk: registers up to %.3f ns, %.3f ns without the balance buffers' delay; target lowered by %.3f ns." \
  $padded $unpadded [expr {max($gain, 0.0)}]]
if {$gain > 0.0} {
  set ::cb_prefix clkbal_again_
  cb_strip_pads core_clk [cb_pad_net core_clk] {global_route -start_incremental} $reroute
  cb_pad_all core_clk [cb_pad_net core_clk] [cb_sram_inputs] {global_route -start_incremental} $reroute $gain
}
report_worst_slack -max
report_worst_slack -min
