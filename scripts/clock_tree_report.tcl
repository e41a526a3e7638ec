# Clock tree insertion delay, skew and SRAM clock lead of the final database,
# against the limits of the specification's clock tree plan

# Inputs
# CLOCK_DB, CLOCK_SDC, CLOCK_SPEF_SLOW, CLOCK_SPEF_TYP, CLOCK_SPEF_FAST and
# CLOCK_REPORT replace the defaults. CLOCK_PARASITICS=placement times a
# database of the tree stage on the flow's placement estimates
# (flow/scripts/layer_rc.tcl) in place of the SPEF files, and
# CLOCK_PARASITICS=global_route one of global route on its routing guides. A missing input, an
# unreadable SPEF, a clock without sinks or a figure over its limit ends in a
# non-zero exit.
set results build/flow/results/ihp-sg13g2/woodchuck/repair
set parasitics build/signoff/woodchuck/parasitics
proc input {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set db_file [input CLOCK_DB $results/6_final.odb]
set sdc_file [input CLOCK_SDC constraints/woodchuck_func.sdc]
set report_file [input CLOCK_REPORT build/clock_tree/clock_tree.rpt]
set platform [input FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set kit [input PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref

set names [dict create \
  slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C} \
  typ {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C} \
  fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}]
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Limits of the plan (specification, Clock trees), in ns. Skew and insertion
# are judged at the slow corner, where they are largest, and reported at the
# others. The SRAM lead is the lane's register arrival less the A_CLK
# arrival: against the lane's earliest register it must be at least
# sram_lead_min, against its latest at most sram_lead_max.
set limits [dict create \
  core_lane_skew 0.30 core_skew 0.50 core_insertion 3.0 \
  pix_skew 0.30 head_skew 0.30 sram_lead_min 0.05 sram_lead_max 1.00]
set limit_corner slow
set parasitics_mode [input CLOCK_PARASITICS spef]
if {$parasitics_mode ni {spef placement global_route}} {
  puts "clock_tree_report: CLOCK_PARASITICS must be spef, placement or global_route, not $parasitics_mode"
  exit 1
}

set inputs [dict create]
dict for {corner suffix} $names {
  set libraries [list $platform/lib/sg13g2_stdcell_[dict get $suffix stdcell].lib \
                      $kit/sg13g2_io/lib/sg13g2_io_[dict get $suffix io].lib]
  foreach macro $macros {
    lappend libraries $kit/sg13g2_sram/lib/${macro}_[dict get $suffix sram].lib
  }
  set spef [input CLOCK_SPEF_[string toupper $corner] $parasitics/[dict get $suffix stdcell].spef]
  dict set inputs $corner [dict create libraries $libraries spef $spef]
}

set missing {}
foreach file [list $db_file $sdc_file] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
dict for {corner files} $inputs {
  set files_needed [dict get $files libraries]
  if {$parasitics_mode eq "spef"} {
    lappend files_needed [dict get $files spef]
  }
  foreach file $files_needed {
    if {![file isfile $file]} {
      lappend missing $file
    }
  }
}
if {[llength $missing]} {
  puts "clock_tree_report: missing input [join $missing {, }]"
  exit 1
}

# Corner sessions
# Each corner is timed in an openroad session of its own, which writes its
# table to CLOCK_TABLE. With several corners loaded, the propagated latency of
# the generated drop_clk would mix them.
if {![info exists ::env(CLOCK_CORNER)]} {
  file mkdir [file dirname $report_file]
  set text "Clock tree of $db_file\n"
  foreach corner [dict keys $names] {
    set table $report_file.$corner
    file delete $table
    if {[catch {exec env CLOCK_CORNER=$corner CLOCK_TABLE=$table [info nameofexecutable] \
                  -threads 2 -exit -no_init [info script] 2>@1} log]} {
      puts $log
      puts "clock_tree_report: the $corner corner failed"
      exit 1
    }
    set file [open $table]
    append text "\n" [read $file]
    close $file
    file delete $table
  }
  # Every limit of the plan must have been judged, and each line parsed.
  set judged [dict create]
  set failed {}
  foreach line [split $text "\n"] {
    if {![string match "LIMIT *" $line]} {
      continue
    }
    if {![regexp {^LIMIT (\S+) +(\S+) +(-?[0-9.]+) +(-?[0-9.]+) +(PASS|FAIL)$} $line -> name scope value limit verdict]} {
      puts "clock_tree_report: unparsed limit line: $line"
      exit 1
    }
    dict set judged $name 1
    if {$verdict eq "FAIL"} {
      lappend failed "$name $scope $value (limit $limit)"
    }
  }
  foreach name [dict keys $limits] {
    if {![dict exists $judged $name]} {
      lappend failed "$name was not judged"
    }
  }
  if {[llength $failed]} {
    append text "\nFAIL: [llength $failed] figures over the plan's limits\n"
    foreach item $failed {
      append text "  $item\n"
    }
  } else {
    append text "\nPASS: every figure within the plan's limits\n"
  }
  set file [open $report_file w]
  puts -nonewline $file $text
  close $file
  foreach line [split [string trimright $text] "\n"] {
    puts $line
  }
  puts "clock_tree_report: written to $report_file"
  exit [expr {[llength $failed] ? 1 : 0}]
}

# Design of one corner
set corner $::env(CLOCK_CORNER)
set spef [dict get $inputs $corner spef]
foreach library [dict get $inputs $corner libraries] {
  read_liberty $library
}
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc_file
if {$parasitics_mode ne "spef"} {
  # The flow's estimate (flow/scripts/layer_rc.tcl). One corner loaded alone
  # has the default scene's name, so its figures are set again here with the
  # corner's capacitance scale.
  # layer_rc.tcl loops over the scenes in a variable named corner.
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set this_corner $corner
  source [file dirname [info script]]/../flow/scripts/layer_rc.tcl
  set corner $this_corner
  foreach scene [sta::scenes] {
    dict for {layer capacitance} $layer_capacitance {
      set_layer_rc -corner $scene -layer $layer -resistance $layer_resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -corner $scene -signal -resistance $layer_resistance \
      -capacitance [expr {$wire_capacitance * $scale}]
    set_wire_rc -corner $scene -clock -resistance $layer_resistance \
      -capacitance [expr {$wire_capacitance * $scale}]
  }
  estimate_parasitics [dict get {placement -placement global_route -global_routing} $parasitics_mode]
  set spef "[string map {_ { }} $parasitics_mode] estimate"
} elseif {[catch {read_spef $spef} message]} {
  puts "clock_tree_report: $spef can't be read: $message"
  exit 1
}

# Sinks
# Register and SRAM clock pins are sorted by the clocks that reach them, as
# all_registers -clock takes no account of the test clock muxes' case analysis.
# Arrivals are taken after a report has built the timing graph.
proc lane_of {pin} {
  if {[regexp {^u_core\.(?:g_lane\d\.)?u_lane(\d)[/.]} [get_full_name [get_cells -of_objects $pin]] -> lane]} {
    return lane$lane
  }
  return shared
}

sta::redirect_string_begin
report_clock_latency -clock [all_clocks]
sta::redirect_string_end

set pins_of [dict create]
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    dict lappend pins_of [get_name $clock] $pin
  }
}

