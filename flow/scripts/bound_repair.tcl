# Error-bound change: repair of the new cells, reroute and fill, in rounds
# BOUND_INPUT names the round's database (5_bound_edit for the first round,
# the previous round's routed result after it) and its extraction.

utl::set_metrics_stage "bound__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/repair_parasitics.tcl
source $::env(FLOW_SCRIPTS)/bound_common.tcl
set ::clock_tree_built 1
set input $::env(BOUND_INPUT)
set round $::env(BOUND_ROUND)
load_design $input.odb 5_bound_in.sdc
source $::env(WOODCHUCK_FUNC_SDC)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# The forwarded drop outputs stay out of the repair, as in the frozen chip's
# repair stage: with several corners in one session the generated drop_clk's
# latency mixes them, and sign-off judges them one corner at a time.
set_false_path -to [get_ports {drop_d[*] drop_valid}]

proc bound_log {message} {
  utl::info FLW 981 $message
}

proc read_names {file} {
  set in [open $file]
  set names [split [string trim [read $in]] "\n"]
  close $in
  return $names
}

# Fillers out, so that new and resized cells find room
remove_fillers

# Cells and nets of the change
set new_cells [dict create]
foreach name [read_names $::env(RESULTS_DIR)/5_bound_new_cells.txt] {
  dict set new_cells $name 1
}
set new_nets [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      dict set new_nets [$net getName] 1
    }
  }
}

# Scan inputs of the new flops
# A new flop whose scan input hangs on a frozen net gets a buffer of its own
# in front of it, so that hold repair can delay that input without touching
# the frozen net.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] || ![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_in [$inst findITerm SCD]
  set net [$scan_in getNet]
  if {[dict exists $new_nets [$net getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master [$inst getName]_scan_buffer]
  set scan_net [odb::dbNet_create $block [$inst getName]_scan_in]
  $scan_in disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $scan_net
  $scan_in connect $scan_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set new_cells [$buffer getName] 1
  dict set new_nets [$scan_net getName] 1
  bound_log "Scan input of [$inst getName] buffered."
}

# Endpoints of the change's paths: the new registers, the error line data
# pins and the scan inputs behind the new flops
set change_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new_cells $name] && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    lappend change_pins [$inst findITerm D] [$inst findITerm SCD]
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend change_pins $iterm
      }
    }
  } elseif {[string match */u_sram_e.u_macro $name]} {
    for {set bit 0} {$bit < 60} {incr bit} {
      lappend change_pins [$inst findITerm "A_DIN\[$bit\]"]
    }
  }
}

# Timing objects of database pins and nets, found once
set sta_pins [dict create]
foreach pin [get_pins -hierarchical *] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    dict set sta_pins $iterm $pin
  }
}
set change_pins [lmap iterm $change_pins { dict get $sta_pins $iterm }]
set sta_nets [dict create]
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net ne "NULL"} {
    dict set sta_nets [$db_net getName] $net
  }
}

proc change_slacks {label} {
  global change_pins
  foreach corner $::env(CORNERS) {
    set line "$label: $corner"
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to $change_pins -path_delay $delay -scenes $corner -sort_by_slack] 0]
      if {$path ne ""} {
        append line [format " %s %.3f" $delay [get_property $path slack]]
      }
    }
    bound_log $line
  }
}

# Global routing state, for the incremental reroute of the changed nets
source $::env(FLOW_SCRIPTS)/route.tcl
if {![grt::have_routes]} {
  global_route -allow_congestion -congestion_report_file $reports/bound_congestion_start_$round.rpt
}
global_route -start_incremental

