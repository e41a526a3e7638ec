# Floorplan hook: scan flops, then the south-east keep-out

# Scan replacement fails once the power grid exists, so it runs here.
source $::env(FLOW_SCRIPTS)/scan_replace.tcl

# Keep-out
# The south-east corner of the core is left to the analog monitor: no cells,
# no rows and no Metal1 to Metal4. Fill must stay out of it as well.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set size [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
set keepout_x0 [expr {[$core xMax] - $size}]
set keepout_y0 [$core yMin]
set keepout_x1 [$core xMax]
set keepout_y1 [expr {[$core yMin] + $size}]

odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1

foreach layer {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y1 || [$box xMax] <= $keepout_x0} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set sites [expr {($keepout_x0 - $origin_x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient $direction $sites $spacing
}

# Shared ties on the SRAMs' constant pins
# The flow's tie repair gives every tied pin a tie cell of its own. The
# twelve SRAMs' byte masks and BIST inputs took 2,090 of the 2,119 ties in
# run r24 (15,380 um2). Ties on one SRAM pin row are shared here: pins of one
# macro and one constant, taken in order along the macro's pin edge, up to
# eight to a tie (the library's fanout limit) and within tie_span of the
# group's first pin, keep the group's first tie cell; the others are removed.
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
