# Wire parasitics of this chip for every estimate
source $::env(FLOW_SCRIPTS)/layer_rc.tcl

# SRAM clock pins off the tree
# The tree builder would balance the SRAM clock pins with the registers. They
# are taken off core_clk here and joined to an earlier point of the tree in
# cts.tcl, so that each SRAM is clocked ahead of its lane registers.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  if {$clock_pin == "NULL" || [$clock_pin getNet] == "NULL"} {
    utl::error FLW 941 "[$inst getName] has no connected A_CLK."
  }
  $clock_pin disconnect
  incr count
}
utl::info FLW 942 "$count SRAM clock pins taken off the tree."