# Frozen nets over a macro pin's limit
# The change's routing detours some frozen nets beside the E macros (a run's
# sign-off: lane 1's A_ADDR[8] at 0.679 ns and lane 3's A_WEN at 0.664 ns of
# slew against 0.595, each a frozen gate's net to the macro pin; another's:
# lane 2's and lane 1's A_DOUT[9] driving 77.04 and 71.55 fF against 64). A
# new buffer beside the pin takes the pin off the frozen net: an input over
# its slew limit is driven by the buffer, an output over its load drives the
# buffer alone. The frozen net's cells stay as they are. The previous
# round's report on its routed result, which is this round's input, names
# the pins.
set pin_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set pin_buffers 0
set pin_report ""
for {set previous [expr {$round - 1}]} {$previous > 0} {incr previous -1} {
  if {[file exists $reports/bound_electrical_after_$previous.rpt]} {
    set pin_report $reports/bound_electrical_after_$previous.rpt
    break
  }
}
set pin_lines {}
if {$pin_report ne ""} {
  set in [open $pin_report]
  set pin_lines [split [read $in] "\n"]
  close $in
}
# A frozen cell's output over its load limit. Where the change's cells load
# the net, those loads move behind one new buffer at their centre, which the
# frozen net drives. Where they don't, the change's routing has detoured the
# frozen net (run r31: u_core.u_parser.low_word[7]_reg/Q at 302.4 fF against
# 300 at the change's sign-off, a net of frozen cells beside the new
# register), and the output then drives a new buffer beside it alone, which
# drives the frozen net, as for a macro's output above. The frozen cells stay
# as they are; pads and nets of ports are left alone.
proc bound_load_buffer {iterm} {
  upvar 1 block block round round new_cells new_cells new_nets new_nets pin_buffers pin_buffers
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {![string match CORE* [[$inst getMaster] getType]] || [dict exists $new_cells [$inst getName]]
      || $net eq "NULL" || [dict exists $new_nets [$net getName]] || [$net getSigType] ne "SIGNAL"
      || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads {}
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && [dict exists $new_cells [[$load getInst] getName]]} {
      lappend loads $load
    }
  }
  set index 0
  while {[$block findInst bound_load_${round}_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] bound_load_${round}_$index]
  set buffer_net [odb::dbNet_create $block bound_load_${round}_${index}_net]
  if {[llength $loads] > 0} {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $load disconnect
      $load connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    set action "[llength $loads] new loads of [$net getName] moved behind"
  } else {
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    $iterm connect $buffer_net
    [$buffer findITerm A] connect $buffer_net
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    set action "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] drives only"
  }
  $buffer setPlacementStatus PLACED
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set new_cells [$buffer getName] 1
  dict set new_nets [$buffer_net getName] 1
  incr pin_buffers
  bound_log "Frozen net over its load limit: $action [$buffer getName]."
}

set section ""
foreach line $pin_lines {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
    set section $kind
    continue
  }
  if {$section ni {slew capacitance} || ![string match "*VIOLATED*" $line]} {
    continue
  }
  set pin_name [lindex $line 0]
  set cut [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$cut - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    # The database keeps the brackets of a flattened register's name escaped.
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    continue
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    continue
  }
  if {![[$inst getMaster] isBlock]} {
    if {$section eq "capacitance" && [$iterm isOutputSignal]} {
      bound_load_buffer $iterm
    }
    continue
  }
  set output [$iterm isOutputSignal]
  if {($section eq "slew") == $output} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $new_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set index 0
  while {[$block findInst bound_pin_${round}_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $pin_buffer_master bound_pin_${round}_$index]
  set pin_net [odb::dbNet_create $block bound_pin_${round}_${index}_net]
  $iterm disconnect
  if {$output} {
    # an output over its load drives the new buffer alone, which drives
    # the frozen net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
  }
  $iterm connect $pin_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set new_cells [$buffer getName] 1
  dict set new_nets [$pin_net getName] 1
  incr pin_buffers
  bound_log "Pin $pin_name buffered off its frozen net [$net getName]."
}


# Parasitics
# Every routed net keeps its extracted parasitics, and the nets whose wires
# the edit removed get placement estimates.
estimate_parasitics -placement
repair_read_corner_spefs $::env(RESULTS_DIR)/$input
set estimated 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"
      && [llength [$net getITerms]] > 1 && [dict exists $sta_nets [$net getName]]} {
    est::estimate_parasitic_net [dict get $sta_nets [$net getName]]
    incr estimated
  }
}
bound_log "Round $round: $estimated unrouted nets estimated, the others extracted."
change_slacks "change's paths before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/bound_electrical_before_$round.rpt

# Repair of the new cells alone
# Every frozen net and cell is marked untouchable, so that the repair can
# only size the new cells and buffer the new nets. The frozen cells that a
# new net feeds stay open, because the resizer buffers no net in front of an
# untouchable load; a check after the repair makes sure that none of them
# changed.
set new_net_loads [dict create]
dict for {name flag} $new_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set new_net_loads [[$iterm getInst] getName] 1
  }
}
set frozen_objects {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $new_cells $name] && ![dict exists $new_net_loads $name]} {
    $inst setDoNotTouch 1
    lappend frozen_objects $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend frozen_objects $net
  }
}

