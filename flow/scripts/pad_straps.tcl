# Pad straps
# The ring's -connect_to_pads joins the pad ring's rails on the west and east
# sides only, where TopMetal2 straps run across the ring's TopMetal1 edges.
# On the north and south the ring edges and the rails run parallel on
# TopMetal2 and TopMetal1, so no strap was drawn there, and the north and
# south supply pads fed the core only through the I/O cells' rails. Every
# core supply pad now gets a strap of its own straight to its ring:
#   VDD, the outer ring: TopMetal2 from the pad's TopMetal2 pin (15 um deep,
#     65 um wide, 23.5 um inside the cell's inner edge);
#   VSS, the inner ring: TopMetal1 from the pad's TopMetal1 rail (the inner
#     18 um of the cell) across the VDD ring on the north and south, and
#     TopMetal2 with TopVia2 arrays at both ends on the west, where the
#     rail and the ring are TopMetal1.
# Straps keep 2 um (TopMetal2) or 1.64 um (TopMetal1) off every shape of the
# other net and stop 2 um short of the other supply's rail in the pad. Each
# strap is at most 28 um wide, with 3 um between straps: top metal wider than
# 30 um needs slits (Slt.c.TM1, Slt.c.TM2), and a trial of 65 um and 30.5 um
# straps broke that rule on every pad.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# Ring edge of a net on one side of the core
proc ring_edge {net side} {
  set core [[ord::get_db_block] getCoreArea]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
        continue
      }
      switch $side {
        south { set hit [expr {[$box yMax] < [$core yMin] && [$box getDX] > [$box getDY]}] }
        north { set hit [expr {[$box yMin] > [$core yMax] && [$box getDX] > [$box getDY]}] }
        west  { set hit [expr {[$box xMax] < [$core xMin] && [$box getDY] > [$box getDX]}] }
        east  { set hit [expr {[$box xMin] > [$core xMax] && [$box getDY] > [$box getDX]}] }
      }
      if {$hit} {
        return $box
      }
    }
  }
  utl::error FLW 951 "No [$net getName] ring edge on the $side side."
}

# A coordinate on the kit's 5 nm drawing grid, moved up (1) or down (-1).
# Run r13's straps, cut from 65 um into three, ended off that grid
# (topmetal2_drw_Offgrid, 40 markers).
proc on_grid {value direction} {
  set grid [um 0.005]
  if {$direction > 0} {
    return [expr {(($value + $grid - 1) / $grid) * $grid}]
  }
  return [expr {($value / $grid) * $grid}]
}

# Straps in [lo, hi] along one axis: the free intervals left by the other
# net's shapes on a layer that overlap the band [band_lo, band_hi] across it,
# each widened by the spacing, cut into straps of at most 28 um
proc free_intervals {net layer axis lo hi band_lo band_hi spacing} {
  set taken {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] != $layer} {
        continue
      }
      if {$axis eq "x"} {
        set a0 [$box xMin]; set a1 [$box xMax]; set b0 [$box yMin]; set b1 [$box yMax]
      } else {
        set a0 [$box yMin]; set a1 [$box yMax]; set b0 [$box xMin]; set b1 [$box xMax]
      }
      if {$b1 + $spacing <= $band_lo || $b0 - $spacing >= $band_hi} {
        continue
      }
      lappend taken [list [expr {$a0 - $spacing}] [expr {$a1 + $spacing}]]
    }
  }
  set free {}
  set start $lo
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span t0 t1
    if {$t1 <= $start} {
      continue
    }
    if {$t0 > $start} {
      lappend free [list $start [expr {min($t0, $hi)}]]
    }
    set start [expr {max($start, $t1)}]
    if {$start >= $hi} {
      break
    }
  }
  if {$start < $hi} {
    lappend free [list $start $hi]
  }
  set straps {}
  foreach span $free {
    lassign $span a0 a1
    if {$a1 - $a0 < [um 10]} {
      continue
    }
    set count [expr {int(ceil(double($a1 - $a0 + [um 3]) / [um 31]))}]
    set width [expr {($a1 - $a0 - ($count - 1) * [um 3]) / $count}]
    for {set index 0} {$index < $count} {incr index} {
      set start [expr {$a0 + $index * ($width + [um 3])}]
      lappend straps [list [on_grid $start 1] [on_grid [expr {$start + $width}] -1]]
    }
  }
  return $straps
}

