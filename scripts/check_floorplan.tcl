# Floorplan and scan targets, checked on the placed design (openroad -exit -no_init)

# Inputs
# CHECK_ODB and CHECK_CONFIG replace the placed database and the flow
# configuration, and CHECK_FROZEN_ODB adds a comparison with the frozen chip.
# Any failed item, and any error on the way, ends in a non-zero exit.
set results build/flow/results/ihp-sg13g2/woodchuck/base
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_place.odb"}]
set start_file "$results/2_floorplan.odb"
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]

set failures 0
proc report {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# Flow settings
proc read_settings {path} {
  set settings [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[:?+]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $file
  return $settings
}

proc setting {key} {
  global settings config_file
  if {![dict exists $settings $key]} {
    error "$key is not set in $config_file"
  }
  return [dict get $settings $key]
}

set settings [read_settings $config_file]
set keepout_size [setting KEEPOUT_SIZE]
set planned_utilization 53.0
set utilization_band 2.0
set min_macro_gap 5.0
set min_keepout_clearance 5.0

# Starting utilization, from the floorplan database
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_file
set block [[$start_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] || [$master getType] == "BLOCK"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
report [expr {abs($utilization - $planned_utilization) <= $utilization_band}] utilization \
  [format "%.1f%% of the core at the start (cells and macros %.0f um2 over %.0f um2), planned %.0f%%" \
    $utilization $cell_area $core_area $planned_utilization]
odb::dbDatabase_destroy $start_db

# Placed design
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

# A DEF fragment in CHECK_CASE moves the macros that its COMPONENTS name, so
# that the check can be seen to fail on a known bad placement.
if {[info exists ::env(CHECK_CASE)]} {
  set file [open $::env(CHECK_CASE)]
  set text [read $file]
  close $file
  set count 0
  foreach {-> name master status x y orient} [regexp -all -inline -- \
      {-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;} $text] {
    # Macros are matched by master and lane, as the flow finds them.
    if {![regexp {u_lane(\d+)} $name -> lane]} {
      error "$::env(CHECK_CASE): component $name names no lane"
    }
    set found 0
    foreach inst [$block getInsts] {
      if {[regexp "u_lane$lane\\M" [$inst getName]] && [[$inst getMaster] getName] == $master} {
        set def_orient [dict create N R0 S R180 FN MY FS MX W R90 E R270 FW MX90 FE MY90]
        $inst setPlacementStatus PLACED
        $inst setOrient [dict get $def_orient $orient]
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr found
      }
    }
    if {$found != 1} {
      error "$::env(CHECK_CASE): component $name matches $found instances"
    }
    incr count
  }
  if {$count == 0} {
    error "$::env(CHECK_CASE) holds no component placement"
  }
  puts "Case $::env(CHECK_CASE): $count components moved"
}

# Square core
set width [um [$core dx]]
set height [um [$core dy]]
report [expr {abs($width - $height) < 0.01}] square_core [format "core %.2f x %.2f um" $width $height]

# Keep-out
set size [expr {round($keepout_size * $dbu)}]
set keepout [odb::Rect]
$keepout init [expr {[$core xMax] - $size}] [$core yMin] [$core xMax] [expr {[$core yMin] + $size}]
set keepout_text [format "core x %.0f to %.0f, y 0 to %.0f um" \
  [um [expr {[$keepout xMin] - [$core xMin]}]] [um [$core dx]] $keepout_size]

proc overlaps {box rect} {
  return [expr {[$box xMin] < [$rect xMax] && [$box xMax] > [$rect xMin] &&
                [$box yMin] < [$rect yMax] && [$box yMax] > [$rect yMin]}]
}

proc covers {box rect} {
  return [expr {[$box xMin] <= [$rect xMin] && [$box xMax] >= [$rect xMax] &&
                [$box yMin] <= [$rect yMin] && [$box yMax] >= [$rect yMax]}]
}

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout]} {
    lappend intruders [$inst getName]
  }
}
report [expr {[llength $intruders] == 0}] keepout_cells \
  "[llength $intruders] instances in the keep-out ($keepout_text) [lrange $intruders 0 4]"

set rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout]} {
    incr rows
  }
}
report [expr {$rows == 0}] keepout_rows "$rows rows reach into the keep-out"

set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] $keepout]} {
    set hard 1
  }
}
report $hard keepout_placement_blockage "hard placement blockage over the keep-out: [expr {$hard ? {present} : {missing}}]"

set low_layers {Metal1 Metal2 Metal3 Metal4}
set missing {}
foreach layer $low_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] == $layer && [covers $box $keepout]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend missing $layer
  }
}
report [expr {[llength $missing] == 0}] keepout_routing_blockage \
  "routing obstructions missing on: [expr {[llength $missing] ? $missing : {none}}]"

# Segments of a routed wire, from its encoding: {layer x0 y0 x1 y1} for each
# run between two points, for each via on both of its layers, and for each
# patch at the point that it follows.
# Opcodes of dbWireDecoder: 0 path, 1 junction, 2 short, 3 virtual wire,
# 4 point, 5 point with extension, 6 and 7 vias, 8 rectangle, 9 and 10
# terminals, 11 rule, 12 end.
proc wire_segments {wire} {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    switch -- $op {
      0 - 1 - 2 - 3 {
        set last {}
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        set layer [[$decoder getLayer] getName]
        if {[llength $last]} {
          lassign $last x0 y0
          lassign $point x1 y1
          lappend segments [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                                        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        } else {
          lassign $point x1 y1
          lappend segments [list $layer $x1 $y1 $x1 $y1]
        }
        set last $point
      }
      6 - 7 {
        set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        if {[llength $last]} {
          lassign $last x y
          foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
            lappend segments [list $layer $x $y $x $y]
          }
        }
      }
      8 {
        # A patch beside the last point; its few nanometres are taken as
        # the point itself.
        if {[llength $last]} {
          lassign $last x y
          lappend segments [list [[$decoder getLayer] getName] $x $y $x $y]
        }
      }
    }
  }
  return $segments
}

proc box_layer {box} {
  if {[$box isVia]} {
    set via [$box getBlockVia]
    if {$via == "NULL"} {
      set via [$box getTechVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [[$box getTechLayer] getName]
}

set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $keepout]} {
        foreach layer [box_layer $box] {
          if {$layer in $low_layers} {
            incr shapes
          }
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    foreach segment [wire_segments $wire] {
      lassign $segment layer x0 y0 x1 y1
      set rect [odb::Rect]
      $rect init $x0 $y0 $x1 $y1
      if {$layer in $low_layers && [overlaps $rect $keepout]} {
        incr shapes
      }
    }
  }
}
report [expr {$shapes == 0}] keepout_metal "$shapes Metal1 to Metal4 shapes in the keep-out"

# Pads
proc pad_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    return ""
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc side_of {inst} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [dict create \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -real $distances] 0]
}

proc bits {bus first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$bus\[$i\]"
  }
  return $names
}

set expected [dict create]
foreach port [concat pix_clk pix_valid [bits pix_d 16 31]] {
  dict set expected $port north
}
foreach port [bits pix_d 0 15] {
  dict set expected $port west
}
foreach port [concat [bits drop_d 0 15] drop_valid drop_clk] {
  dict set expected $port east
}
foreach port {host_pause host_error core_clk rst_n scan_en test_mode head_clk head_ready} {
  dict set expected $port south
}

set wrong {}
dict for {port side} $expected {
  set pad [pad_of_port $port]
  if {$pad == ""} {
    lappend wrong "$port (no pad)"
  } elseif {[side_of $pad] != $side} {
    lappend wrong "$port ([side_of $pad], not $side)"
  }
}
report [expr {[llength $wrong] == 0}] pad_sides \
  "[expr {[dict size $expected] - [llength $wrong]}] of [dict size $expected] signal pads on their sides [lrange $wrong 0 5]"

