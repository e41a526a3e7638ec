# Clock tree balance, after the tree builder and before the SRAM clocks
# (specification, Clock trees)
#
# The tree builder gives each clock gate's branch a tree of its own and feeds
# the gates from a separate tree, which it builds like a register tree: four
# levels over the whole core, with leaf buffers that serve gates 800 um apart.
# A gated branch then reaches its registers up to a nanosecond after the free
# registers, and the tree builder's latency balancer, on its own estimate,
# inserts nothing (run r22, trials t1 to t5). Here, for core_clk and for
# pix_clk:
#   1. the gates are fed again: a buf_8 beside each group of at most eight
#      gates, a tree of buf_16 hubs over those feeds that halves the spread
#      at each level, and a trunk of buf_16 from the root to the top hub; the
#      tree builder's gate tree, left without loads, is removed;
#   2. every branch whose registers all arrive early is padded with buf_2 in
#      front of its highest common point (a buffer's input or a gate's clock
#      pin), one buffer a round with a new estimate after each, until its
#      latest register is within the step of the clock's latest register.
# Arrivals are the slow corner's, on placement estimates. The flow sources its
# hooks inside a procedure, so the settings are global by name.

set ::balance_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set ::balance_step 0.06
set ::balance_rounds 12
set ::feed_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set ::hub_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set ::feed_radius 200.0
set ::sram_lead 0.7
set ::slow_stage 0.20
set ::trunk_step 600.0
set ::hub_span 800.0
set ::hub_parts 4

proc cb_arrival {iterm} {
  set value [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  if {$value eq ""} {
    utl::error FLW 970 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock arrival."
  }
  return $value
}

proc cb_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc cb_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return buffer
  } elseif {[string match sg13g2_slgcp_* $master]} {
    return gate
  } elseif {[string match sg13g2_sdfrbpq_* $master] || [string match sg13g2_dl* $master]} {
    return register
  }
  return other
}

proc cb_out_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc cb_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The tree below a net through buffers: its nets, its gates' clock pins and
# its registers' clock pins; gates are not crossed.
proc cb_tree {root} {
  set nets {}
  set gates {}
  set registers {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [cb_kind $inst] {
        buffer {
          set out [cb_out_net $inst]
          if {$out ne "NULL"} {
            lappend queue $out
          }
        }
        gate {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend gates $iterm
          }
        }
        register {
          lappend registers $iterm
        }
      }
    }
  }
  return [list $nets $gates $registers]
}

# Latest register arrival below each net of a tree, through buffers and
# clock gates, memoized by net name in the caller's dict
proc cb_latest_below {net memo_name} {
  upvar 1 $memo_name memo
  set key [$net getName]
  if {[dict exists $memo $key]} {
    return [dict get $memo $key]
  }
  set latest ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set value ""
    switch [cb_kind $inst] {
      buffer - gate {
        set out [cb_out_net $inst]
        if {$out ne "NULL" && ([cb_kind $inst] eq "buffer" || [[$iterm getMTerm] getName] eq "CLK")} {
          set value [cb_latest_below $out memo]
        }
      }
      register {
        set value [cb_arrival $iterm]
      }
    }
    if {$value ne "" && ($latest eq "" || $value > $latest)} {
      set latest $value
    }
  }
  dict set memo $key $latest
  return $latest
}

# Balance points that need padding: from the root down, the highest buffer
# input or gate clock pin whose registers all arrive more than the step
# before the target
proc cb_early_points {root target} {
  global balance_step
  set memo [dict create]
  set found {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cb_kind $inst]
      # A register on a net of the upper tree stands for itself.
      if {$kind eq "register"} {
        if {$target - [cb_arrival $iterm] > $balance_step} {
          lappend found $iterm
        }
        continue
      }
      if {$kind ni {buffer gate} || ($kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK")} {
        continue
      }
      set out [cb_out_net $inst]
      if {$out eq "NULL"} {
        continue
      }
      set latest [cb_latest_below $out memo]
      if {$latest eq ""} {
        continue
      }
      if {$target - $latest > $balance_step} {
        lappend found $iterm
      } else {
        lappend queue $out
      }
    }
  }
  return $found
}

