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

# Shared ties on the SRAMs' constant pins
# The flow's tie repair gives every tied pin a tie cell of its own. The
# twelve SRAMs' byte masks and BIST inputs took 2,090 of the 2,119 ties in
# run r24 (15,380 um2). Ties on one SRAM pin row are shared here: pins of one
# macro and one constant, taken in order along the macro's pin edge, up to
# eight to a tie (the library's fanout limit) and within tie_span of the
# group's first pin, keep the group's first tie cell; the others are removed.
# This is done on the placed database, so that no register moves: shared at
# the floorplan, the same ties gave another placement, on which the clock
# tree came out 0.1 to 1 ns slower on the global routes (run r25).
set tie_span [ord::microns_to_dbu 50.0]
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set macro [$load getInst]
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [[$load getMTerm] getBBox]
  set key "[$macro getName] [$master getName]"
  dict lappend groups $key [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst $load]
}
set shared 0
set removed 0
dict for {key members} $groups {
  set keeper ""
  foreach member [lsort -integer -index 0 $members] {
    lassign $member x inst load
    if {$keeper eq "" || $count == 8 || $x - $first_x > $tie_span} {
      set keeper $inst
      set keeper_net [$load getNet]
      set first_x $x
      set count 1
      incr shared
      continue
    }
    set net [$load getNet]
    $load disconnect
    $load connect $keeper_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr count
    incr removed
  }
}
utl::info FLW 987 "$shared ties serve the SRAMs' constant pins; $removed ties removed."