set per_side [dict create north {} south {} east {} west {}]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match PAD* $type] && $type != "PAD_SPACER"} {
    dict lappend per_side [side_of $inst] $inst
  }
}
set counts {}
dict for {side pads} $per_side {
  lappend counts "$side [llength $pads]"
}
report [expr {[lsort -unique [lmap {side pads} $per_side {llength $pads}]] == 20}] pads_per_side [join $counts ", "]

proc along {inst} {
  set box [$inst getBBox]
  if {[side_of $inst] in {north south}} {
    return [$box xMin]
  }
  return [$box yMin]
}

set north_pads [lsort -command {apply {{a b} {expr {[along $a] - [along $b]}}}} [dict get $per_side north]]
set west_pads [lsort -command {apply {{a b} {expr {[along $a] - [along $b]}}}} [dict get $per_side west]]
set east_pads [lsort -command {apply {{a b} {expr {[along $a] - [along $b]}}}} [dict get $per_side east]]
set corner_ok [expr {[lindex $north_pads 0] == [pad_of_port pix_clk] &&
                     [lindex $west_pads end] == [pad_of_port {pix_d[15]}]}]
report $corner_ok pad_corner "pix_clk in the first north slot and pix_d\[15\] in the top west slot"

set keepout_top [um [$keepout yMax]]
set low [lmap inst [lrange $east_pads 0 1] {[$inst getMaster] getName}]
set outputs [lrange $east_pads 2 end]
set lowest_output [expr {[llength $outputs] ? [um [[[lindex $outputs 0] getBBox] yMin]] : 0.0}]
set middle [lsearch $outputs [pad_of_port drop_clk]]
report [expr {[lsort $low] == {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} && $lowest_output >= $keepout_top &&
              $middle in {8 9}}] east_outputs \
  [format "lowest east pads %s, outputs from die y %.1f um (keep-out top %.1f um), drop_clk at output %d" \
    $low $lowest_output $keepout_top $middle]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    lappend macros $inst
  }
}
report [expr {[llength $macros] == 12}] macro_count "[llength $macros] SRAM macros"

set kinds [dict create \
  RM_IHPSG13_1P_512x64_c2_bm_bist E RM_IHPSG13_1P_256x64_c2_bm_bist T RM_IHPSG13_1P_256x32_c2_bm_bist D]
set by_lane [dict create]
foreach inst $macros {
  if {[regexp {u_lane(\d+)} [$inst getName] -> lane] && [dict exists $kinds [[$inst getMaster] getName]]} {
    dict set by_lane $lane [dict get $kinds [[$inst getMaster] getName]] $inst
  }
}

# Pins are on the south edge in R0. A macro faces its lane's strip when its
# pins point at the other side of the lane: E and T towards D, D towards E.
set misfaced {}
dict for {lane parts} $by_lane {
  if {[dict size $parts] != 3} {
    lappend misfaced "lane $lane incomplete"
    continue
  }
  set e_box [[dict get $parts E] getBBox]
  set d_box [[dict get $parts D] getBBox]
  set d_below [expr {[$d_box yMax] <= [$e_box yMin]}]
  set facing [dict create E [expr {$d_below ? "R0" : "MX"}] T [expr {$d_below ? "R0" : "MX"}] \
    D [expr {$d_below ? "MX" : "R0"}]]
  dict for {kind inst} $parts {
    if {[$inst getOrient] != [dict get $facing $kind]} {
      lappend misfaced "$kind$lane [$inst getOrient]"
    }
  }
  set e_pins [expr {$d_below ? [$e_box yMin] : [$e_box yMax]}]
  set t_box [[dict get $parts T] getBBox]
  set t_pins [expr {$d_below ? [$t_box yMin] : [$t_box yMax]}]
  if {$e_pins != $t_pins} {
    lappend misfaced "E$lane and T$lane pin edges apart"
  }
}
report [expr {[dict size $by_lane] == 4 && [llength $misfaced] == 0}] macro_orientation \
  "[dict size $by_lane] lanes, pins towards the lane strip [expr {[llength $misfaced] ? $misfaced : {for every macro}}]"

