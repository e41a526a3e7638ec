# Wire parasitics of this chip for every estimate
source $::env(FLOW_SCRIPTS)/layer_rc.tcl

# Test control buffering
# repair_design skips a net under case analysis, which left scan_en and
# test_mode driving every scan flop and clock gate from their pads. Their case
# analysis is lifted for this step, so that both get buffer trees within the
# fanout limit, and put back in resize_post.tcl.
unset_case_analysis [get_ports {scan_en test_mode}]
