# Wire parasitics of this chip for every estimate
source $::env(FLOW_SCRIPTS)/layer_rc.tcl

# Channel mouths
# The channel between E and T of each lane carries the clock trunk and the
# signals between bands. A placer tends to fill such channels with logic, and
# global routing then overflows at their mouths, so a soft blockage keeps cells
# out while buffers may still use it.
set block [ord::get_db_block]
set et_rows [dict create]
foreach inst [$block getInsts] {
  if {![regexp {u_lane(\d+)} [$inst getName] -> lane]} {
    continue
  }
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x64_c2_bm_bist { dict set et_rows $lane E $inst }
    RM_IHPSG13_1P_256x64_c2_bm_bist { dict set et_rows $lane T $inst }
  }
}

dict for {lane pair} $et_rows {
  set east_edge [[[dict get $pair E] getBBox] xMax]
  set west_edge [[[dict get $pair T] getBBox] xMin]
  set box [[dict get $pair E] getBBox]
  set blockage [odb::dbBlockage_create $block $east_edge [$box yMin] $west_edge [$box yMax]]
  $blockage setSoft
}


# North channel
# Lane 0's E and T face south, so the channel above them up to the core's
# north edge is a dead end: Metal1 to Metal4 cannot cross the SRAMs, and a cell
# placed there reaches the rest of its lane only around the ends of the row.
# In run r04 the placer put 1,086 of lane 0's cells there, and their nets to
# the cells below ran up to 1.5 mm for 0.2 mm of distance, on lane 0's worst
# setup paths. A hard blockage keeps the channel empty over the SRAMs' width,
# short of the pixel port registers that stand beside their pads at its west
# end, which are placed and fixed already.
set core_top [[$block getCoreArea] yMax]
foreach key {E T} {
  set box [[dict get $et_rows 0 $key] getBBox]
  set x0 [$box xMin]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED} || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell yMax] > [$box yMax] && [$cell xMin] < $x0 && [$cell xMax] > $x0} {
      set x0 [$cell xMax]
    }
  }
  if {[$box yMax] < $core_top} {
    odb::dbBlockage_create $block $x0 [$box yMax] [$box xMax] $core_top
  }
}