set sinks [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set pins [expr {[dict exists $pins_of $name] ? [dict get $pins_of $name] : {}}]
  # A clock that reaches no register, such as the forwarded drop_clk, counts
  # the output port that it is defined on.
  if {[llength $pins] == 0} {
    set sources [lmap source [get_property $clock sources] {get_full_name $source}]
    set iterator [[sta::top_instance] pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[get_full_name $pin] in $sources} {
        lappend pins $pin
      }
    }
    $iterator finish
  }
  if {[llength $pins] == 0} {
    puts "clock_tree_report: $name has no sinks at the $corner corner"
    exit 1
  }
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      set kind port
      set lane shared
    } else {
      set kind register
      if {[string match RM_IHPSG13_1P_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set kind sram
      }
      set lane [lane_of $pin]
    }
    dict lappend sinks $name [list $pin $kind $lane [expr {[get_property $pin arrival_max_rise] - $edge}]]
  }
}

# Parasitics on the sink nets
# read_spef warns and goes on when its nets are not in the database, so every
# clock net that ends at a sink must have been annotated. The report escapes
# the slashes in the tree builder's names and get_full_name does not, so both
# are compared without backslashes.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [dict create]
foreach line [lrange [split [sta::redirect_string_end] "\n"] 1 end] {
  dict set unannotated [string map {\\ {}} [string trim $line]] 1
}
set bare {}
dict for {name entries} $sinks {
  foreach entry $entries {
    set pin [lindex $entry 0]
    if {[lindex $entry 1] eq "port"} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      if {[dict exists $unannotated [string map {\\ {}} [get_full_name $driver]]]} {
        lappend bare [get_full_name $pin]
      }
    }
  }
}
if {$parasitics_mode eq "spef" && [llength $bare]} {
  puts "clock_tree_report: [llength $bare] clock sinks without parasitics in $spef, such as [lrange $bare 0 2]"
  exit 1
}