proc gap {a b} {
  set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
  set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
  return [expr {max($dx, $dy)}]
}

set closest 1e9
set pair ""
foreach a $macros {
  foreach b $macros {
    if {[$a getId] < [$b getId]} {
      set distance [um [gap [$a getBBox] [$b getBBox]]]
      if {$distance < $closest} {
        set closest $distance
        set pair "[$a getName] [$b getName]"
      }
    }
  }
}
report [expr {$closest >= $min_macro_gap}] macro_spacing [format "closest pair %.2f um apart (%s)" $closest $pair]

set bad {}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set clearance [um [gap $box $keepout]]
  if {$clearance < 0.0} {
    lappend bad "[$inst getName] overlaps the keep-out"
  } elseif {$clearance < $min_keepout_clearance} {
    lappend bad [format "%s %.2f um from the keep-out" [$inst getName] $clearance]
  }
  if {![covers $core $box]} {
    lappend bad "[$inst getName] outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend bad "[$inst getName] off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    lappend bad "[$inst getName] [$inst getPlacementStatus]"
  }
}
report [expr {[llength $bad] == 0}] macro_placement [expr {[llength $bad] ? [join $bad ", "] : "fixed, on grid, inside the core and clear of the keep-out"}]

# Routing layers
set max_layer [setting MAX_ROUTING_LAYER]
set min_layer [setting MIN_ROUTING_LAYER]
set db_max [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
report [expr {$max_layer == "Metal5" && $min_layer == "Metal2" && $db_max == "Metal5"}] routing_layers \
  "configured $min_layer to $max_layer, database top routing layer $db_max"

# Signal layers
# Signals run on Metal1 to Metal5. A padded chip's ports lie on the kit's
# bond pads (bondpad_70x70, TopMetal2), so a port pin above Metal5 passes only
# where it lies inside a bond pad on its own net. CHECK_STRAY puts a
# known fault into the database first, so that the item is seen to fail:
# "port" moves the first port's pin off its bond pad, "wire" draws a
# TopMetal1 wire on that port's net.
set signal_top_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set first_bterm [lindex [$block getBTerms] 0]
if {[info exists ::env(CHECK_STRAY)]} {
  set stray_box [lindex [[lindex [$first_bterm getBPins] 0] getBoxes] 0]
  switch -- $::env(CHECK_STRAY) {
    port {
      set pin [lindex [$first_bterm getBPins] 0]
      $pin setPlacementStatus PLACED
      odb::dbBox_destroy $stray_box
      odb::dbBox_create $pin [$tech findLayer TopMetal2] 1270000 1270000 1280000 1280000
      puts "Case port: [$first_bterm getName] moved to 1270, 1270 um"
    }
    wire {
      set net [$first_bterm getNet]
      set wire [$net getWire]
      if {$wire == "NULL"} {
        set wire [odb::dbWire_create $net]
      }
      set encoder [odb::dbWireEncoder]
      $encoder begin $wire
      $encoder newPath [$tech findLayer TopMetal1] ROUTED
      $encoder addPoint 1270000 1270000
      $encoder addPoint 1290000 1270000
      $encoder end
      puts "Case wire: TopMetal1 wire on [$net getName]"
    }
    default {
      error "CHECK_STRAY is '$::env(CHECK_STRAY)', not port or wire"
    }
  }
}
set high_wires {}
set loose_ports {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    foreach segment [wire_segments $wire] {
      set layer [lindex $segment 0]
      if {$layer ni $signal_top_layers} {
        lappend high_wires "[$net getName] on $layer"
        break
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set bond_boxes {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70"} {
        set box [[$iterm getInst] getBBox]
        lappend bond_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $signal_top_layers} {
          continue
        }
        set covered 0
        foreach bond $bond_boxes {
          lassign $bond x0 y0 x1 y1
          if {[$box xMin] >= $x0 && [$box yMin] >= $y0 &&
              [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            set covered 1
          }
        }
        if {!$covered} {
          lappend loose_ports "[$bterm getName] on $layer off its bond pad"
        }
      }
    }
  }
}
report [expr {[llength $high_wires] == 0 && [llength $loose_ports] == 0}] signal_layers \
  "signal wires above Metal5: [expr {[llength $high_wires] ? [lrange $high_wires 0 4] : {none}}]; ports above Metal5 off a bond pad: [expr {[llength $loose_ports] ? [lrange $loose_ports 0 4] : {none}}]"

set strays [dict create]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set type [$box getWireShapeType]
      if {$type == "FOLLOWPIN" && $layer == "Metal1"} {
        continue
      }
      if {$type in {STRIPE RING} && $layer ni {TopMetal1 TopMetal2}} {
        dict incr strays "$layer $type"
      }
    }
  }
}
report [expr {[dict size $strays] == 0}] grid_layers \
  "supply straps and rings off TopMetal1 and TopMetal2: [expr {[dict size $strays] ? $strays : {none}}]"