# TopVia2 array over a rectangle, at the pitch of the kit's via rule
# (1.96 um) and with the single via's 0.95 um of metal. A trial put cuts over
# the ring vias of the grid's own TopMetal1 straps, which merged into cuts of
# the wrong size (TV2.a, TV2.b), so a place within 1.06 um of an existing
# cut is skipped.
proc via_array {swire x0 y0 x1 y1} {
  set tech [ord::get_db_tech]
  set via [$tech findVia TopVia2EWNS]
  set cut_layer [$tech findLayer TopVia2]
  set via_pitch [um 1.96]
  set via_half [um 0.95]
  set cut_reach [expr {[um 0.45] + [um 1.06]}]

  set cuts {}
  foreach net [list [[ord::get_db_block] findNet VDD] [[ord::get_db_block] findNet VSS]] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          continue
        }
        set shape [$box getTechVia]
        if {$shape == "NULL"} {
          set shape [$box getBlockVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach cut [$shape getBoxes] {
          if {[$cut getTechLayer] != $cut_layer} {
            continue
          }
          set c0 [expr {$via_x + [$cut xMin]}]
          set c1 [expr {$via_y + [$cut yMin]}]
          set c2 [expr {$via_x + [$cut xMax]}]
          set c3 [expr {$via_y + [$cut yMax]}]
          if {$c2 > $x0 - $cut_reach && $c0 < $x1 + $cut_reach && $c3 > $y0 - $cut_reach && $c1 < $y1 + $cut_reach} {
            lappend cuts [list $c0 $c1 $c2 $c3]
          }
        }
      }
    }
  }

  set count 0
  for {set x [expr {$x0 + $via_half}]} {$x + $via_half <= $x1} {incr x $via_pitch} {
    for {set y [expr {$y0 + $via_half}]} {$y + $via_half <= $y1} {incr y $via_pitch} {
      set clear 1
      foreach cut $cuts {
        lassign $cut c0 c1 c2 c3
        if {$x + $cut_reach > $c0 && $x - $cut_reach < $c2 && $y + $cut_reach > $c1 && $y - $cut_reach < $c3} {
          set clear 0
          break
        }
      }
      if {$clear} {
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr count
      }
    }
  }
  return $count
}

proc pad_side {inst} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  if {[$box yMax] <= [$core yMin]} { return south }
  if {[$box yMin] >= [$core yMax]} { return north }
  if {[$box xMax] <= [$core xMin]} { return west }
  return east
}

