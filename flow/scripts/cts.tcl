# After the clock tree: balance, SRAM and forwarded clocks, then timing repair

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

# Clock tree balance
source $::env(FLOW_SCRIPTS)/cts_balance.tcl

# Root buffer of core_clk
# The pad's core-side output drove the tree's first buffers directly, over
# about 1 mm of wire to the core's middle: 247 fF on the global routes of run
# r27, 0.34 ns through the pad and 0.5 to 0.7 ns of slew at those buffers,
# which slowed each of them. A buf_16 on the core's edge nearest that pin
# takes over all of the pad's loads, so that the pad drives one input. On
# run r27's global-route database, timed on placement estimates, the latest
# register moved from 2.84 to 2.68 ns at slow with it.
proc root_buffer {port name} {
  set block [ord::get_db_block]
  set pad_net [cb_pad_net $port]
  set pad_pin [cb_driver $pad_net]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set core [$block getCoreArea]
  set pin [$pad_pin getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set moved 0
  foreach iterm [$pad_net getITerms] {
    if {$iterm ne $pad_pin} {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
  [$buffer findITerm A] connect $pad_net
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 990 [format "%s: root buffer %s at %.1f %.1f um drives the pad's %d loads." \
    $port $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $moved]
  return $net
}
cb_balance core_clk [root_buffer core_clk clkroot_core_clk] 1
cb_balance pix_clk [cb_mux_net pix_clk] 0

# Forwarded clock
# drop_clk is head_clk inverted, and the head driver samples drop_d against it,
# so the inverter hangs on a leaf net of the output registers, at their depth.
proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc pad_of_port {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 955 "Port $port has no pad."
}

proc output_register {port} {
  set driver [cb_driver [[[pad_of_port $port] findITerm c2p] getNet]]
  while {1} {
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      sg13g2_buf_* { set driver [cb_driver [[$inst findITerm A] getNet]] }
      sg13g2_mux2_* { set driver [cb_driver [[$inst findITerm A0] getNet]] }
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

set inverter [[cb_driver [[[pad_of_port drop_clk] findITerm c2p] getNet]] getInst]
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
    set leaf_buffer [[cb_driver $leaf] getInst]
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

# Forwarded clock delay
# The head driver samples drop_d at drop_clk rising, half a head_clk period
# after the data leave, and its 3.5 ns setup and 1.0 ns hold must hold for any
# board load from 1 to 10 pF on each pin and any head_clk high time from 4.8 to
# 5.2 ns. At the slow corner no delay of drop_clk meets both, so the delay
# cells ahead of the inverter centre drop_clk between them there, and leave
# margin at typical and fast. On run r30's final database (three
# dlygate4sd3_1, slow extraction, the per-edge budgets of the SDC) setup was
# +0.24 ns and hold -0.69 ns at slow; with the third cell a dlygate4sd1_1, a
# reading gave -0.13 and -0.27 ns at slow and +0.27 ns setup at typical.
set drop_delay_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
set net [$inverter_input getNet]
lassign [$inverter getLocation] inverter_x inverter_y
$inverter_input disconnect
set offset 0
set index 0
foreach name $drop_delay_masters {
  incr index
  set master [[ord::get_db] findMaster $name]
  incr offset [$master getWidth]
  set cell [odb::dbInst_create $block $master "drop_clock_delay_$index"]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "drop_clock_delayed_$index"]
  $net setSigType CLOCK
  [$cell findITerm X] connect $net
  $cell setLocation [expr {$inverter_x - $offset}] [expr {$inverter_y - [$master getHeight]}]
  $cell setPlacementStatus PLACED
}
$inverter_input connect $net
global_connect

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
# in run r13 (pix_d[13] at -0.021 ns, fast), and 0.20 ns in run r23 with the
# balanced tree (pix_d[15] at +0.003 ns, slow, and -0.009 ns after the
# error-bound change), and the repair on the routed database leaves input
# ports alone. So the paths from pix_d alone are repaired again to 0.3 ns,
# with every other path held out for the moment.
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match "pix_d*" [get_full_name $port]]} {
    lappend other_inputs $port
  }
}
set_false_path -hold -from [all_registers]
set_false_path -hold -from $other_inputs
repair_timing -hold -hold_margin 0.3 -setup_margin $::env(SETUP_SLACK_MARGIN) \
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