proc cb_centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [cb_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Width and height in um of the bounding box of a list of pins
proc cb_extent {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [cb_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
               [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]
}

# A list of pins cut into up to count parts, each cut at the median of the
# part's widest side
proc cb_quarters {iterms count} {
  if {$count <= 1 || [llength $iterms] <= 1} {
    return [list $iterms]
  }
  lassign [cb_extent $iterms] width height
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [cb_center $iterm] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [cb_quarters [lrange $sorted 0 [expr {$half - 1}]] [expr {$count / 2}]] \
                 [cb_quarters [lrange $sorted $half end] [expr {$count / 2}]]]
}

# Hub tree over a list of input pins, top down: a group of at most eight
# pins whose bounding box, width plus height, is within hub_span gets one hub
# at its centroid; a larger or wider group is cut into hub_parts parts at
# the medians of their widest sides, each part gets a tree of its own (a
# part of one pin is that pin), and a hub at their centroid drives them.
# Every hub net thus runs to at most eight pins close together or to a few
# subtrees in different directions, so that no sink hangs at the end of a
# long chain. Hubs over the feeds split south to north alone gave hub nets of
# 1.2 to 1.7 mm across the whole core with six loads each, and on the global
# routes of run r30 one such net's sink came 0.84 ns after its driver,
# against 0.43 ns on run r29's routes of the same net, which set the
# insertion delay of both runs. Returns the top hub's input pin, and counts
# the hubs in ::cb_hubs.
proc cb_hub_tree {iterms} {
  lassign [cb_extent $iterms] width height
  if {[llength $iterms] <= 8 && $width + $height <= $::hub_span} {
    set loads $iterms
  } else {
    set loads {}
    foreach part [cb_quarters $iterms $::hub_parts] {
      lappend loads [expr {[llength $part] == 1 ? [lindex $part 0] : [cb_hub_tree $part]}]
    }
  }
  lassign [cb_centroid $loads] x y
  set hub [cb_new_buffer $::hub_buffer $x $y]
  incr ::cb_hubs
  foreach input $loads {
    $input connect [cb_out_net $hub]
  }
  return [$hub findITerm A]
}

proc cb_new_buffer {master x y} {
  set block [ord::get_db_block]
  set index [incr ::cb_index]
  set buffer [odb::dbInst_create $block $master "clkfeed_$index"]
  set net [odb::dbNet_create $block "clkfeed_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# One balance buffer in front of a pin, beside its cell
proc cb_pad {point} {
  set block [ord::get_db_block]
  set net [$point getNet]
  set index [incr ::cb_index]
  set buffer [odb::dbInst_create $block $::balance_buffer "$::cb_prefix$index"]
  set new [odb::dbNet_create $block "$::cb_prefix${index}_net"]
  $new setSigType CLOCK
  $point disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new
  $point connect $new
  lassign [[$point getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc cb_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# SRAM clock buffers
# cts_pre.tcl took the SRAM clock pins off the tree. Each gets a buf_4 of its
# own beside the pin, outside the macro, which the gate feed then drives.
proc cb_sram_buffers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set inputs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] != "BLOCK"} {
      continue
    }
    set clock_pin [$inst findITerm A_CLK]
    if {[$clock_pin getNet] != "NULL"} {
      utl::error FLW 980 "[$inst getName] A_CLK is already connected."
    }
    set name "[$inst getName]_clock"
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $clock_pin connect $net
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box [$inst getBBox]
    if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
      $buffer setLocation $pin_x [$box yMax]
    } else {
      $buffer setLocation $pin_x [expr {[$box yMin] - [$master getHeight]}]
    }
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

proc cb_remove_dead_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[cb_kind $inst] ne "buffer"} {
        continue
      }
      set out [cb_out_net $inst]
      if {$out eq "NULL" || [llength [$out getITerms]] > 1 || [$out getSigType] ne "CLOCK"} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set again 1
    }
  }
  return $removed
}

