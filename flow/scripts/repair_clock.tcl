# Clock slew repair for the repair stage
#
# The specification's limits allow 150 ps of slew at a clock pin at the
# typical corner. The routed tree has a few leaf nets whose sinks lie far
# apart. Where a buffer drives such a net and its own input net has room for
# one more load under the fanout limit of 8, the buffer is cloned: a second
# buffer of the same cell, driven from the same net, goes beside the group of
# sinks around the worst clock pin and takes them over, so that both halves
# keep the leaf's arrival. Otherwise a buffer (sg13g2_buf_16) is put in
# series for that group. In run r26 such a series buffer on a parser leaf
# (0.174 ns of slew at typical) put its two registers 0.26 ns later and set
# core_clk's insertion delay (3.091 ns against the 3.0 ns limit).
#
# repair_clock_plan (repair_extract.tcl, with the routed parasitics read) writes one
# line per leaf net: net, slew, buffer location in um, and the sink pins that
# move. repair_clock_apply (repair_timing.tcl, before any parasitics are read) makes
# the buffers in the database; the resizer's insert_buffer stopped with a
# floating-point exception in the detailed placer's macro test
# (dpl::Opendp::pointOffMacro) on this database.

# Slew target at the typical corner, 10 ps inside the limit
set repair_clock_slew_target 0.140

proc repair_clock_plan {path corner} {
  set block [ord::get_db_block]
  set plan [open $path w]

  # Worst clock pin of each net over the target
  set worst [dict create]
  # Register and lockup latch clock pins, which the limit names; a clock
  # gate's input is left to the tree. Run r15 left one lockup latch's
  # GATE_N at 152 ps, since only CLK pins were read.
  foreach clock_pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */GATE_N]] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $clock_pin]] getMaster]
    if {[string match sg13g2_*lgcp* [$master getName]]} {
      continue
    }
    set slew 0.0
    foreach vertex [$clock_pin vertices] {
      foreach rf {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $rf $corner max 0 6])}]
      }
    }
    if {$slew <= $::repair_clock_slew_target} {
      continue
    }
    set net_name [get_full_name [get_nets -of_objects $clock_pin]]
    if {![dict exists $worst $net_name] || $slew > [lindex [dict get $worst $net_name] 0]} {
      dict set worst $net_name [list $slew $clock_pin]
    }
  }

  set nets 0
  dict for {net_name entry} $worst {
    lassign $entry slew clock_pin
    set net [get_nets $net_name]
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
      lappend loads [list [get_full_name $load] [$box xMin] [$box yMin]]
    }
    # The sinks within 100 um of the worst clock pin move to the new buffer,
    # at most half of them, and the buffer goes to the moved sink nearest to
    # their centre, so that it lands in a row and never over a macro;
    # legalisation moves it aside. Run r13 anchored the group on the sink
    # furthest from the driver instead, which on one net was the previous
    # round's buffer: three rounds each buffered that buffer again, and the
    # register that was over the target stayed at 316 ps.
    set anchor [[sta::sta_to_db_inst [get_cells -of_objects $clock_pin]] getBBox]
    set far_x [$anchor xMin]
    set far_y [$anchor yMin]
    set near {}
    foreach entry $loads {
      set distance [expr {abs([lindex $entry 1] - $far_x) + abs([lindex $entry 2] - $far_y)}]
      lappend near [list $distance {*}$entry]
    }
    set far {}
    foreach entry [lsort -real -index 0 $near] {
      if {[llength $far] >= max(1, [llength $loads] / 2) || [lindex $entry 0] > 100000} {
        break
      }
      lappend far [lrange $entry 1 end]
    }
    set sx 0
    set sy 0
    foreach entry $far {
      set sx [expr {$sx + [lindex $entry 1]}]
      set sy [expr {$sy + [lindex $entry 2]}]
    }
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]
    set best ""
    foreach entry $far {
      set d [expr {abs([lindex $entry 1] - $cx) + abs([lindex $entry 2] - $cy)}]
      if {$best eq "" || $d < $best} {
        set best $d
        set x [lindex $entry 1]
        set y [lindex $entry 2]
      }
    }
    # The driver decides between a clone and a series buffer.
    set clone_master ""
    set clone_input ""
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set driver_master [[$driver_inst getMaster] getName]
      if {[string match sg13g2_buf_* $driver_master]} {
        set input_net [[$driver_inst findITerm A] getNet]
        # The clone is one more load on the driver's input net, whose
        # fanout the constraints limit to 8.
        if {$input_net != "NULL"
            && [llength [get_pins -of_objects [get_nets [$input_net getName]] -filter "direction==input"]] < 8} {
          set clone_master $driver_master
          set clone_input [$input_net getName]
        }
      }
    }
    puts $plan [list $net_name $slew $x $y [lmap entry $far {lindex $entry 0}] [llength $loads] \
      $clone_master $clone_input]
    incr nets
  }
  close $plan
  utl::info FLW 973 "$nets clock nets over [format %.3f $::repair_clock_slew_target] ns at $corner, planned in $path."
}

