# Woodchuck functional mode

# Test controls
# test_mode is 0 in normal operation, which selects the functional clock at
# each tree root and the synchronized resets.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 in normal operation, so the scan flops take their D inputs and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Core clock
create_clock -name core_clk -period 8.695 [get_ports core_clk]

# Pixel clock
create_clock -name pix_clk -period 10.0 [get_ports pix_clk]

# Head clock
# head_clk may be high for 4.8 to 5.2 ns of its period. The shortest high time
# is drawn here, since drop_clk rising ends the setup window of the drop port.
create_clock -name head_clk -period 10.0 -waveform {0 4.8} [get_ports head_clk]

# Forwarded drop clock
# drop_clk is head_clk inverted at its own pad, so the head driver samples at
# drop_clk rising what was launched at head_clk rising.
create_generated_clock -name drop_clk -source [get_ports head_clk] -divide_by 1 -invert \
  [get_ports drop_clk]

# Clock margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Propagated clocks
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
  # A latency estimate from an earlier reading of this file would hide the
  # real pad and tree delays of drop_clk.
  unset_clock_latency -source [get_clocks drop_clk]
} else {
  # Until the tree is built, drop_clk gets the delay of its delay cells,
  # inverter and output pad at the slow corner, which the ideal head_clk at the
  # output registers lacks. Without it, repair would chase a setup miss of
  # several ns on every drop output.
  set_clock_latency -source 6.5 [get_clocks drop_clk]
}

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# Pixel input port
set pixel_inputs [get_ports {pix_valid pix_d[*]}]
set_input_delay -clock pix_clk -max 4.0 $pixel_inputs
set_input_delay -clock pix_clk -min 1.0 $pixel_inputs

# Drop output port
# The head driver needs 3.5 ns setup and 1.0 ns hold at its pins, and each pin
# may carry any board load from 1 to 10 pF, while every port is loaded with
# 10 pF above. Over that range the output pad's delay spreads by the figures
# below, for a rising and a falling pad (sg13g2_IOPadOut16mA in the kit's
# Liberty of each corner, 1 pF against 10 pF, the same at every input slew).
# The pads are timed at 10 pF with the early derate of 0.95 on the clock for
# setup and on the data for hold, so a lighter pad is earlier by 0.95 times
# its spread. Setup therefore allows for a drop_clk that is earlier by the
# rise spread (the driver samples at drop_clk rising), and hold for data that
# is earlier by the spread of its own edge. Hold also takes the 0.4 ns by
# which the low time of head_clk can be shorter than the waveform's.
set pad_rise_spread [dict create slow 1.665 typical 1.093 fast 0.777]
set pad_fall_spread [dict create slow 1.476 typical 0.955 fast 0.683]
set pad_corner slow
if { [info exists ::SIGNOFF_ROLE] } {
  set pad_corner $::SIGNOFF_ROLE
} elseif { [info exists ::env(SIGNOFF_ROLE)] } {
  set pad_corner $::env(SIGNOFF_ROLE)
}
set rise_spread [expr {0.95 * [dict get $pad_rise_spread $pad_corner]}]
set fall_spread [expr {0.95 * [dict get $pad_fall_spread $pad_corner]}]
set drop_outputs [get_ports {drop_valid drop_d[*]}]
set_output_delay -clock drop_clk -max [expr {3.5 + $rise_spread}] $drop_outputs
set_output_delay -clock drop_clk -min -rise [expr {-1.0 - $rise_spread - 0.4}] $drop_outputs
set_output_delay -clock drop_clk -min -fall [expr {-1.0 - $fall_spread - 0.4}] $drop_outputs

# Chip reset
# rst_n is asserted asynchronously and released through a two-flop reset
# synchronizer in each domain, so its paths are bounded instead of timed to a clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# No removal check on rst_n, because release is taken by the reset synchronizers.
set_false_path -hold -from [get_ports rst_n]

# Head handshake
# head_ready is a slow level that passes a two-flop synchronizer on head_clk.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports head_ready]
# No hold check on head_ready, which is asynchronous to every clock.
set_false_path -hold -from [get_ports head_ready]

# Host flags
# host_pause and host_error are slow levels that the image controller
# synchronizes, so only their delay to the pins is bounded.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {host_pause host_error}]

# Clock domain crossings
# The three input clocks are asynchronous and meet only at the Gray-pointer
# FIFOs and the two-flop synchronizers. Each crossing keeps the 8 ns bound of
# an asynchronous path and has no hold check.

# Pixel FIFO words and write pointer, and the drop FIFO's read pointer, reach
# the core domain through synchronizers or behind them.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {pix_clk head_clk}] \
  -to [get_clocks core_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks {pix_clk head_clk}] -to [get_clocks core_clk]

# The pixel FIFO's read pointer, the core-ready level and the core's error flag
# reach the pixel domain through synchronizers.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {core_clk head_clk}] \
  -to [get_clocks pix_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks {core_clk head_clk}] -to [get_clocks pix_clk]

# Drop FIFO words and write pointer reach the head domain through a
# synchronizer or behind it.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {core_clk pix_clk}] \
  -to [get_clocks head_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks {core_clk pix_clk}] -to [get_clocks head_clk]
