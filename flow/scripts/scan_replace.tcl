# Scan flop replacement, sourced after floorplanning and before the power grid

namespace eval ::scan {}

# Qualified scan enable
# The clock gates already take scan_en AND test_mode from the RTL's scan enable
# cell, so the scan flops join that net. The raw scan_en pad net would let a
# board level on scan_en switch the flops to their scan inputs in function.
proc ::scan::enable_net {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if { [string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
      lappend nets [[$inst findITerm SCE] getNet]
    }
  }
  set nets [lsort -unique $nets]
  if { [llength $nets] != 1 } {
    error "scan: the clock gates' SCE pins are on [llength $nets] nets, not one"
  }
  set net [lindex $nets 0]
  if { $net eq "NULL" } {
    error "scan: the clock gates' SCE pins are open"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [[$iterm getInst] getMaster]
    }
  }
  if { [llength $drivers] != 1 || ![string match sg13g2_and2_* [[lindex $drivers 0] getName]] } {
    error "scan: [$net getName] is not driven by the scan enable AND gate"
  }
  return $net
}

proc ::scan::replace_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_master [$db findMaster sg13g2_sdfrbpq_1]
  set scan_enable [::scan::enable_net $block]

  # Only plain flops are expected: a latch or another register type would
  # leave a register off the chains, so it stops the flow here.
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_dfrbpq?_[0-9]+$} $master] } {
      lappend flops $inst
    } elseif { [regexp {^sg13g2_(dlh|dll|sdf|df)} $master] } {
      error "scan: [$inst getName] ($master) has no scan replacement"
    }
  }

  foreach inst $flops {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "Q_N" } {
        error "scan: $name uses Q_N, which sg13g2_sdfrbpq_1 lacks"
      }
      if { $pin ni {D CLK RESET_B Q} } {
        continue
      }
      lappend connections $pin $net
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    # Same name, so that the registers keep their RTL names. The scan input
    # stays open until the chains are stitched after global placement.
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }

  puts "scan: [llength $flops] flops replaced by sg13g2_sdfrbpq_1, scan enable on [$scan_enable getName]"
}

::scan::replace_flops
