# Hand-off views of a database, one timing corner a session

set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set names [dict create \
  slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C} \
  typ {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C} \
  fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}]
if {![dict exists $names $corner]} {
  error "views: unknown corner $corner"
}
set suffix [dict get $names $corner]

# Liberty of this corner alone
# With several corners loaded, a timing model takes the slow clock-to-output.
read_liberty $platform/lib/sg13g2_stdcell_[dict get $suffix stdcell].lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_[dict get $suffix io].lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $suffix sram].lib
}

read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Sign-off writes its SPEF with the divider | when flat instance names hold a
# slash, and the reader must be told so or it looks for a module there.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(VIEW_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(VIEW_SPEF)
sta::set_path_divider /
report_parasitic_annotation

# Timing model
# write_timing_model counts source latency into the arcs, so it is removed.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_OUT)
write_timing_model $::env(VIEW_OUT)/woodchuck_$corner.lib

# Abstract and netlist, written once
# Antenna diodes and bond pads stay in the netlist, because the SPEF connects
# their pins. Cells without a signal pin (fill, decap) are left out.
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/woodchuck.lef
  set bare {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend bare [$master getName]
      }
    }
  }
  write_verilog -remove_cells $bare $::env(VIEW_OUT)/woodchuck.v
}