proc repair_clock_apply {path round} {
  set block [ord::get_db_block]
  set plan [open $path]
  set count 0
  while {[gets $plan line] >= 0} {
    lassign $line net_name slew x y pins sinks clone_master clone_input
    incr count
    if {$clone_master ne ""} {
      set master [[ord::get_db] findMaster $clone_master]
      set input [$block findNet $clone_input]
      set kind "clone of the leaf buffer, $clone_master"
    } else {
      set master [[ord::get_db] findMaster sg13g2_buf_16]
      set input [sta::sta_to_db_net [get_nets $net_name]]
      set kind "series buffer"
    }
    set buffer [odb::dbInst_create $block $master repair${round}_clkbuf_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block repair${round}_clknet_$count]
    $branch setSigType CLOCK
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $branch
    utl::info FLW 974 [format "Clock net %s (%.3f ns): repair%d_clkbuf_%d (%s) at %.1f %.1f um for %d of %d sinks." \
      $net_name $slew $round $count $kind [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $pins] $sinks]
  }
  close $plan
  return $count
}

# SRAM outputs
# The SRAMs' Liberty allows 64 fF on a data output. Outputs whose nets carry
# more than 55 fF at the slow corner (run r05: up to 96 fF, where the load
# sits across a channel) get a buffer (sg13g2_buf_4) beside the pin, which
# then drives all of the old loads. The resizer left these nets alone.
set repair_macro_cap_target 55e-15

proc repair_macro_plan {path corner} {
  set block [ord::get_db_block]
  set plan [open $path w]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] == "NULL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set cap [[get_nets -of_objects $pin] capacitance $corner max]
      if {$cap <= $::repair_macro_cap_target} {
        continue
      }
      set pin [$iterm getBBox]
      set box [$inst getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      # Pins lie on the south edge in R0 and on the north edge in MX; the
      # buffer goes 4 um outside that edge, and legalisation moves it into
      # the next row.
      if {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax])} {
        set y [expr {[$box yMin] - 8000}]
      } else {
        set y [expr {[$box yMax] + 4000}]
      }
      puts $plan [list [$inst getName] [[$iterm getMTerm] getName] [format %.1f [expr {$cap * 1e15}]] $x $y]
      incr count
    }
  }
  close $plan
  utl::info FLW 976 "$count SRAM outputs over [format %.0f [expr {$::repair_macro_cap_target * 1e15}]] fF at $corner, planned in $path."
}

proc repair_macro_apply {path round} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set plan [open $path]
  set count 0
  while {[gets $plan line] >= 0} {
    lassign $line inst_name pin_name cap x y
    incr count
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master repair${round}_sramout_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block repair${round}_sramnet_$count]
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        $load disconnect
        $load connect $branch
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    utl::info FLW 977 "$inst_name/$pin_name ($cap fF): repair${round}_sramout_$count at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um."
  }
  close $plan
  return $count
}

# Clock gates
# A clock gate drives the root buffer of its own small tree. Where the placer
# left the gate on the far side of an SRAM from that buffer, the gate's output
# runs around the SRAM (run r05: 1,009 um for 128 um of distance, 1.45 ns of
# slew at slow on the parser's table clock), and every register behind it
# inherits the slew. Such a gate moves next to its root buffer.
set repair_gate_distance 100000

proc repair_gate_plan {path} {
  set block [ord::get_db_block]
  set plan [open $path w]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net == "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set gate [$inst getBBox]
    set root [[[lindex $loads 0] getInst] getBBox]
    set distance [expr {abs([$root xMin] - [$gate xMin]) + abs([$root yMin] - [$gate yMin])}]
    if {$distance <= $::repair_gate_distance} {
      continue
    }
    puts $plan [list [$inst getName] [$root xMin] [$root yMin] [expr {$distance / 1000.0}]]
    incr count
  }
  close $plan
  utl::info FLW 978 "$count clock gates over [expr {$::repair_gate_distance / 1000}] um from their root buffer, planned in $path."
}

proc repair_gate_apply {path} {
  set block [ord::get_db_block]
  set plan [open $path]
  set count 0
  while {[gets $plan line] >= 0} {
    lassign $line name x y distance
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    incr count
    utl::info FLW 979 "$name moved next to its root buffer at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um ($distance um away)."
  }
  close $plan
  return $count
}
