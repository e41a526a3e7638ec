# Error-bound change: the patched cones copied into the frozen database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_bound_in.odb 5_bound_in.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc bound_log {message} {
  utl::info FLW 980 $message
}

source $::env(FLOW_SCRIPTS)/bound_common.tcl

proc is_scan_flop {inst} {
  return [string match sg13g2_sdfrbpq_* [master_of $inst]]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net at the top of a buffer chain
proc buffer_root {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# Unit of a cell: its lane, or the shared logic
proc unit_of {name} {
  if {[regexp {^(u_core\.(g_lane[0-9]+\.)?u_lane[0-9]+)/} $name -> lane]} {
    return $lane
  }
  return shared
}

# Fillers out; they come back after routing
source $::env(FLOW_SCRIPTS)/bound_fillers.tcl
bound_save_fillers $::env(RESULTS_DIR)/5_bound_fillers.txt
set frozen_cells [dict create]
foreach inst [$block getInsts] {
  dict set frozen_cells [$inst getName] 1
}

# Cone file of bound_cones.tcl
set cone_cells {}
set cone_endpoints {}
proc bound_cell {name master kind pins} {
  lappend ::cone_cells [list $name $master $kind $pins]
}
proc bound_endpoint {macro pin reference} {
  lappend ::cone_endpoints [list $macro $pin $reference]
}
source $::env(RESULTS_DIR)/5_bound_cones.tcl

# Registers keep the names of the patched synthesis. Logic cells, numbered
# nets and nets whose name the frozen database already has take a prefix
# (_123_ becomes bound_123). Cells and nets share one name space in the
# netlist, so a new name must not meet a frozen name of either kind.
proc fresh_name {name} {
  regexp {^(.*/)?([^/]*)$} $name -> path leaf
  regsub {^_([0-9]+)_$} $leaf {\1} leaf
  return ${path}bound_$leaf
}

proc is_taken {name} {
  global block
  return [expr {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"}]
}

set new_nets [dict create]
proc cone_net {reference} {
  global block new_nets
  lassign $reference kind name pin
  if {$kind eq "frozen"} {
    return [[[$block findInst $name] findITerm $pin] getNet]
  }
  if {![dict exists $new_nets $name]} {
    set net_name $name
    if {[regexp {(^|/)_[0-9]+_$} $name] || [is_taken $name]} {
      set net_name [fresh_name $name]
    }
    if {[is_taken $net_name]} {
      error "bound: the net name $net_name is taken"
    }
    dict set new_nets $name [odb::dbNet_create $block $net_name]
  }
  return [dict get $new_nets $name]
}

# Cells of the cones
# Registers become scan flops at once, as every flop of the frozen chip did
# after floorplanning.
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set new_registers {}
set new_logic {}
set register_roots [dict create]
foreach cell $cone_cells {
  lassign $cell name master kind pins
  set cell_name [expr {$kind eq "register" ? $name : [fresh_name $name]}]
  if {[is_taken $cell_name]} {
    error "bound: the cell name $cell_name is taken"
  }
  if {$kind eq "register"} {
    set inst [odb::dbInst_create $block $scan_master $cell_name]
    lappend new_registers $inst
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] $cell_name]
    lappend new_logic $inst
  }
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "root"} {
      dict set register_roots [$inst getName] $pin [lrange $reference 1 end]
    } else {
      [$inst findITerm $pin] connect [cone_net $reference]
    }
  }
}
bound_log "[llength $new_logic] logic cells and [llength $new_registers] registers copied, [dict size $new_nets] new nets."

# Error line data pins
# The clamp's output takes the place of the hold register's output at the
# first frozen cell on the way to each pin, so that the hold delay cells in
# front of the macro stay as they are. Where such a cell also feeds another
# pin (a scan input, in this database), that pin moves up to the hold
# register's own net, which carries the same value.
set changed_nets [dict create]
set moved_loads 0
foreach endpoint $cone_endpoints {
  lassign $endpoint macro pin reference
  set head [[$block findInst $macro] findITerm $pin]
  set chain {}
  set net [$head getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "bound: $macro/$pin has no driver"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      break
    }
    lappend chain $net
    set head [$inst findITerm A]
    set net [$head getNet]
  }
  if {![string match *hold_data* [$inst getName]]} {
    error "bound: $macro/$pin is driven by [$inst getName], not by a hold register"
  }
  set root $net
  foreach chain_net $chain {
    foreach iterm [$chain_net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isOutputSignal] || [string match A_DIN* [[$iterm getMTerm] getName]]
          || ([is_buffer $cell] && [[$cell findITerm X] getNet] in $chain)} {
        continue
      }
      $iterm disconnect
      $iterm connect $root
      incr moved_loads
      dict set changed_nets [$chain_net getName] $chain_net
    }
  }
  $head disconnect
  $head connect [cone_net $reference]
  dict set changed_nets [$root getName] $root
}
bound_log "[llength $cone_endpoints] error line data pins behind the clamp, $moved_loads other loads moved to the hold registers."