# Scan chains
# A chain starts where a scan flop's SCD is driven from an input pad and runs
# through flops whose Q feeds the next SCD, across buffers and lockup latches.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pass_through {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf* $name] || [string match sg13g2_dlygate* $name] ||
                [string match sg13g2_dllrq* $name] || [string match sg13g2_dlhq* $name]}]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A D}} {
      return $iterm
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] != "NULL"} {
    lappend scan_flops $inst
  }
}

if {[llength $scan_flops] == 0} {
  report 0 scan_chains "no chains yet (no scan flops in the design)"
} else {
  set next [dict create]
  set heads {}
  set head_pads {}
  set broken {}
  foreach flop $scan_flops {
    set net [[$flop findITerm SCD] getNet]
    set source "nothing"
    set steps 0
    while {$net != "NULL" && [incr steps] < 100} {
      set driver [driver_of $net]
      if {$driver == ""} {
        set source "port"
        break
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] findMTerm SCD] != "NULL"} {
        set source flop
        set previous $inst
        break
      }
      if {[string match PAD* [[$inst getMaster] getType]]} {
        set source pad
        set previous $inst
        break
      }
      if {![pass_through $inst] || [input_of $inst] == ""} {
        set source "logic:[[$inst getMaster] getName]"
        break
      }
      set net [[input_of $inst] getNet]
    }
    if {$source == "pad"} {
      lappend heads $flop
      lappend head_pads [$previous getName]
    } elseif {$source == "flop"} {
      dict lappend next [$previous getId] $flop
    } else {
      lappend broken "[$flop getName] from $source"
    }
  }
  set lengths {}
  foreach head $heads {
    set length 1
    set flop $head
    while {[dict exists $next [$flop getId]] && $length <= [llength $scan_flops]} {
      set flop [lindex [dict get $next [$flop getId]] 0]
      incr length
    }
    lappend lengths $length
  }
  set chained [expr {[llength $lengths] ? [tcl::mathop::+ {*}$lengths] : 0}]
  if {[llength $heads] == 0} {
    report 0 scan_chains "no chains yet ([llength $scan_flops] scan flops, none reached from a scan input pad)"
  } else {
    set scan_inputs [lmap port [bits pix_d 0 3] {[pad_of_port $port] getName}]
    report [expr {[llength $heads] == 4 && [lsort $head_pads] == [lsort $scan_inputs] &&
                  [llength $broken] == 0 && $chained == [llength $scan_flops]}] scan_chains \
      "[llength $heads] chains of $lengths flops, [llength $scan_flops] scan flops, [llength $broken] unchained [lrange $broken 0 2]"
  }
}

