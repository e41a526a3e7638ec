# Filler cells of the frozen chip around the error-bound change
# The frozen chip's fillers are put back under their own names wherever no
# cell of the change took their place, so that the frozen chip's fill stays
# as it was. What the new cells leave of a displaced filler gets new fillers
# named BOUND_FILLER_*.

proc bound_save_fillers {file} {
  set out [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    puts $out [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $out
  remove_fillers
}

proc bound_restore_fillers {saved displaced_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Cells by row, as spans along the row
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  dict for {row spans} $rows {
    dict set rows $row [lsort -integer -index 0 $spans]
  }

  set restored 0
  set displaced {}
  set in [open $saved]
  while {[gets $in line] >= 0} {
    lassign $line name master x y orient
    set cell [$db findMaster $master]
    set x1 [expr {$x + [$cell getWidth]}]
    set taken {}
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        lassign $span s0 s1
        if {$s0 >= $x1} {
          break
        }
        if {$s1 > $x} {
          lappend taken $span
        }
      }
    }
    if {[llength $taken] > 0} {
      lappend displaced [list $name $x $x1 $y $orient $taken]
      continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  close $in

  # New fillers in what the new cells left of a displaced filler
  # filler_placement would cover the restored fillers too, since it takes
  # every filler cell for free space.
  set masters [lsort -command {apply {{a b} {
    expr {[$b getWidth] - [$a getWidth]}
  }}} [lmap name $::env(FILL_CELLS) { $db findMaster $name }]]
  set added 0
  set out [open $displaced_file w]
  foreach entry $displaced {
    lassign $entry name x x1 y orient taken
    puts $out $name
    set gaps {}
    set start $x
    foreach span $taken {
      lassign $span s0 s1
      if {$s0 > $start} {
        lappend gaps [list $start $s0]
      }
      set start [expr {max($start, $s1)}]
    }
    if {$start < $x1} {
      lappend gaps [list $start $x1]
    }
    foreach gap $gaps {
      lassign $gap g0 g1
      foreach master $masters {
        while {$g1 - $g0 >= [$master getWidth]} {
          set inst [odb::dbInst_create $block $master BOUND_FILLER_$added]
          $inst setOrient $orient
          $inst setLocation $g0 $y
          $inst setPlacementStatus PLACED
          set g0 [expr {$g0 + [$master getWidth]}]
          incr added
        }
      }
      if {$g0 != $g1} {
        utl::error FLW 985 "A gap of [expr {$g1 - $g0}] database units beside $name cannot be filled."
      }
    }
  }
  close $out
  utl::info FLW 984 "$restored frozen fillers restored, [llength $displaced] displaced by the change, $added new fillers."
}
