# Cones of the error-bound change, taken from the patched synthesis

# The patched netlist is linked flat, so that its names take the frozen
# database's form, and the frozen database is read into a second database
# for the name look-ups.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(RESULTS_DIR)/5_bound_in.odb
set frozen [[$frozen_db getChip] getBlock]

source $::env(FLOW_SCRIPTS)/bound_common.tcl

proc is_register {inst} {
  return [regexp {^sg13g2_(s?dfrbp|dl[lh])} [master_of $inst]]
}

# A cone ends at every cell that holds state or is not plain logic
proc is_boundary {inst} {
  set master [master_of $inst]
  return [expr {[is_register $inst] || [regexp {^(RM_IHPSG13|sg13g2_IOPad|sg13g2_s?lgcp)} $master]}]
}

# Root of a signal, past buffers and delay cells: const0, const1 or the
# driving cell and pin
proc signal_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    switch -glob -- [master_of $inst] {
      sg13g2_tielo* { return const0 }
      sg13g2_tiehi* { return const1 }
    }
    if {![is_buffer $inst]} {
      return [list [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return undriven
}

# Changed endpoints
# The change bounds the data at the error line's macro pins. A data pin whose
# root is the same in both designs (the tied top bits) is left as it is.
set endpoints {}
foreach inst [$block getInsts] {
  if {![string match */u_sram_e.u_macro [$inst getName]]} {
    continue
  }
  set frozen_macro [$frozen findInst [$inst getName]]
  if {$frozen_macro eq "NULL"} {
    error "bound: [$inst getName] is not in the frozen database"
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match A_DIN* $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[signal_root $iterm] ne [signal_root [$frozen_macro findITerm $pin]]} {
      lappend endpoints $iterm
    }
  }
}

# Frozen driver of a patched cell's output: the cell of the same name, or for
# a register that synthesis named after its net alone, the register that
# drives the net of that name. Numbered names (_123_) of the two syntheses
# never match. A register with neither is new.
proc frozen_driver {driver} {
  global frozen
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  set frozen_inst [$frozen findInst [$inst getName]]
  if {$frozen_inst ne "NULL"} {
    set iterm [$frozen_inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "bound: [$inst getName]/$pin has no net in the frozen database"
    }
    return [list [$inst getName] $pin]
  }
  if {![is_register $inst]} {
    error "bound: the cone input [$inst getName] ([master_of $inst]) is not in the frozen database"
  }
  set name [[$driver getNet] getName]
  set net [$frozen findNet $name]
  if {$net ne "NULL" && ![regexp {(^|/)_[0-9]+_$} $name]} {
    set frozen_iterm [driver_of $net]
    if {$frozen_iterm ne "NULL" && [is_register [$frozen_iterm getInst]]} {
      puts "bound: [$inst getName] is [[$frozen_iterm getInst] getName] by its net $name"
      return [list [[$frozen_iterm getInst] getName] [[$frozen_iterm getMTerm] getName]]
    }
  }
  return {}
}

# Backward walk from the macro pins over plain logic and new registers
set cone [dict create]
set registers [dict create]
set boundary [dict create]
set pending [lmap iterm $endpoints { $iterm getNet }]
set visited [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "bound: net [$net getName] in a cone has no driver"
  }
  set inst [$driver getInst]
  if {[is_boundary $inst]} {
    set frozen_pin [frozen_driver $driver]
    if {[llength $frozen_pin] > 0} {
      dict set boundary [$net getName] $frozen_pin
      continue
    }
    dict set registers [$inst getName] $inst
    lappend pending [[$inst findITerm D] getNet]
    continue
  }
  dict set cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
puts "bound: [dict size $registers] new registers, [llength $endpoints] changed macro pins"

# Net references: a net driven by a copied cell or a new register is new;
# any other net is the frozen net on its driver's pin.
set new_cells [dict merge $cone $registers]
proc net_reference {net} {
  global boundary
  if {[dict exists $boundary [$net getName]]} {
    return [list frozen {*}[dict get $boundary [$net getName]]]
  }
  return [list new [$net getName]]
}

# A clock or reset whose root is not in the frozen database is named by a
# frozen register of the same unit on the same root.
set register_pins [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst] && [$frozen findInst [$inst getName]] ne "NULL"} {
    foreach pin {CLK RESET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        dict lappend register_pins [list $pin [signal_root $iterm]] [$inst getName]
      }
    }
  }
}
proc register_root {iterm} {
  global frozen register_pins
  set pin [[$iterm getMTerm] getName]
  set root [signal_root $iterm]
  if {[llength $root] == 1 || [$frozen findInst [lindex $root 0]] ne "NULL"} {
    return [list root {*}$root]
  }
  set name [[$iterm getInst] getName]
  set unit [string range $name 0 [string last . $name]]
  set twins [dict get $register_pins [list $pin $root]]
  set twin [lsearch -inline -glob $twins "${unit}*"]
  if {$twin eq ""} {
    set twin [lindex $twins 0]
  }
  return [list root twin $twin]
}

# Cone file
set out [open $::env(RESULTS_DIR)/5_bound_cones.tcl w]
dict for {name inst} $new_cells {
  set kind [expr {[is_register $inst] ? "register" : "logic"}]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$kind eq "register" && $pin in {CLK RESET_B}} {
      lappend pins $pin [register_root $iterm]
    } else {
      lappend pins $pin [net_reference $net]
    }
  }
  puts $out [list bound_cell $name [master_of $inst] $kind $pins]
}
foreach iterm $endpoints {
  puts $out [list bound_endpoint [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [net_reference [$iterm getNet]]]
}
close $out

puts "bound: [dict size $new_cells] cells to copy ([dict size $cone] logic,\
  [dict size $registers] registers), [dict size $boundary] frozen cone inputs"