# Frozen nets over the fanout limit
# A frozen net that the cones load beyond the limit of 8 gets one new buffer
# that takes over the new loads, because repair may not touch the frozen net
# itself (a trial left 24 of E's hold register outputs at a fanout of 26).
set split_buffers {}
set new_net_names [dict create]
dict for {reference net} $new_nets {
  dict set new_net_names [$net getName] 1
}
set frozen_inputs [dict create]
foreach inst $new_logic {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && ![dict exists $new_net_names [$net getName]]} {
      dict lappend frozen_inputs [$net getName] $iterm
    }
  }
}
dict for {name iterms} $frozen_inputs {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [master_of [$iterm getInst]]]} {
      incr loads
    }
  }
  if {$loads <= 8} {
    continue
  }
  set driver [driver_of $net]
  set unit [expr {$driver eq "NULL" ? "" : [unit_of [[$driver getInst] getName]]}]
  set split_name [expr {$unit eq "shared" || $unit eq "" ? "" : "$unit/"}]bound_split_[llength $split_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $split_name]
  set split_net [odb::dbNet_create $block ${split_name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $split_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $split_net
  }
  dict set changed_nets $name $net
  lappend split_buffers $buffer
  lappend new_logic $buffer
}
bound_log "[llength $split_buffers] frozen nets over the fanout limit split by a new buffer."

# Placement of the cones
# Each new cell goes to the mean of the nets it is on, a net's place being
# the mean of its frozen driver (or, without one, its frozen loads) and its
# new cells. A few dozen rounds settle it. The bound's own nets, which run
# from the shared logic to every lane, pull no cell, so that each lane's
# copy stays among its clamps.
set new_cells [concat $new_logic $new_registers]
set position [dict create]
set cell_nets [dict create]
set net_anchor [dict create]
set net_cells [dict create]
set unit_anchor [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict lappend net_cells [$net getName] [$inst getName]
    dict lappend cell_nets [$inst getName] [$net getName]
  }
}
dict for {name cells} $net_cells {
  set net [$block findNet $name]
  set units [lsort -unique [lmap cell $cells { unit_of $cell }]]
  if {[llength $units] > 1} {
    dict set net_cells $name {}
    continue
  }
  set anchors {}
  set driver [driver_of $net]
  if {$driver ne "NULL" && [dict exists $frozen_cells [[$driver getInst] getName]]} {
    set anchors [list [center_of [$driver getInst]]]
  } else {
    foreach iterm [$net getITerms] {
      if {[dict exists $frozen_cells [[$iterm getInst] getName]]} {
        lappend anchors [center_of [$iterm getInst]]
      }
    }
  }
  dict set net_anchor $name $anchors
  foreach anchor $anchors {
    dict lappend unit_anchor [lindex $units 0] $anchor
  }
}
proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
dict for {unit anchors} $unit_anchor {
  dict set unit_center $unit [mean_point $anchors]
}
foreach inst $new_cells {
  dict set position [$inst getName] [dict get $unit_center [unit_of [$inst getName]]]
}
for {set round 0} {$round < 40} {incr round} {
  set net_place [dict create]
  dict for {name anchors} $net_anchor {
    set points $anchors
    foreach cell [dict get $net_cells $name] {
      lappend points [dict get $position $cell]
    }
    dict set net_place $name [mean_point $points]
  }
  foreach inst $new_cells {
    set name [$inst getName]
    set points {}
    foreach net [dict get $cell_nets $name] {
      if {[dict exists $net_place $net]} {
        lappend points [dict get $net_place $net]
      }
    }
    if {[llength $points] > 0} {
      dict set position $name [mean_point $points]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Taps on frozen trees
# A new pin joins the nearest net of the tree that has room for it under the
# fanout limit of 8. Clock taps come only from leaves that reach the core_clk
# pad through buffers alone and clock registers alone, which keeps the new
# flops off the gated branches and off the early SRAM branch.
set fanout_limit 8
proc tree_nets {pin root test} {
  global block
  set nets [dict create]
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![is_scan_flop $inst] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $nets [$net getName]] || [buffer_root $net] ne $root} {
      continue
    }
    if {$test ne "" && ![{*}$test $net]} {
      continue
    }
    set points {}
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        lappend points [center_of [$load getInst]]
      }
    }
    dict set nets [$net getName] [list $net [mean_point $points]]
  }
  return $nets
}

