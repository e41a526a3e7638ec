# Utilization of a Woodchuck database from its own cell and macro areas
#
#   openroad -exit -no_splash scripts/utilization.tcl
#   UTILIZATION_ODB, UTILIZATION_TARGET and UTILIZATION_BAND replace the
#   floorplan database and the 53 +/- 3 % target.

proc fail {message} {
  puts stderr "utilization: FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb_file [setting UTILIZATION_ODB build/flow/results/ihp-sg13g2/woodchuck/base/2_floorplan.odb]
set target [setting UTILIZATION_TARGET 53.0]
set band [setting UTILIZATION_BAND 3.0]
if {![string is double -strict $target] || ![string is double -strict $band]} {
  fail "UTILIZATION_TARGET and UTILIZATION_BAND must be numbers"
}

# An ECO's final database has no starting utilization of its own. With
# UTILIZATION_REFERENCE naming the frozen chip's final database, that
# database's utilization becomes the target.
set reference_file [setting UTILIZATION_REFERENCE ""]
if {$reference_file ne "" && [setting UTILIZATION_TARGET ""] ne ""} {
  fail "UTILIZATION_TARGET and UTILIZATION_REFERENCE exclude each other"
}

proc area_um2 {x0 y0 x1 y1} {
  return [expr {max(0, $x1 - $x0) * max(0, $y1 - $y0) / ($::dbu * $::dbu)}]
}

proc measure {odb_file block} {
  set ::dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Core
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set core_area [area_um2 {*}$core_box]
  if {$core_area <= 0} {
    fail "$odb_file has no core area"
  }

  # Cells and macros
  # Fill, decap and tap cells are left out, and so are pads, bond pads and
  # corners, which lie outside the core.
  set cell_area 0.0
  set cell_count 0
  set left_out 0
  set macro_area 0.0
  set blocked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set size [area_um2 0 0 [$master getWidth] [$master getHeight]]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {$type in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
      incr left_out
    } elseif {[string match CORE* $type]} {
      set cell_area [expr {$cell_area + $size}]
      incr cell_count
    }
  }
  if {$cell_count == 0} {
    fail "$odb_file holds no standard cells"
  }

  # Keep-out
  # Hard placement blockages (the south-east corner) count as keep-out. Soft
  # ones only steer the placer.
  set keepout_count 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr keepout_count
  }

  # Union of macros and keep-out inside the core, on a grid of their edges
  set xs [lsort -integer -unique [concat [lmap box $blocked { lindex $box 0 }] [lmap box $blocked { lindex $box 2 }]]]
  set ys [lsort -integer -unique [concat [lmap box $blocked { lindex $box 1 }] [lmap box $blocked { lindex $box 3 }]]]
  set blocked_area 0.0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} {
          lassign $core_box cx0 cy0 cx1 cy1
          set blocked_area [expr {$blocked_area + [area_um2 [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] \
            [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]}]
          break
        }
      }
    }
  }
  set free_area [expr {$core_area - $blocked_area}]
  if {$free_area <= 0} {
    fail "macros and keep-out cover the whole core"
  }

  return [dict create core_area $core_area cell_area $cell_area cell_count $cell_count left_out $left_out \
    macro_area $macro_area blocked_area $blocked_area keepout_count $keepout_count \
    width [expr {[$core dx] / $::dbu}] height [expr {[$core dy] / $::dbu}] \
    utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    free_utilization [expr {100.0 * $cell_area / $free_area}]]
}

proc read_block {odb_file} {
  if {![file exists $odb_file]} {
    fail "$odb_file not found"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $odb_file} message]} {
    fail "cannot read $odb_file: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$odb_file holds no block"
  }
  return [$chip getBlock]
}

# Measure
set figures [measure $odb_file [read_block $odb_file]]
if {$reference_file ne ""} {
  set reference [dict get [measure $reference_file [read_block $reference_file]] utilization]
  set target [format %.1f $reference]
}

# Report
dict with figures {}
puts "utilization: $odb_file"
puts [format "  %-46s %10.0f um2 (%.2f x %.2f um)" core $core_area $width $height]
puts [format "  %-46s %10.0f um2 (%d cells, %d fill, decap and tap cells left out)" "standard cells" $cell_area \
  $cell_count $left_out]
puts [format "  %-46s %10.0f um2" macros $macro_area]
puts [format "  %-46s %10.0f um2 (%d hard blockages)" "macros and keep-out inside the core" $blocked_area $keepout_count]
puts [format "  %-46s %10.1f %%" "cells and macros over the core" $utilization]
puts [format "  %-46s %10.1f %%" "cells over the core less macros and keep-out" $free_utilization]
if {$reference_file ne ""} {
  puts [format "  %-46s %10.1f %% (%s)" "cells and macros over the core, reference" $reference $reference_file]
}

if {abs($utilization - $target) > $band} {
  fail [format "%.1f %% is outside the target of %g +/- %g %%" $utilization $target $band]
}
puts [format "utilization: PASS, %.1f %% within %g +/- %g %%" $utilization $target $band]
