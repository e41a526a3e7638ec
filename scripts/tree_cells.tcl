# Clock tree cells, clock wire, delay cells, standard-cell area and the
# flow's power estimate of a database of the tree stage or later
#   CELLS_DB=<odb> openroad -exit -no_init scripts/tree_cells.tcl
# The power is OpenSTA's report_power at the typical corner on placement
# estimates (flow/scripts/layer_rc.tcl) with its default activities: the
# flow's estimate, not sign-off's.

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
if {![info exists ::env(CELLS_DB)] || ![file isfile $::env(CELLS_DB)]} {
  puts "tree_cells: CELLS_DB is not a file"
  exit 1
}
read_db $::env(CELLS_DB)
set block [ord::get_db_block]

# Cells on clock nets, by master, and the clock nets' wire
# A clock net is one that the database marks CLOCK. Its wire is its half
# perimeter on placement, or its routed length where it has wire.
set tree_masters [dict create]
set tree_area 0.0
set dummy 0
set nets 0
set hpwl 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr nets
  set box [$net getTermBBox]
  if {$box ne "NULL"} {
    set hpwl [expr {$hpwl + [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]}]
  }
}
set delay_cells 0
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
    continue
  }
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set area [expr {$area + $cell_area}]
  incr cells
  set output [$inst findITerm X]
  if {[string match clkload* [$inst getName]]} {
    incr dummy
  }
  if {[string match sg13g2_dlygate* $name]} {
    incr delay_cells
  }
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
    set out NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out [$iterm getNet]
      }
    }
    set in NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set in [$iterm getNet]
      }
    }
    if {$in ne "NULL" && [$in getSigType] eq "CLOCK"} {
      dict incr tree_masters $name
      set tree_area [expr {$tree_area + $cell_area}]
    }
  }
}
puts "Clock tree buffers and inverters (input on a clock net), by cell:"
dict for {name count} [lsort -stride 2 -index 0 $tree_masters] {
  puts [format "  %-22s %6d" $name $count]
}
set total 0
foreach count [dict values $tree_masters] {
  incr total $count
}
puts [format "  total %d, %.0f um2" $total $tree_area]
puts "Dummy loads (clkload*): $dummy"
puts [format "Clock nets: %d, half-perimeter wire %.0f um" $nets $hpwl]
puts "Delay cells (sg13g2_dlygate*): $delay_cells"
puts [format "Standard cells: %d, %.0f um2 (fill and decap not counted)" $cells $area]

# The flow's power estimate
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/woodchuck_func.sdc
source [file dirname [info script]]/../flow/scripts/layer_rc.tcl
estimate_parasitics -placement
report_power