proc is_register_leaf {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]
        && !([is_scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK")} {
      return 0
    }
  }
  return 1
}

proc tap {nets iterm unit} {
  global fanout_limit
  lassign [center_of [$iterm getInst]] x y
  set best ""
  set best_distance -1
  dict for {name entry} $nets {
    lassign $entry net place
    if {[llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    # a tap of the cell's own unit wins over a nearer one of another unit
    set loads [lmap load [$net getITerms] { [$load getInst] getName }]
    if {$unit ne "" && [lsearch -glob $loads "${unit}*"] < 0} {
      set distance [expr {$distance + 1e9}]
    }
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "bound: no tap with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  dict set ::changed_nets [$best getName] $best
  return $best
}

proc unit_prefix {name} {
  set unit [unit_of $name]
  if {$unit eq "shared"} {
    regexp {^(u_core\.u_[a-z_]+)\.} $name -> unit
  }
  return $unit
}

# Clocks
# The tree's leaves are full at the fanout limit of 8, so the new flops get
# leaf buffers of their own, at most eight flops each. Each new buffer joins
# a parent net of the ungated register leaves (the nets that drive their leaf
# buffers) that has room, so that the new flops sit as deep in the tree as
# the frozen registers. Where no parent has room, the level above is used.
set clock_pad [$block findInst [lindex [dict get $register_roots [[lindex $new_registers 0] getName] CLK] 0]]
set clock_root [[$clock_pad findITerm p2c] getNet]
set clock_leaves [tree_nets CLK $clock_root is_register_leaf]
bound_log "[dict size $clock_leaves] ungated core_clk leaves that clock registers alone."
foreach inst $new_registers {
  lassign [dict get $register_roots [$inst getName] CLK] root_cell root_pin
  if {[[[$block findInst $root_cell] findITerm $root_pin] getNet] ne $clock_root} {
    error "bound: [$inst getName] is not clocked by the core_clk pad in the patched synthesis"
  }
}

proc parent_nets {nets} {
  set parents [dict create]
  dict for {name entry} $nets {
    set driver [driver_of [lindex $entry 0]]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL" || [dict exists $parents [$parent getName]]} {
      continue
    }
    set points {}
    foreach load [$parent getITerms] {
      if {![$load isOutputSignal]} {
        lappend points [center_of [$load getInst]]
      }
    }
    dict set parents [$parent getName] [list $parent [mean_point $points] [master_of [$driver getInst]]]
  }
  return $parents
}

proc room_of {nets} {
  global fanout_limit
  set room 0
  dict for {name entry} $nets {
    incr room [expr {max(0, $fanout_limit + 1 - [llength [[lindex $entry 0] getITerms]])}]
  }
  return $room
}

set clock_groups [dict create]
foreach inst $new_registers {
  dict lappend clock_groups [unit_prefix [$inst getName]] $inst
}
set buffer_count 0
dict for {unit flops} $clock_groups {
  incr buffer_count [expr {([llength $flops] + $fanout_limit - 1) / $fanout_limit}]
}
# A parent net that clocks a register or a clock gate itself is left alone:
# a new leaf buffer and its wire on it slow that register's clock edge (a
# run's sign-off: u_core.u_distributor.g_issue[2].value_copy[3]_reg on
# clknet_5_3_0_core_clk_in_regs at 174.84 ps against 150 at typical).
proc clocks_register {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
      return 1
    }
  }
  return 0
}
# A balance buffer (sg13g2_buf_2) drives one load, and a leaf buffer on its
# net would slow the branch that it pads.
proc quiet_parents {parents} {
  dict for {name entry} $parents {
    set driver [driver_of [lindex $entry 0]]
    if {[clocks_register [lindex $entry 0]] ||
        ($driver ne "NULL" && [master_of [$driver getInst]] eq "sg13g2_buf_2")} {
      set parents [dict remove $parents $name]
    }
  }
  return $parents
}
set all_parents [parent_nets $clock_leaves]
set clock_parents [quiet_parents $all_parents]
set level 1
while {[room_of $clock_parents] < $buffer_count} {
  if {[dict size $all_parents] == 0 || $level > 4} {
    error "bound: no room in the core_clk tree for $buffer_count leaf buffers"
  }
  set all_parents [dict merge $all_parents [parent_nets $all_parents]]
  set clock_parents [quiet_parents $all_parents]
  incr level
}
bound_log "[dict size $clock_parents] parent nets up to level $level with room for [room_of $clock_parents] leaf buffers."