proc cb_balance {label root with_srams} {
  global balance_step balance_rounds
  set block [ord::get_db_block]

  # 1. Gate feed
  # Gates within feed_radius of a group's first gate share a feed buffer, at
  # most eight to a feed. The feeds hang on a tree of hub buffers
  # (cb_hub_tree), and its top hub on the root net through trunk buffers at
  # most trunk_step apart.
  lassign [cb_tree $root] nets gates registers
  set srams {}
  if {$with_srams} {
    set srams [cb_sram_buffers]
  }
  set groups {}
  foreach gate [concat $gates $srams] {
    lassign [cb_center $gate] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] first_x first_y members
      if {[llength $members] < 8 && \
          [ord::dbu_to_microns [expr {abs($x - $first_x) + abs($y - $first_y)}]] <= $::feed_radius} {
        lset groups $index 2 [concat $members [list $gate]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $gate]]
    }
  }
  set feeds {}
  foreach group $groups {
    set members [lindex $group 2]
    lassign [cb_centroid $members] x y
    set feed [cb_new_buffer $::feed_buffer $x $y]
    foreach gate $members {
      $gate disconnect
      $gate connect [cb_out_net $feed]
    }
    lappend feeds [$feed findITerm A]
  }

  # Hubs over the feeds (cb_hub_tree)
  set ::cb_hubs 0
  set level [list [cb_hub_tree $feeds]]
  set hubs $::cb_hubs
  lassign [cb_center [lindex $level 0]] hub_x hub_y

  # Trunk from the root's driver to the hub, along an L
  lassign [cb_center [cb_driver $root]] root_x root_y
  set length [ord::dbu_to_microns [expr {abs($hub_x - $root_x) + abs($hub_y - $root_y)}]]
  set stages [expr {int(ceil($length / $::trunk_step)) - 1}]
  set input [lindex $level 0]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    # Up first, then across: the point at this fraction of the L
    set along [expr {$fraction * (abs($hub_y - $root_y) + abs($hub_x - $root_x))}]
    set rise [expr {abs($hub_y - $root_y)}]
    if {$along <= $rise} {
      set x $root_x
      set y [expr {$root_y + ($hub_y > $root_y ? 1 : -1) * $along}]
    } else {
      set x [expr {$root_x + ($hub_x > $root_x ? 1 : -1) * ($along - $rise)}]
      set y $hub_y
    }
    set trunk [cb_new_buffer $::hub_buffer [expr {int($x)}] [expr {int($y)}]]
    $input connect [cb_out_net $trunk]
    set input [$trunk findITerm A]
  }
  $input connect $root
  set removed [cb_remove_dead_buffers]
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set latest ""
  foreach gate $gates {
    set value [cb_arrival $gate]
    set latest [expr {$latest eq "" ? $value : max($latest, $value)}]
  }
  utl::info FLW 971 [format "%s: %d clock gates on %d feed buffers, %d hubs and %d trunk buffers; gates clocked by %.3f ns; %d buffers of the tree builder's gate tree removed." \
    $label [llength $gates] [llength $feeds] $hubs $stages $latest $removed]

  # 2. Padding of early branches and SRAM clocks
  cb_pad_all $label $root $srams {} {estimate_parasitics -placement}
}

