# Power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 runs north to south and drops to the Metal1 rails. TopMetal2 runs
# east to west and joins TopMetal1 only, because a TopVia2 stack cannot land on
# a 0.44 um rail that runs parallel to it.
# On the placed chip, analyze_power_grid read a 2.9% drop on VDD with 2.2 um
# straps every 75.6 um and a 10 um ring, and 1.2% with this grid.
define_pdn_grid -name core -voltage_domains CORE

# Ring: TopMetal1 edges on the west and east, 15 um wide, 2 um apart and
# 4.5 um off the core; TopMetal2 edges on the south and north, 13 um wide,
# 5 um apart and 5.5 um off the core, so that both reach as far out as the
# TopMetal1 edges. The kit recommends 5.0 um between TopMetal2 lines over
# 5.0 um wide that run side by side for more than 50 um (TM2.bR): the two
# ring edges do so along each whole side, and the core's last TopMetal2 strap
# runs beside the north edge, 5.8 um from it. TopMetal1 has no such rule. The lists
# give TopMetal1's value first, and the offsets as left, bottom, right, top.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {15.0 13.0} -spacings {2.0 5.0} \
  -core_offsets {4.5 5.5 4.5 5.5} -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 37.8 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 37.8 -offset 13.6 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# Every SRAM carries VDD! and VDDARRAY! columns on one pitch and VSS! columns
# half a pitch off, all upright on Metal4. TopMetal1 straps lie on them. The
# east half of the array sits off the west half's pitch, so each half gets its
# own strap offset, taken from the macro's own pins.
proc column_centers {master pin_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centers {}
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] == "Metal4"} {
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -real -unique $centers]
}

proc periodic_run {centers pitch from_end} {
  if {$from_end} {
    set centers [lreverse $centers]
  }
  set run [list [lindex $centers 0]]
  foreach center [lrange $centers 1 end] {
    if {abs(abs($center - [lindex $run end]) - $pitch) > 0.01} {
      break
    }
    lappend run $center
  }
  return [lsort -real $run]
}

set sram_strap_width 3.2
set db [ord::get_db]
foreach master_name {
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
} {
  set master [$db findMaster $master_name]
  set vdd [column_centers $master VDD!]
  set vss [column_centers $master VSS!]
  set pitch [expr {2.0 * ([lindex $vss 0] - [lindex $vdd 0])}]
  set spacing [expr {$pitch / 2.0 - $sram_strap_width}]
  set west [periodic_run $vdd $pitch 0]
  set east [periodic_run $vss $pitch 1]

  # A 2 um halo: without one, the core's TopMetal1 straps ended 1.37 um short
  # of the SRAM grid's straps, under the 1.64 um spacing of TopMetal1 (TM1.b,
  # 371 markers in the sign-off of run r04). The rows stay 3 um off the SRAMs'
  # upper and lower edges, so the straps still reach the first Metal1 rail.
  define_pdn_grid -macro -name $master_name -cells $master_name -voltage_domains CORE \
    -grid_over_boundary -halo {2.0 2.0 2.0 2.0}

  add_pdn_stripe -grid $master_name -layer TopMetal1 -width $sram_strap_width \
    -spacing $spacing -pitch $pitch -starts_with POWER \
    -offset [expr {[lindex $west 0] - $sram_strap_width / 2.0}] -number_of_straps [llength $west]
  add_pdn_stripe -grid $master_name -layer TopMetal1 -width $sram_strap_width \
    -spacing $spacing -pitch $pitch -starts_with GROUND \
    -offset [expr {[lindex $east 0] - $sram_strap_width / 2.0}] -number_of_straps [llength $east]

  add_pdn_connect -grid $master_name -layers {Metal4 TopMetal1}
  add_pdn_connect -grid $master_name -layers {TopMetal1 TopMetal2}
}