set clock_buffers {}
dict for {unit flops} $clock_groups {
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [center_of $a] 0] - [lindex [center_of $b] 0]}
  }}} $flops]
  set chunks [expr {([llength $flops] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $flops] + $chunks - 1) / $chunks}]
  for {set index 0} {$index < $chunks} {incr index} {
    set chunk [lrange $flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set name [fresh_name ${unit}/clock_$index]
    if {$unit eq "u_core.u_parser"} {
      set name u_core.u_parser.bound_clock_$index
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach flop $chunk {
      [$flop findITerm CLK] connect $net
    }
    set center [mean_point [lmap flop $chunk { center_of $flop }]]

    # nearest parent with room, and its leaf buffers' master
    lassign $center x y
    set best ""
    set best_distance -1
    dict for {parent_name entry} $clock_parents {
      lassign $entry parent place master
      if {[llength [$parent getITerms]] > $fanout_limit} {
        continue
      }
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $entry
        set best_distance $distance
      }
    }
    lassign $best parent place master
    set buffer [odb::dbInst_create $block [$db findMaster $master] ${name}_buffer]
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $parent
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    dict set changed_nets [$parent getName] $parent
    lappend clock_buffers $buffer
    bound_log "clock: [llength $chunk] flops of $unit on [$buffer getName] ($master) from [$parent getName]."
  }
}

# Resets
# A register reset in the patched synthesis joins the reset tree of its
# unit's frozen registers, and each reset-free copy gets a tie of its own,
# as the frozen flow gives every tie load.
set tie_master [$db findMaster sg13g2_tiehi]
set ties {}
set reset_trees [dict create]
foreach inst $new_registers {
  set root [dict get $register_roots [$inst getName] RESET_B]
  if {$root eq "const1"} {
    set tie [odb::dbInst_create $block $tie_master [$inst getName]_tie]
    set tie_net [odb::dbNet_create $block [$inst getName]_reset_n]
    [$tie findITerm L_HI] connect $tie_net
    [$inst findITerm RESET_B] connect $tie_net
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    lappend ties $tie
    continue
  }
  if {[lindex $root 0] eq "twin"} {
    set twin [$block findInst [lindex $root 1]]
    set root_net [buffer_root [[$twin findITerm RESET_B] getNet]]
  } else {
    set root_net [[[$block findInst [lindex $root 0]] findITerm [lindex $root 1]] getNet]
  }
  if {![dict exists $reset_trees [$root_net getName]]} {
    dict set reset_trees [$root_net getName] [tree_nets RESET_B $root_net ""]
  }
  tap [dict get $reset_trees [$root_net getName]] [$inst findITerm RESET_B] [unit_prefix [$inst getName]]
}
bound_log "[llength $ties] reset ties added."

# Scan enable
# Each unit's new flops take scan_en from one new buffer, which taps the
# frozen scan_en tree, so that no frozen scan_en net gains more than one load.
set groups [dict create]
foreach inst $new_registers {
  dict lappend groups [unit_prefix [$inst getName]] $inst
}
set first_flop [lindex [lmap inst [$block getInsts] {
  expr {[is_scan_flop $inst] && [dict exists $frozen_cells [$inst getName]] ? $inst : [continue]}
}] 0]
set scan_enable_root [buffer_root [[$first_flop findITerm SCE] getNet]]
set scan_enable_nets [tree_nets SCE $scan_enable_root ""]
set buffer_master [$db findMaster sg13g2_buf_1]
set scan_buffers {}
dict for {unit flops} $groups {
  set name [fresh_name ${unit}/scan]
  if {$unit eq "u_core.u_parser"} {
    set name u_core.u_parser.bound_scan
  }
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block ${name}_enable]
  [$buffer findITerm X] connect $net
  foreach flop $flops {
    [$flop findITerm SCE] connect $net
  }
  $buffer setLocation {*}[[lindex $flops 0] getLocation]
  $buffer setPlacementStatus PLACED
  tap $scan_enable_nets [$buffer findITerm A] $unit
  lappend scan_buffers $buffer
}

