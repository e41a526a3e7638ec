# Repair stage on the routed database
#
# Run through the flow's environment (make repair), with FLOW_VARIANT=repair and the
# slow, typical and fast corners loaded. The routed database of the base
# variant is copied in as 5_repair_in.odb. The repair works on parasitics
# extracted from the routed wires, so it sees the detours and long nets that
# the global-route estimate missed:
#   1. read the extraction of repair_extract.tcl for every corner;
#   2. clock nets whose sinks exceed the clock slew target get a buffer next
#      to the far sinks;
#   3. each net over a slew or capacitance limit on its extracted wire is
#      repaired alone for its detour (repair_detour.tcl), then repair_timing
#      for setup, then for hold;
#   4. only new and resized cells are legalised, every other cell stays
#      locked where it is;
#   5. the wires of every net whose pins were added, moved or resized are
#      removed, those nets are routed again, antennas repaired, fill placed.
# The result is this variant's 5_route.odb, which is the next round's input
# or, after the last round, the finish stage's. REPAIR_ROUND numbers the round,
# and REPAIR_MODE (func or capture) names the constraints it repairs under.

utl::set_metrics_stage "repair__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/repair_parasitics.tcl
source $::env(FLOW_SCRIPTS)/repair_clock.tcl
source $::env(FLOW_SCRIPTS)/repair_detour.tcl
# REPAIR_MODE func repairs under the functional constraints; capture repairs
# hold alone under the scan capture constraints, in which every tree runs
# from core_clk, so that paths between the trees (the FIFOs' words and
# pointers) are checked for hold as sign-off's capture and shift modes check
# them.
set mode [expr {[info exists ::env(REPAIR_MODE)] ? $::env(REPAIR_MODE) : "func"}]
set ::clock_tree_built 1
if {$mode eq "func"} {
  load_design 5_repair_in.odb 5_repair_in.sdc
} elseif {$mode eq "capture"} {
  load_design 5_repair_in.odb 5_repair_capture.sdc
} else {
  utl::error FLW 975 "REPAIR_MODE is '$mode', not func or capture."
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $::env(REPORTS_DIR)
set round $::env(REPAIR_ROUND)

if {$mode eq "func"} {
  source $::env(WOODCHUCK_FUNC_SDC)

  # Scan capture: the tester drives pix_valid on core_clk with no hold
  # budget (0 ns), and the pixel tree then runs from core_clk through its
  # test mux. The functional hold check on pix_valid is repaired with the
  # same 0 ns in place of its 1.0 ns, which covers the capture check with
  # room to spare (run r04: 0.79 ns functional, -0.05 ns capture, at the
  # fast corner).
  set_input_delay -min 0.0 -clock pix_clk [get_ports pix_valid]
} else {
  # The ports' hold in the test modes was repaired after the clock tree,
  # under a bound that keeps the functional pixel window; this pass leaves
  # them alone and repairs between registers only.
  set_false_path -hold -from [all_inputs -no_clocks]
}

# The forwarded drop_clk outputs are left to sign-off: with several corners in
# one session the generated clock's latency mixes them, and the repair would
# chase a miss that sign-off, one corner at a time, does not see.
set_false_path -to [get_ports {drop_d[*] drop_valid}]

# Margins of the repair
# This stage's estimate, on parasitics from its own routes, gave sign-off's
# hold to the picosecond (run r10), so its hold margin only covers the
# reroute of the last round's own cells, and sign-off adds 50 ps of
# uncertainty on top. At 0.10 ns most of the stage's cells were hold buffers
# for the margin alone (run r15).
set repair_setup_margin 0.15
set repair_hold_margin  0.05
# Least margin of slew and capacitance in the repair of repair_detour.tcl. With
# 15% a trial's first round left three nets that were over by 3% and whose
# wire did not detour (lane 1's error_write among them) as they were: the
# estimate of their slew was more than 15% under the extracted one.
set repair_slew_margin  30

proc repair_log {msg} {
  utl::info FLW 970 $msg
}

proc worst_slacks {label} {
  foreach corner $::env(CORNERS) {
    set line "$label: $corner"
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
      if {$path != ""} {
        append line [format " %s %.3f" $delay [get_property $path slack]]
      }
    }
    repair_log $line
  }
}

# Fillers out, so that new and resized cells find room
remove_fillers