set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set feeds {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set side [pad_side $inst]
  if {$side eq "east"} {
    utl::error FLW 952 "[$inst getName] is on the east side, which has no core supply pads."
  }
  set box [$inst getBBox]
  set net [expr {$master eq "sg13g2_IOPadVdd" ? $vdd : $vss}]
  set other [expr {$master eq "sg13g2_IOPadVdd" ? $vss : $vdd}]
  set ring [ring_edge $net $side]
  set swire [lindex [$net getSWires] 0]

  # Pad rows: the cell's inner edge and its rails, counted inward from it
  switch $side {
    south { set edge [$box yMax]; set inward -1 }
    north { set edge [$box yMin]; set inward 1 }
    west  { set edge [$box xMax]; set inward -1 }
  }
  if {$side in {south north}} {
    set along_lo [$box xMin]; set along_hi [$box xMax]
    set ring_near [expr {$inward < 0 ? [$ring yMin] : [$ring yMax]}]
    set ring_far [expr {$inward < 0 ? [$ring yMax] : [$ring yMin]}]
  } else {
    set along_lo [$box yMin]; set along_hi [$box yMax]
    set ring_near [$ring xMin]
    set ring_far [$ring xMax]
  }

  if {$net == $vdd} {
    # TopMetal2 pin of the VDD pad, 23.5 to 38.5 um inside the inner edge
    set depth_lo [expr {$edge + $inward * [um 38.5]}]
    set lo [expr {$along_lo + [um 7.5]}]
    set hi [expr {$along_hi - [um 7.5]}]
    set layer $topmetal2
    set spacing [um 2.0]
  } else {
    # TopMetal1 rail of VSS, the inner 2 to 20 um of the cell
    set depth_lo [expr {$edge + $inward * [um 20.0]}]
    set lo [expr {$along_lo + [um 5.0]}]
    set hi [expr {$along_hi - [um 5.0]}]
    if {$side eq "west"} {
      set layer $topmetal2
      set spacing [um 2.0]
    } else {
      set layer $topmetal1
      set spacing [um 1.64]
    }
  }
  set depth_hi $ring_far
  set band_lo [expr {min($depth_lo, $depth_hi)}]
  set band_hi [expr {max($depth_lo, $depth_hi)}]
  set axis [expr {$side in {south north} ? "x" : "y"}]
  set spans [free_intervals $other $layer $axis $lo $hi $band_lo $band_hi $spacing]
  if {[llength $spans] == 0} {
    utl::error FLW 953 "No room for a strap from [$inst getName] to its ring."
  }

  set vias 0
  foreach span $spans {
    lassign $span a0 a1
    if {$axis eq "x"} {
      odb::dbSBox_create $swire $layer $a0 $band_lo $a1 $band_hi STRIPE
    } else {
      odb::dbSBox_create $swire $layer $band_lo $a0 $band_hi $a1 STRIPE
    }

    # Ring end: a via where strap and ring lie on different layers, inside
    # both shapes
    if {$layer != [$ring getTechLayer]} {
      set r0 [expr {min($ring_near, $ring_far)}]
      set r1 [expr {max($ring_near, $ring_far)}]
      if {$axis eq "x"} {
        incr vias [via_array $swire [expr {max($a0, [$ring xMin])}] $r0 [expr {min($a1, [$ring xMax])}] $r1]
      } else {
        incr vias [via_array $swire $r0 [expr {max($a0, [$ring yMin])}] $r1 [expr {min($a1, [$ring yMax])}]]
      }
    }

    # Pad end on the west: VSS's TopMetal2 strap drops to the TopMetal1 rail
    if {$net == $vss && $side eq "west"} {
      set r0 [expr {$edge - [um 20.0]}]
      set r1 [expr {$edge - [um 2.0]}]
      incr vias [via_array $swire $r0 $a0 $r1 $a1]
    }
  }

  # Feed point for the IR analysis: the middle of the widest strap, 3 um
  # inside its pad end. The analysis feeds the pad there alone, because the
  # pad cell's own metal between its straps is not in the database.
  set widest [lindex [lsort -integer -decreasing -command {apply {{a b} {
    expr {([lindex $a 1] - [lindex $a 0]) - ([lindex $b 1] - [lindex $b 0])}}}} $spans] 0]
  set middle [expr {([lindex $widest 0] + [lindex $widest 1]) / 2}]
  set feed_depth [expr {$depth_lo - $inward * [um 3.0]}]
  if {$axis eq "x"} {
    set point [list $middle $feed_depth]
  } else {
    set point [list $feed_depth $middle]
  }
  set width [expr {[lindex $widest 1] - [lindex $widest 0]}]
  lappend feeds [format "%s %s %s %.2f %.2f %.2f" [$net getName] [$inst getName] [$layer getName] \
    [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] \
    [expr {$width / double($dbu)}]]
  utl::info FLW 954 "[$inst getName]: [llength $spans] [$layer getName] straps to the [$net getName] ring, $vias TopVia2 cuts."
}

# Feed points, one line per pad: net, pad, strap layer, x and y in um, and
# the width in um of the strap that holds the point
set out [open $::env(RESULTS_DIR)/2_pad_feeds.txt w]
puts $out [join $feeds "\n"]
close $out

source $::env(FLOW_SCRIPTS)/grid_check.tcl
