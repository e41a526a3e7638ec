# Delay and hold buffer cells of a database, by the pins their chains end on
#   HOLD_DB=<odb> openroad -exit -no_init scripts/hold_cells.tcl
# A chain is followed forward through buffers and delay cells to the pins
# that it ends on, and backward to where it starts. A chain that starts at a
# pix_d pad counts as a pixel input, one that starts at a pixel capture
# register's output as a capture output; else the first pin it ends on names
# the cause: an SRAM input, a scan input (SCD), a register's data input, or
# other.

if {![info exists ::env(HOLD_DB)] || ![file isfile $::env(HOLD_DB)]} {
  puts "hold_cells: HOLD_DB is not a file"
  exit 1
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_delay {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_dlygate* $master] ||
                ([string match sg13g2_buf_* $master] && [string match hold* $name])}]
}

proc chain_start {inst} {
  while {1} {
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [lindex [lmap bterm [$input getBTerms] {$bterm getName}] 0]
    }
    if {![is_delay $driver] && ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    if {[[$driver getMaster] getType] eq "PAD_INPUT" || [string match PAD* [[$driver getMaster] getType]]} {
      return [$driver getName]
    }
    set inst $driver
  }
}

proc chain_end {inst} {
  set seen 0
  while {$seen < 64} {
    incr seen
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} {
      return other
    }
    set next ""
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master getType] eq "BLOCK"} {
        return sram
      }
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdfrbpq* [$master getName]]} {
        return [expr {$pin eq "SCD" ? "scan" : "register"}]
      }
      if {[is_delay $load] || [string match sg13g2_buf_* [$master getName]]} {
        set next $load
      }
    }
    if {$next eq ""} {
      return other
    }
    set inst $next
  }
  return other
}

# A pixel capture register: its D pin is reached from a pixel input pad
# (pix_d or pix_valid) through buffers and delay cells alone.
proc is_capture {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set start [$driver getName]
    if {[is_delay $driver] || [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set start [chain_start $driver]
    }
    return [expr {[string match {g_pix_d*} $start] || [string match {u_pad_pix_valid*} $start]}]
  }
  return 0
}

set counts [dict create sram 0 pixel 0 capture 0 scan 0 register 0 other 0]
set total 0
foreach inst [$block getInsts] {
  if {![is_delay $inst]} {
    continue
  }
  incr total
  set start [chain_start $inst]
  if {[string match {g_pix_d*} $start]} {
    dict incr counts pixel
  } elseif {[is_capture $start]} {
    dict incr counts capture
  } else {
    dict incr counts [chain_end $inst]
  }
}
puts "Delay and hold buffer cells of $::env(HOLD_DB): $total"
dict for {cause count} $counts {
  puts [format "  %-9s %5d" $cause $count]
}