# Signatures of every cell (master, place, orientation), to find afterwards
# what the repair changed
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}


# Global routing state, for the incremental reroutes of repaired nets
# Global routing state, for the incremental reroutes of repaired nets
source $::env(FLOW_SCRIPTS)/route.tcl
if {![grt::have_routes]} {
  global_route -allow_congestion -congestion_report_file $reports/repair_congestion_start_$round.rpt
}
global_route -start_incremental

# Clock gates, clock slew and SRAM outputs, as repair_extract.tcl planned them:
# clock gates far from their root buffer move next to it, the leaf nets over
# the clock slew target get a buffer beside their far sinks, and the SRAM
# outputs over their load a buffer beside the pin. The changed nets are
# routed globally at once, so that every net has a global route before the
# estimates are read.
set clock_buffers 0
set macro_buffers 0
set gate_moves 0
if {$mode eq "func"} {
  set gate_moves [repair_gate_apply $::env(RESULTS_DIR)/5_repair_gates.txt]
  set clock_buffers [repair_clock_apply $::env(RESULTS_DIR)/5_repair_clock.txt $round]
  set macro_buffers [repair_macro_apply $::env(RESULTS_DIR)/5_repair_macro.txt $round]
}
repair_log "$gate_moves clock gates moved, $clock_buffers clock buffers and $macro_buffers SRAM output buffers added."
if {$gate_moves + $clock_buffers + $macro_buffers > 0} {
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/repair_congestion_clock_$round.rpt
  global_route -start_incremental
}

# Parasitics of the routed wires, extracted in a session of their own by
# repair_extract.tcl: extraction drops the router's patches from the database.
# Nets that the repair changes get placement estimates; every other net keeps
# its extracted parasitics. Global-route estimates stopped the repair in run
# r06 (RSZ-0074, a net whose stored or fresh global route missed some of its
# pins), once in a second round and once in a first round routed afresh.
estimate_parasitics -placement
set estimated_caps [repair_estimated_wire_caps typ]
repair_read_corner_spefs $::env(RESULTS_DIR)/5_repair_in
worst_slacks "extracted, before the repair"
report_check_types -max_slew -max_capacitance -violators > $reports/repair_electrical_before_$round.rpt


# Electrical and timing repair. Each net over a slew or capacitance limit on
# its extracted wires is repaired alone for its own detour (repair_detour.tcl).
# repair_design is not run: it counts antenna diodes as fanout, and split
# nets of eight loads and a diode on placement estimates (run r06: the buffer
# fanout15774 that drove 277 fF on the core reset's recovery path; a trial
# second round: 5 such nets and a setup estimate from -0.21 to -1.43 ns),
# while sign-off counts no diode as fanout. Setup repair keeps the buffers
# and gates that the routed wires join: removing a buffer or cloning a gate
# joins or splits routed nets, which the repair can only judge by placement
# estimates.
if {$mode eq "func"} {
  repair_detour_repair $reports/repair_electrical_before_$round.rpt $estimated_caps typ \
    $repair_slew_margin
  worst_slacks "after the repair of detoured nets"
  repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -skip_last_gasp \
    -skip_buffer_removal -skip_gate_cloning
  worst_slacks "after setup repair"
}
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin 0.0
worst_slacks "after hold repair"

# Legalise only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were added, moved or resized
set changed_cells 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# Their wires are cleared, so that the detailed router connects the new and
# moved pins. With global-route estimates the incremental global router had
# dropped them already (run r05: none left here); with placement estimates it
# does not (run r06: 314 nets in the functional round).
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
repair_log "$changed_cells cells new, moved or resized; wires removed from $rewired nets."

global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/repair_congestion_$round.rpt

# Detailed routing of the changed nets
source $::env(FLOW_SCRIPTS)/incremental_route.tcl
incremental_route repair_$round

# Fill and supply connections of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Timing on the new wires, for the log; sign-off judges. The database is
# written first, since extraction drops the router's patches.
repair_cut_resistances
repair_corner_spefs $::env(RESULTS_DIR)/5_repair_out
repair_read_corner_spefs $::env(RESULTS_DIR)/5_repair_out
worst_slacks "extracted, after the repair"
report_check_types -max_slew -max_capacitance -violators > $reports/repair_electrical_after_$round.rpt