# Cell signatures, to find what the repair changed
set signature [dict create]
foreach inst [$block getInsts] {
  dict set signature [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair_design skips nets under case analysis, so the new scan enable
# buffers' fanout is repaired with it lifted, as the frozen flow does. The
# margins are those of the frozen chip's repair stage: a trial's first round
# left the parser's nine bound nets, about 1,500 um to the four lanes, at
# 3.4 ns of slew against 2.51 once routed, where the estimate had them under
# the limit.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 30 -cap_margin 30 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
change_slacks "after repair_design"
# Setup repair keeps the buffers, gates and pin order that routed wires
# join: a removed buffer, a cloned gate or a swapped pin would change a net
# whose wire is kept.
# The first round plans on placement estimates with the margin of the frozen
# chip's repair stage. Later rounds plan on routed wires but move cells whose
# nets are routed again, which cost a trial's second round 4.8 ns at slow
# between its plan (+0.199 ns) and its routed result, so they keep more.
# Later rounds also only size: their new buffers were planned on the global
# routes that the previous round left, and a trial's third round, and a
# second round on fresh global routes, stopped on a route that missed pins
# of its net (RSZ-0074).
set setup_margin 0.15
set setup_moves {}
if {$round > 1} {
  set setup_margin 0.3
  set setup_moves -skip_buffering
}
# A repair that only sizes buffers no net, so the frozen cells that the new
# nets feed are untouchable too while it runs (a trial's third round resized
# the frozen hold buffer hold13289 on an E data pin).
set open_loads {}
if {$round > 1} {
  dict for {name flag} $new_net_loads {
    set inst [$block findInst $name]
    if {![dict exists $new_cells $name] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend open_loads $inst
    }
  }
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal \
  -skip_gate_cloning -skip_pin_swap {*}$setup_moves
foreach inst $open_loads {
  $inst setDoNotTouch 0
}
change_slacks "after setup repair"
repair_timing -hold -hold_margin 0.10 -setup_margin 0.0
change_slacks "after hold repair"

foreach object $frozen_objects {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $signature $name] && ![dict exists $new_cells $name]
      && [dict get $signature $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    utl::error FLW 983 "The repair changed the frozen cell $name."
  }
}

# Legalisation of the new cells, every frozen cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $signature $name] && ![dict exists $new_cells $name]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
bound_pad_unlocked $::env(BOUND_PADDING)
detailed_placement
bound_pad_unlocked 0
check_placement -verbose

# Nets whose pins the repair added, moved or resized
set changed_cells 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $signature $name]
      && [dict get $signature $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
bound_log "$changed_cells cells new, moved or resized by the repair; wires removed from $rewired nets."

# A round that changed nothing leaves its input as it is: the database is
# already routed, filled and extracted, and routing it again would only move
# wires.
if {$round > 1 && $changed_cells == 0 && $pin_buffers == 0} {
  bound_log "Round $round: nothing to repair; its input is the result."
  file copy -force $::env(RESULTS_DIR)/$input.odb $::env(RESULTS_DIR)/5_route.odb
  exit
}

global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/bound_congestion_$round.rpt

# Detailed routing, with the frozen cells still locked while antenna
# diodes are placed
source $::env(FLOW_SCRIPTS)/incremental_route.tcl
# The antenna repair between detailed routes places its diodes through an
# incremental global route of its own. Where the global router's model of the
# edited database is congested, which the detailed router routes through, it
# marks every guide congested unless told to allow it, and the next detailed
# route refuses them (a trial's second round: 0 violations after the first
# detailed route, one diode, then DRT-0352 "Input route guides are
# congested"). The ECO's antenna repair therefore allows congestion, as the
# incremental global route above does; the frozen chip's script is unchanged.
rename repair_antennas bound_frozen_repair_antennas
proc repair_antennas {args} {
  bound_frozen_repair_antennas -allow_congestion {*}$args
}
incremental_route bound_$round
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every cell that is not frozen, the repair's buffers and diodes too, is new
# for the next round.
set out [open $::env(RESULTS_DIR)/5_bound_new_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $signature $name] || [dict exists $new_cells $name]} {
    puts $out $name
  }
}
close $out

# Fill and supply connections of the new cells
source $::env(FLOW_SCRIPTS)/bound_fillers.tcl
bound_restore_fillers $::env(RESULTS_DIR)/5_bound_fillers.txt $::env(RESULTS_DIR)/5_bound_displaced_fillers.txt
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Timing on the new wires, for the log; sign-off judges. The database is
# written first, since extraction drops the router's patches.
repair_cut_resistances
repair_corner_spefs $::env(RESULTS_DIR)/5_bound_out
repair_read_corner_spefs $::env(RESULTS_DIR)/5_bound_out
change_slacks "extracted, after routing"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/bound_electrical_after_$round.rpt
