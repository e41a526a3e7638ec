# Repair of nets over a slew or capacitance limit on their routed wires
#
# The resizer plans buffers and sizes on placement estimates, which take a
# net's wire as the shortest tree through its pins. Metal1 to Metal4 cannot
# cross the SRAM rows, so a net between two bands runs through one of the
# passages between the macros, and its routed wire can be two or three times
# that tree (run r06: 3,363 um routed for a tree of about 1,500 um on the
# scan enable's fanout net fanout13275). repair_design sees such a net
# violate on its extracted wire, plans on the estimate, finds the estimate
# clean and leaves it (run r06's first functional round: 72 slew violations
# found, the worst of them 4.60 ns before and 4.33 ns after).
#
# Here each such net is repaired alone, by the resizer's repair of one net,
# with two settings taken from the ratio of its extracted to its estimated
# wire capacitance (its detour):
#   - margins of slew and capacitance of 1 - 1/(1.15 x detour), so that the
#     estimate still counts as a violation and the driver is sized or
#     buffered for the wire that the router will lay;
#   - a maximum wire length of the resizer's own (the length beyond which a
#     repeater shortens the delay) over the detour, so that long nets get
#     repeaters at the spacing that their routed wire needs.
# Clock nets, nets of the pads and nets without a wire are left alone: the
# clock plan of repair_clock.tcl repairs clock slew, and the pads' board loads
# are sign-off's macro pins.

# Estimated wire capacitance of every signal net at CORNER, while the
# placement estimates are loaded (before the extracted SPEF replaces them).
proc repair_estimated_wire_caps {corner} {
  set scene [sta::find_scene $corner]
  set caps [dict create]
  foreach net [get_nets *] {
    dict set caps [get_full_name $net] [$net wire_capacitance $scene max]
  }
  return $caps
}

# Nets over a limit in a report of report_check_types -max_slew
# -max_capacitance -violators: a dict of net name to the worst ratio of
# figure to limit among its pins.
proc repair_violating_nets {report} {
  set nets [dict create]
  set in [open $report]
  set lines 0
  while {[gets $in line] >= 0} {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    incr lines
    if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)} \
            $line -> name limit value slack]} {
      close $in
      utl::error FLW 980 "Unparsed violator line in $report: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
      if {$pin ne ""} {
        continue
      }
      close $in
      utl::error FLW 981 "Violator $name of $report is neither a pin nor a port."
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $limit <= 0} {
      continue
    }
    set net_name [get_full_name $net]
    set ratio [expr {double($value) / $limit}]
    if {![dict exists $nets $net_name] || [dict get $nets $net_name] < $ratio} {
      dict set nets $net_name $ratio
    }
  }
  close $in
  return $nets
}

# Repairs each violating net of REPORT alone; EST_CAPS from
# repair_estimated_wire_caps at CORNER. Returns the number of nets repaired.
proc repair_detour_repair {report est_caps corner base_margin} {
  set scene [sta::find_scene $corner]
  set max_length [rsz::find_max_wire_length]

  # Nets repaired in earlier rounds
  # A net that is still over its limit after a round's repair gets 20% more
  # margin for each earlier round that repaired it. In run r13 lane 1's T
  # read enable (an sg13g2_inv_1 driving 0.68 ns at slow against 0.595) was
  # repaired at 30% in three rounds, and the estimate never showed it over.
  set earlier [dict create]
  for {set round 1} {$round < $::env(REPAIR_ROUND)} {incr round} {
    set path $::env(REPORTS_DIR)/repair_electrical_before_${round}_detour.log
    if {![file exists $path]} {
      continue
    }
    set in [open $path]
    while {[gets $in line] >= 0} {
      if {[string match "#*" $line] || [string match "* skipped: *" $line]} {
        continue
      }
      dict incr earlier [lindex $line 0]
    }
    close $in
  }
  set repaired 0
  set skipped 0
  set log [open [file rootname $report]_detour.log w]
  puts $log "# net  worst/limit  extracted/estimated wire cap  margin %  max length um"
  dict for {name ratio} [repair_violating_nets $report] {
    set net [get_nets $name]
    set db_net [sta::sta_to_db_net $net]
    set reason ""
    if {$db_net eq "NULL" || $db_net eq ""} {
      set reason "no database net"
    } elseif {[llength [$db_net getBTerms]] > 0} {
      set reason "a port's net"
    } elseif {[$db_net getSigType] eq "CLOCK"} {
      set reason "a clock net"
    } elseif {[$db_net getWire] eq "NULL"} {
      set reason "not routed"
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[string match "*u_pad/*" [get_full_name $pin]]} {
        set reason "a pad's net"
      } elseif {[sta::is_clock $pin]} {
        set reason "in a clock network"
      }
    }
    if {$reason ne ""} {
      puts $log "$name [format %.2f $ratio] skipped: $reason"
      incr skipped
      continue
    }
    set extracted [$net wire_capacitance $scene max]
    set estimated [expr {[dict exists $est_caps $name] ? [dict get $est_caps $name] : 0.0}]
    set detour [expr {$estimated > 0 ? max(1.0, $extracted / $estimated) : 1.0}]
    # The estimate sees about 1/detour of the extracted figure, so the
    # repair aims at 1/(1.15 x detour) of the limit on the estimate.
    set margin [expr {round(100.0 * (1.0 - 1.0 / (1.15 * $detour)))}]
    set extra [expr {[dict exists $earlier $name] ? 20 * [dict get $earlier $name] : 0}]
    set margin [expr {min(90, max($base_margin, $margin) + $extra)}]
    set length [expr {$max_length / $detour}]
    puts $log [format "%s %.2f %.2f %d %.0f" $name $ratio $detour $margin \
                 [sta::distance_sta_ui $length]]
    rsz::repair_net_cmd $net $length $margin $margin
    incr repaired
  }
  close $log
  utl::info FLW 982 "$repaired nets repaired on their extracted wires, $skipped left to other repairs."
  return $repaired
}