# Gated branches
# A sink belongs to the nearest clock gate above it, and to the free tree when
# the walk up through buffers and inverters reaches no gate.
set branches [dict create]
proc branch_of {pin} {
  global branches
  set net [get_nets -of_objects $pin]
  set key [get_full_name $net]
  if {[dict exists $branches $key]} {
    return [dict get $branches $key]
  }
  set branch ""
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_slgcp_* $master]} {
      set branch [get_full_name $cell]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set branch [branch_of [get_pins -of_objects $cell -filter "direction==input"]]
    }
  }
  dict set branches $key $branch
  return $branch
}

# Figures
proc span {values} {
  if {[llength $values] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc time_text {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.3f $value]
}

set groups {all lane0 lane1 lane2 lane3 shared}
set text "Corner $corner: Liberty [dict get $names $corner stdcell], SPEF $spef\n"
append text "Late rise arrivals in ns from the clock edge at its source pin, with the\n"
append text "constraint derates. Lane and shared skews are over registers alone.\n"
append text "drop_clk runs from the head_clk edge at its port to the drop_clk port.\n\n"
append text [format "%-9s %-7s %6s %8s %8s %6s %8s %8s %8s\n" \
  Clock Group Sinks "Reg min" "Reg max" SRAMs "SRAM min" "SRAM max" Skew]
dict for {name entries} $sinks {
  foreach group $groups {
    set registers {}
    set srams {}
    foreach entry $entries {
      lassign $entry pin kind lane time
      if {$group ne "all" && $lane ne $group} {
        continue
      }
      if {$kind eq "sram"} {
        lappend srams $time
      } else {
        lappend registers $time
      }
    }
    if {[llength $registers] + [llength $srams] == 0} {
      continue
    }
    lassign [span $registers] register_min register_max
    lassign [span $srams] sram_min sram_max
    lassign [span [expr {$group eq "all" ? [concat $registers $srams] : $registers}]] low high
    append text [format "%-9s %-7s %6d %8s %8s %6d %8s %8s %8s\n" $name $group \
      [expr {[llength $registers] + [llength $srams]}] [time_text $register_min] [time_text $register_max] \
      [llength $srams] [time_text $sram_min] [time_text $sram_max] [time_text [expr {$high - $low}]]]
  }
}

# SRAM lead
# The lead is the lane register arrival less the A_CLK arrival, against the
# earliest and the latest register of the lane.
append text [format "\n%-46s %-6s %8s %11s %11s\n" SRAM Lane A_CLK "Lead early" "Lead late"]
set lane_registers [dict create]
foreach entry [dict get $sinks core_clk] {
  lassign $entry pin kind lane time
  if {$kind eq "register"} {
    dict lappend lane_registers $lane $time
  }
}
set rows {}
foreach entry [dict get $sinks core_clk] {
  lassign $entry pin kind lane time
  if {$kind eq "sram"} {
    lassign [span [dict get $lane_registers $lane]] early late
    lappend rows [list [get_full_name $pin] $lane $time [expr {$early - $time}] [expr {$late - $time}]]
  }
}
set sram_rows [lsort -index 0 $rows]
foreach row $sram_rows {
  append text [format "%-46s %-6s %8.3f %11.3f %11.3f\n" {*}$row]
}
if {[llength $rows] != 12} {
  puts "clock_tree_report: [llength $rows] SRAM clock pins on core_clk at the $corner corner, not 12"
  exit 1
}

# core_clk gates against the free tree
set by_branch [dict create]
foreach entry [dict get $sinks core_clk] {
  lassign $entry pin kind lane time
  if {$kind eq "register"} {
    dict lappend by_branch [branch_of $pin] $time
  }
}
lassign [span [dict get $by_branch ""]] free_min free_max
append text [format "\ncore_clk free tree: %d registers, %.3f to %.3f ns\n" \
  [llength [dict get $by_branch ""]] $free_min $free_max]
append text [format "%-46s %6s %8s %8s %8s\n" "Gate of the branch" Sinks Min Max "Skew to free"]
set rows {}
dict for {gate times} $by_branch {
  if {$gate eq ""} {
    continue
  }
  lassign [span $times] low high
  lappend rows [list $gate [llength $times] $low $high [expr {max($high - $free_min, $free_max - $low)}]]
}
foreach row [lrange [lsort -real -decreasing -index 4 $rows] 0 4] {
  append text [format "%-46s %6d %8.3f %8.3f %8.3f\n" {*}$row]
}
append text "[llength $rows] gated branches, the five with the largest skew to the free tree shown\n"

# Limits of the plan, at its corner
# Skews are over registers and clock gates alone: the SRAM clocks lead on
# purpose and are judged by their lead.
proc register_times {entries group} {
  set times {}
  foreach entry $entries {
    lassign $entry pin kind lane time
    if {$kind eq "register" && ($group eq "all" || $lane eq $group)} {
      lappend times $time
    }
  }
  return $times
}
proc judge {name scope value kind} {
  global limits
  set limit [dict get $limits $name]
  if {$kind eq "max"} {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  } else {
    set verdict [expr {$value >= $limit ? "PASS" : "FAIL"}]
  }
  return [format "LIMIT %-15s %-9s %7.3f %7.3f %s\n" $name $scope $value $limit $verdict]
}
if {$corner eq $limit_corner} {
  append text "\nLimits of the plan at the $corner corner (name, scope, figure, limit)\n"
  foreach clock {core_clk pix_clk head_clk} {
    if {![dict exists $sinks $clock]} {
      puts "clock_tree_report: $clock has no sinks at the $corner corner"
      exit 1
    }
  }
  set core [dict get $sinks core_clk]
  lassign [span [register_times $core all]] low high
  append text [judge core_skew core_clk [expr {$high - $low}] max]
  append text [judge core_insertion core_clk $high max]
  foreach lane {lane0 lane1 lane2 lane3} {
    set times [register_times $core $lane]
    if {[llength $times] == 0} {
      puts "clock_tree_report: core_clk reaches no register of $lane"
      exit 1
    }
    lassign [span $times] low high
    append text [judge core_lane_skew $lane [expr {$high - $low}] max]
  }
  foreach {clock name} {pix_clk pix_skew head_clk head_skew} {
    lassign [span [register_times [dict get $sinks $clock] all]] low high
    append text [judge $name $clock [expr {$high - $low}] max]
  }
  foreach row $sram_rows {
    lassign $row pin lane time lead_early lead_late
    set sram [regsub {/A_CLK$} $pin ""]
    append text [judge sram_lead_min $sram $lead_early min]
    append text [judge sram_lead_max $sram $lead_late max]
  }
}

set file [open $::env(CLOCK_TABLE) w]
puts -nonewline $file $text
close $file
