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