# Frozen chip
# CHECK_FROZEN_ODB names the frozen chip's final database when an ECO's
# database is checked. The ECO must keep the outline, the pad ring and the
# macros. Pad ring cells without signal pins (corners, I/O fillers, bond
# pads) are compared here too.
if {[info exists ::env(CHECK_FROZEN_ODB)] && $::env(CHECK_FROZEN_ODB) ne ""} {
  set frozen_file $::env(CHECK_FROZEN_ODB)
  if {![file exists $frozen_file]} {
    error "CHECK_FROZEN_ODB: $frozen_file not found"
  }
  set frozen_db [odb::dbDatabase_create]
  odb::read_db $frozen_db $frozen_file
  set frozen [[$frozen_db getChip] getBlock]
  if {[$frozen getDbUnitsPerMicron] != $dbu} {
    error "$frozen_file has [$frozen getDbUnitsPerMicron] database units per um, not $dbu"
  }
  puts "Frozen chip: $frozen_file"

  set changed {}
  foreach {name ours theirs} [list die [$block getDieArea] [$frozen getDieArea] \
                                   core [$block getCoreArea] [$frozen getCoreArea]] {
    set corners [lmap rect [list $ours $theirs] {list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]}]
    if {[lindex $corners 0] != [lindex $corners 1]} {
      lassign [lmap corner $corners {format "(%.3f, %.3f) to (%.3f, %.3f) um" {*}[lmap value $corner {um $value}]}] now before
      lappend changed "$name $now, frozen $before"
    }
  }
  report [expr {[llength $changed] == 0}] frozen_outline \
    [expr {[llength $changed] ? [join $changed ", "] : "die and core as in the frozen chip"}]

  proc floorplan_kind {inst} {
    set master [$inst getMaster]
    if {[string match PAD* [$master getType]] || [$master getName] eq "bondpad_70x70"} {
      return pads
    }
    if {[string match RM_IHPSG13* [$master getName]]} {
      return macros
    }
    return ""
  }

  proc place_of {inst} {
    lassign [$inst getLocation] x y
    return [format "(%.3f, %.3f) um %s" [um $x] [um $y] [$inst getOrient]]
  }

  set differences [dict create pads {} macros {}]
  set totals [dict create pads 0 macros 0]
  foreach inst [$frozen getInsts] {
    set name [$inst getName]
    set kind [floorplan_kind $inst]
    if {$kind eq ""} {
      continue
    }
    dict incr totals $kind
    set twin [$block findInst $name]
    if {$twin eq "NULL"} {
      dict lappend differences $kind "$name missing"
    } else {
      set master [[$twin getMaster] getName]
      if {$master ne [[$inst getMaster] getName]} {
        dict lappend differences $kind "$name is $master, frozen [[$inst getMaster] getName]"
      } elseif {[place_of $twin] ne [place_of $inst]} {
        dict lappend differences $kind "$name at [place_of $twin], frozen at [place_of $inst]"
      }
    }
  }
  foreach inst [$block getInsts] {
    set kind [floorplan_kind $inst]
    if {$kind ne "" && [$frozen findInst [$inst getName]] eq "NULL"} {
      dict lappend differences $kind "[$inst getName] added"
    }
  }

  set pad_differences [dict get $differences pads]
  report [expr {[llength $pad_differences] == 0}] frozen_pads [expr {[llength $pad_differences] ?
    "[llength $pad_differences] of [dict get $totals pads] pad ring cells differ: [join [lrange $pad_differences 0 4] {, }]" :
    "[dict get $totals pads] pads, corners, I/O fillers and bond pads in place"}]
  set macro_differences [dict get $differences macros]
  report [expr {[llength $macro_differences] == 0}] frozen_macros [expr {[llength $macro_differences] ?
    "[llength $macro_differences] of [dict get $totals macros] SRAM macros differ: [join [lrange $macro_differences 0 4] {, }]" :
    "[dict get $totals macros] SRAM macros in place"}]
  odb::dbDatabase_destroy $frozen_db
}

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