# Scan chains
# Each unit's flops go into one link of a chain whose two ends are core_clk
# flops, so that the chain stays on one tree and needs no lockup latch. The
# link is the one nearest to the group, and the group runs in nearest-
# neighbour order from the link's first flop.
proc scan_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {$master eq "sg13g2_IOPadIn" || [string match sg13g2_mux2_* $master]} {
      return [$net getName]
    }
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set links {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || ![dict exists $frozen_cells [$inst getName]]} {
    continue
  }
  set scan_in [$inst findITerm SCD]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [driver_of [buffer_root $net]]
  if {$driver eq "NULL" || ![is_scan_flop [$driver getInst]]
      || [scan_root $inst] ne [$clock_root getName] || [scan_root [$driver getInst]] ne [$clock_root getName]} {
    continue
  }
  lappend links [list [$driver getInst] $inst]
}
bound_log "[llength $links] chain links between two core_clk flops."

set used_links {}
dict for {unit flops} $groups {
  set center [mean_point [lmap flop $flops { center_of $flop }]]
  set best ""
  set best_distance -1
  foreach link $links {
    if {$link in $used_links} {
      continue
    }
    lassign $link from to
    lassign [center_of $from] x1 y1
    lassign [center_of $to] x2 y2
    lassign $center x y
    set distance [expr {abs($x1 - $x) + abs($y1 - $y) + abs($x2 - $x) + abs($y2 - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $link
      set best_distance $distance
    }
  }
  lappend used_links $best
  lassign $best from to

  set scan_in [$to findITerm SCD]
  set net [$scan_in getNet]
  $scan_in disconnect
  dict set changed_nets [$net getName] $net
  lassign [center_of $from] x y
  set remaining $flops
  while {[llength $remaining] > 0} {
    set index 0
    set nearest 0
    set nearest_distance -1
    foreach flop $remaining {
      lassign [center_of $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    set flop [lindex $remaining $nearest]
    set remaining [lreplace $remaining $nearest $nearest]
    [$flop findITerm SCD] connect $net
    set net [[$flop findITerm Q] getNet]
    lassign [center_of $flop] x y
  }
  $scan_in connect $net
  bound_log "scan: [llength $flops] flops of $unit between [$from getName] and [$to getName]."
}

# Legalisation
# Only the new cells move: every frozen cell is locked while the detailed
# placer runs.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
bound_pad_unlocked $::env(BOUND_PADDING)
detailed_placement
# The mean of the nets puts a unit's cells in one heap, which the detailed
# placer spreads without regard to their nets, so that cells of one chain can
# end up far apart. The detailed placer's improvement (swaps and moves of
# the unlocked cells) then shortens their nets: on a trial's edit it took the
# change's nets from 232,944 to 182,865 um of half-perimeter and the worst
# estimated slack to E's data pins from -0.012 to +1.343 ns at slow.
improve_placement
bound_pad_unlocked 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added [concat $new_cells $ties $scan_buffers $clock_buffers]
set displacement 0.0
set largest 0.0
foreach inst $added {
  set name [$inst getName]
  if {![dict exists $position $name]} {
    continue
  }
  lassign [dict get $position $name] x y
  lassign [center_of $inst] cx cy
  set moved [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
  set displacement [expr {$displacement + $moved}]
  set largest [expr {max($largest, $moved)}]
}
bound_log [format "%d cells added; legalisation moved them %.1f um on average, %.1f um at most." \
  [llength $added] [expr {$displacement / [llength $new_cells]}] $largest]

# Wires of changed nets
# Every net with a new or moved pin loses its wires, so that the router
# connects it afresh.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set rewired 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
bound_log "[dict size $changed_nets] nets changed, wires removed from $rewired."

set out [open $::env(RESULTS_DIR)/5_bound_new_cells.txt w]
foreach inst $added {
  puts $out [$inst getName]
}
close $out
orfs_write_db $::env(RESULTS_DIR)/5_bound_edit.odb
