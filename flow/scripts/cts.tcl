# After the clock tree: SRAM and forwarded clocks, then timing repair

set block [ord::get_db_block]

# Propagated clocks
# SDC_FILE is unset in this stage, so the constraints come from our own
# variable. With ::clock_tree_built set, they propagate every clock.
set ::clock_tree_built 1
source $::env(WOODCHUCK_FUNC_SDC)
estimate_parasitics -placement

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {iterm} {
  return [get_property [pin_of $iterm] arrival_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc center_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffered nets of a tree, from its root net down to the registers and clock gates
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out != "NULL"} {
          lappend nets $out
          lappend queue $out
        }
      }
    }
  }
  return $nets
}

proc pad_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      return [[$inst findITerm p2c] getNet]
    }
  }
  utl::error FLW 951 "Port $port has no input pad."
}

# Registers that a net reaches through at most a few gates
proc registers_on {net} {
  set found {}
  set visited [dict create]
  set level [list $net]
  for {set depth 0} {$depth < 4 && [llength $level] > 0} {incr depth} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $visited [$inst getName]]} {
          continue
        }
        dict set visited [$inst getName] 1
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdfrbpq_* $master]} {
          if {[[$iterm getMTerm] getName] == "D"} {
            lappend found $inst
          }
        } elseif {[[$inst getMaster] getType] == "CORE"} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    if {[llength $found] > 0} {
      break
    }
    set level $next
  }
  return $found
}

# SRAM clocks
# Each SRAM is clocked from the point of the core_clk tree that leads its read
# data registers by about 0.5 ns, through a buffer of its own beside the pin.
# The early clock leaves time for the 6.5 ns E read and covers most of the SRAM
# input hold of up to 1.05 ns at the slow corner.
set sram_lead 0.5
set sram_buffer_delay 0.2
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set core_tree [tree_nets [pad_net core_clk]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set registers {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"} {
      lappend registers {*}[registers_on [$iterm getNet]]
    }
  }
  if {[llength $registers] == 0} {
    utl::error FLW 952 "[$inst getName] has no read data registers."
  }
  set sum 0.0
  foreach register [lsort -unique $registers] {
    set sum [expr {$sum + [arrival [$register findITerm CLK]]}]
  }
  set register_arrival [expr {$sum / [llength [lsort -unique $registers]]}]
  set target [expr {$register_arrival - $sram_lead - $sram_buffer_delay}]

  # Nearest tree net whose arrival lies within 0.15 ns of the target
  set clock_pin [$inst findITerm A_CLK]
  lassign [center_of $clock_pin] pin_x pin_y
  set best NULL
  set best_cost 0
  foreach net $core_tree {
    set driver [driver_of $net]
    if {$driver == "NULL" || [load_count $net] >= 8} {
      continue
    }
    lassign [center_of $driver] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set cost [expr {abs([arrival $driver] - $target) / 0.15 + $distance / 500.0}]
    if {$best == "NULL" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best == "NULL"} {
    utl::error FLW 953 "No core_clk tree net can take the clock of [$inst getName]."
  }

  set name "[$inst getName]_clock"
  set buffer [odb::dbInst_create $block $sram_buffer ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $net
  $clock_pin connect $net
  # Beside the pin edge, outside the macro
  set box [$inst getBBox]
  if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
    $buffer setLocation $pin_x [$box yMax]
  } else {
    $buffer setLocation $pin_x [expr {[$box yMin] - [[$buffer getMaster] getHeight]}]
  }
  $buffer setPlacementStatus PLACED
  utl::info FLW 954 [format "%s clocked from %s (%.2f ns), registers at %.2f ns." \
    [$inst getName] [$best getName] [arrival [driver_of $best]] $register_arrival]
}
global_connect

# Forwarded clock
# drop_clk is head_clk inverted, and the head driver samples drop_d against it,
# so the inverter hangs on a leaf net of the output registers, at their depth.
proc pad_of_port {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 955 "Port $port has no pad."
}

proc output_register {port} {
  set driver [driver_of [[[pad_of_port $port] findITerm c2p] getNet]]
  while {1} {
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      sg13g2_buf_* { set driver [driver_of [[$inst findITerm A] getNet]] }
      sg13g2_mux2_* { set driver [driver_of [[$inst findITerm A0] getNet]] }
      sg13g2_sdfrbpq_* { return $inst }
      default { utl::error FLW 956 "$port is not driven by an output register." }
    }
  }
}

set leaf_nets {}
set outputs [list drop_valid]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend outputs "drop_d\[$bit\]"
}
foreach port $outputs {
  lappend leaf_nets [[[output_register $port] findITerm CLK] getNet]
}
set leaf_nets [lsort -unique $leaf_nets]

set inverter [[driver_of [[[pad_of_port drop_clk] findITerm c2p] getNet]] getInst]
set inverter_input [$inverter findITerm A]
if {[lsearch -exact $leaf_nets [$inverter_input getNet]] < 0} {
  set leaf [lindex $leaf_nets 0]
  foreach net $leaf_nets {
    if {[load_count $net] < [load_count $leaf]} {
      set leaf $net
    }
  }

  # A full leaf gets a sibling buffer on the same parent net.
  if {[load_count $leaf] >= 8} {
    set leaf_buffer [[driver_of $leaf] getInst]
    set sibling [odb::dbInst_create $block [$leaf_buffer getMaster] "[$inverter getName]_leaf"]
    set leaf [odb::dbNet_create $block "[$inverter getName]_clock"]
    $leaf setSigType CLOCK
    [$sibling findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$sibling findITerm X] connect $leaf
    lassign [$inverter getLocation] x y
    $sibling setLocation [expr {$x - [[$sibling getMaster] getWidth]}] $y
    $sibling setPlacementStatus PLACED
    global_connect
  }
  $inverter_input disconnect
  $inverter_input connect $leaf
}
utl::info FLW 957 "drop_clk inverter on [[$inverter_input getNet] getName], output registers on [llength $leaf_nets] leaf nets."