# Padding of a clock's early branches, as high in the tree as they can be, and
# of its SRAM clocks to lead the latest register by sram_lead. The commands
# before and after are run around each round's edits, to reroute and estimate.
proc cb_pad_all {label root srams before after {lower 0.0}} {
  global balance_step balance_rounds
  set memo [dict create]
  set target [cb_latest_below $root memo]
  utl::info FLW 977 [format "%s: registers up to %.3f ns before padding." $label $target]

  # The late end first: the slow stages on the clock paths of the latest
  # registers get the next buffer size up, and the target follows.
  for {set round 1} {$round <= 3} {incr round} {
    set late [cb_late_registers $root [expr {$target - 0.15}]]
    set slow [dict create]
    foreach register $late {
      set net [$register getNet]
      while {$net ne "NULL"} {
        set driver [cb_driver $net]
        if {$driver ne "NULL" && [cb_kind [$driver getInst]] eq "gate"} {
          set net [[[$driver getInst] findITerm CLK] getNet]
          continue
        }
        if {$driver eq "NULL" || [cb_kind [$driver getInst]] ne "buffer"} {
          break
        }
        set inst [$driver getInst]
        set input [cb_input $inst]
        set next_size [dict get {sg13g2_buf_2 {} sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 {}} \
          [[$inst getMaster] getName]]
        if {$next_size ne "" && [cb_arrival $driver] - [cb_arrival $input] > $::slow_stage} {
          dict set slow [$inst getName] [list $inst $next_size]
        }
        set net [$input getNet]
      }
    }
    if {[dict size $slow] == 0} {
      break
    }
    eval $before
    set previous [dict create]
    dict for {name entry} $slow {
      lassign $entry inst next_size
      dict set previous $name [list $inst [[$inst getMaster] getName]]
      $inst swapMaster [[ord::get_db] findMaster $next_size]
    }
    eval $after
    set memo [dict create]
    set sized [cb_latest_below $root memo]
    # A larger buffer loads its driver more: a round that makes the latest
    # register later is undone (trial t19: 2.965 to 3.009 ns).
    if {$sized > $target} {
      eval $before
      dict for {name entry} $previous {
        lassign $entry inst master
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
      eval $after
      set memo [dict create]
      set target [cb_latest_below $root memo]
      utl::info FLW 988 [format "%s: %d slow stages sized up made the registers later (%.3f ns); undone, registers up to %.3f ns." \
        $label [dict size $slow] $sized $target]
      break
    }
    set target $sized
    utl::info FLW 982 [format "%s: %d slow stages sized up, registers up to %.3f ns." $label [dict size $slow] $target]
  }
  # A second pass pads to below the latest registers by what the first pass
  # sped them up (cb_unpadded_latest).
  set target [expr {$target - $lower}]
  set added 0
  for {set round 1} {$round <= $balance_rounds} {incr round} {
    set points [cb_early_points $root $target]
    if {[llength $points] == 0} {
      break
    }
    eval $before
    foreach point $points {
      cb_pad $point
    }
    incr added [llength $points]
    eval $after
    utl::info FLW 972 [format "%s: balance round %d, target %.3f ns, %d branches padded." \
      $label $round $target [llength $points]]
  }

  set sram_added 0
  for {set round 1} {$round <= $balance_rounds && [llength $srams] > 0} {incr round} {
    set late {}
    foreach input $srams {
      if {$target - $::sram_lead - [cb_arrival [cb_sram_pin $input]] > $balance_step} {
        lappend late $input
      }
    }
    if {[llength $late] == 0} {
      break
    }
    eval $before
    foreach input $late {
      cb_pad $input
    }
    incr sram_added [llength $late]
    eval $after
  }

  global_connect
  eval $before
  detailed_placement
  eval $after
  utl::info FLW 973 "$label: $added balance buffers on registers' branches, $sram_added on SRAM clocks."
  foreach input $srams {
    set clock_pin [cb_sram_pin $input]
    utl::info FLW 979 [format "%s clocked at %.3f ns, %.3f ns before the latest register." \
      [[$clock_pin getInst] getName] [cb_arrival $clock_pin] [expr {$target - [cb_arrival $clock_pin]}]]
  }
}

# Balance buffers below a root, through buffers and clock gates, taken out:
# each one's loads go back on its input net. Global routing moves arrivals
# unevenly from the placement estimate that the tree stage padded on, so a
# branch padded there can become the latest on the global routes, and padding
# the rest up to it again raised the insertion delay by half a nanosecond in
# run r24 (every core_clk register behind at least two balance buffers). The
# route stage therefore takes the tree stage's padding out and pads again from
# the bare tree. The commands before and after are run around the edits.
proc cb_strip_pads {label root before after} {
  set pads {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cb_kind $inst]
      if {$kind eq "buffer" || ($kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK")} {
        set out [cb_out_net $inst]
        if {$out ne "NULL"} {
          lappend queue $out
        }
        if {$kind eq "buffer" && [string match clkbal_* [$inst getName]]} {
          lappend pads $inst
        }
      }
    }
  }
  eval $before
  foreach inst $pads {
    set in [[cb_input $inst] getNet]
    set out [cb_out_net $inst]
    foreach load [cb_loads $out] {
      $load disconnect
      $load connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
  eval $after
  utl::info FLW 986 "$label: [llength $pads] balance buffers of the tree stage taken out."
}

# Latest register below a net with the delay of the balance buffers on its
# path taken off: what the latest register would be with the padding's loads
# but without its delay. A balance buffer loads its driver less than the pin
# that it pads (3 fF for a buf_2 against 17 fF for a buf_16), so each round
# speeds up the branches that it leaves alone: in trial t21 the registers
# behind no balance buffer fell from 2.985 ns, the target, to 2.81 ns while
# the padded branches reached it.
proc cb_unpadded_latest {net {padding 0.0}} {
  set latest ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set value ""
    switch [cb_kind $inst] {
      buffer - gate {
        set out [cb_out_net $inst]
        if {$out ne "NULL" && ([cb_kind $inst] eq "buffer" || [[$iterm getMTerm] getName] eq "CLK")} {
          set below $padding
          if {[string match clkbal_* [$inst getName]]} {
            set below [expr {$padding + [cb_arrival [$inst findITerm X]] - [cb_arrival $iterm]}]
          }
          set value [cb_unpadded_latest $out $below]
        }
      }
      register {
        set value [expr {[cb_arrival $iterm] - $padding}]
      }
    }
    if {$value ne "" && ($latest eq "" || $value > $latest)} {
      set latest $value
    }
  }
  return $latest
}

proc cb_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Register clock pins below a root that arrive after a time
proc cb_late_registers {root after} {
  lassign [cb_tree $root] nets gates registers
  set late {}
  foreach register $registers {
    if {[cb_arrival $register] > $after} {
      lappend late $register
    }
  }
  foreach gate $gates {
    set out [cb_out_net [$gate getInst]]
    if {$out ne "NULL"} {
      lappend late {*}[cb_late_registers $out $after]
    }
  }
  return $late
}

proc cb_sram_pin {input} {
  return [lindex [cb_loads [cb_out_net [$input getInst]]] 0]
}

# Inputs of the buffers that drive the SRAM clock pins
proc cb_sram_inputs {} {
  set inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] != "BLOCK"} {
      continue
    }
    set driver [cb_driver [[$inst findITerm A_CLK] getNet]]
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  return $inputs
}

# Root nets of the clock trees: the net from core_clk's pad, and the net from
# the pixel clock's test mux
proc cb_pad_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      return [[$inst findITerm p2c] getNet]
    }
  }
  utl::error FLW 981 "Port $port has no input pad."
}

# After the tree stage, the pixel clock reaches its mux through delay cells.
proc cb_mux_net {port} {
  set net [cb_pad_net $port]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_mux2_* $master]} {
        return [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_dlygate* $master]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  utl::error FLW 974 "$port does not reach its test clock mux."
}
set ::cb_index 0
set ::cb_prefix clkbal_