# Pixel clock delay
# In shift mode pix_d reaches the capture registers at time 0 on core_clk,
# through the test mux, so hold needs more data delay than that insertion. In
# function the same data must still meet setup 4.0 ns after pix_clk. Delay
# cells between the pix_clk pad and the mux move the functional window onto
# that data delay. Crossings out of the pixel domain are bounded without clock
# latency, so they do not see the extra insertion.
set pix_delay_cells 4
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set pix_pad_net [[[pad_of_port pix_clk] findITerm p2c] getNet]
set pix_mux_input NULL
foreach iterm [$pix_pad_net getITerms] {
  if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
    set pix_mux_input $iterm
  }
}
if {$pix_mux_input == "NULL"} {
  utl::error FLW 959 "pix_clk does not reach its test clock mux."
}
lassign [[$pix_mux_input getInst] getLocation] mux_x mux_y
$pix_mux_input disconnect
set net $pix_pad_net
for {set index 1} {$index <= $pix_delay_cells} {incr index} {
  set cell [odb::dbInst_create $block $delay_master "pix_clock_delay_$index"]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "pix_clock_delayed_$index"]
  $net setSigType CLOCK
  [$cell findITerm X] connect $net
  $cell setLocation [expr {$mux_x + $index * [$delay_master getWidth]}] [expr {$mux_y - [$delay_master getHeight]}]
  $cell setPlacementStatus PLACED
}
$pix_mux_input connect $net
global_connect

# Timing repair, functional mode
# With the slow and fast corners loaded in one session the generated
# drop_clk's latency mixes them, and the drop outputs showed a 3.6 ns setup
# and a 1.1 ns hold miss that sign-off, one corner at a time, does not see.
# The repair stalled on them and spent hold buffers on them (run r11: 1,802
# at this step), so they are left out of the repair and put back afterwards.
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
set drop_outputs [get_ports {drop_d[*] drop_valid}]
set_false_path -to $drop_outputs
repair_timing_helper
unset_path_exceptions -to $drop_outputs

# Worst slack per clock group. drop_clk is left out: with both corners in one
# session its latency mixes them, so the forwarded outputs are judged one
# corner at a time outside the flow.
proc report_function_timing {label} {
  foreach scene {slow fast} {
    foreach delay {max min} {
      set line "$label: $scene $delay"
      foreach group {core_clk pix_clk head_clk asynchronous} {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -path_group $group] 0]
        if {$path != ""} {
          append line [format " %s %.3f" $group [get_property $path slack]]
        }
      }
      utl::info FLW 958 $line
    }
  }
}
report_function_timing "functional repair"

# Shift-mode hold
# The functional constraints leave the scan paths and the shift-mode port
# timing unrepaired: pix_d reaches the capture registers ahead of core_clk
# through the test clock mux. Hold is repaired under the shift constraints,
# then their own settings are lifted and the functional ones read again.

# Both modes cannot be loaded at once, so while shift hold is repaired the
# pixel inputs keep their functional setup budget as a plain bound: the 10 ns
# period less the 4.0 ns input delay and uncertainty, plus the early capture
# clock insertion at the slow corner, less 0.2 ns. Without it, delay cells sized
# at the fast corner broke functional setup at the slow one.
proc registers_past_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend found {*}[registers_past_buffers [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_sdfrbpq_* $master]} {
      lappend found $inst
    }
  }
  return $found
}

set insertion {}
for {set bit 0} {$bit < 32} {incr bit} {
  foreach register [registers_past_buffers [[[pad_of_port "pix_d\[$bit\]"] findITerm p2c] getNet]] {
    lappend insertion [arrival [$register findITerm CLK]]
  }
}
set pixel_budget [expr {10.0 - 4.0 - 0.26 + 0.9 * [tcl::mathfunc::min {*}$insertion] - 0.2}]
utl::info FLW 960 [format "Pixel input budget during shift hold repair: %.2f ns." $pixel_budget]

source $::env(WOODCHUCK_SHIFT_SDC)
set_input_delay -clock core_clk -max 0.0 [get_ports {pix_d[*]}]
set_max_delay $pixel_budget -ignore_clock_latency -from [get_ports {pix_d[*]}]
repair_timing_helper -hold

# Pixel inputs, with more margin
# Their shift hold lost 0.10 ns from this estimate to sign-off's extraction
# in run r13 (pix_d[13] at -0.021 ns, fast), and the repair on the routed
# database leaves input ports alone. So the paths from pix_d alone are
# repaired again to 0.2 ns, with every other path held out for the moment.
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match "pix_d*" [get_full_name $port]]} {
    lappend other_inputs $port
  }
}
set_false_path -hold -from [all_registers]
set_false_path -hold -from $other_inputs
repair_timing -hold -hold_margin 0.2 -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns 100 -match_cell_footprint -verbose
unset_path_exceptions -hold -from [all_registers]
unset_path_exceptions -hold -from $other_inputs
unset_path_exceptions -from [get_ports {pix_d[*]}]
unset_case_analysis [get_ports rst_n]
unset_path_exceptions -from [get_ports pix_valid]
unset_path_exceptions -to [get_ports {drop_valid host_pause host_error}]
unset_input_delay -clock core_clk [get_ports {pix_d[*]}]
unset_output_delay -clock core_clk [get_ports {drop_d[*]}]
source $::env(WOODCHUCK_FUNC_SDC)
report_function_timing "after shift hold repair"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
