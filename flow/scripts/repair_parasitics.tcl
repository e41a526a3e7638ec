# Extraction for the repair stage
#
# repair_cut_resistances: the technology LEF's cut resistances, set on the
# database's cut layers before extraction, since the platform's setRC.tcl
# gives the vias figures meant for placement-stage estimates.
#
# repair_corner_spefs: the kit's rules give the nominal wires; the
# specification's rc corners max (slow) and min (fast) are read at 1.12 and
# 0.88 of the nominal capacitance, by the SPEF's capacitance unit, as
# sign-off reads them. Writes PREFIX_CORNER.spef and reads each for its
# corner when the corner is loaded.

proc repair_cut_resistances {} {
  set tech [ord::get_db_tech]
  set cut_layer ""
  set lef [open $::env(TECH_LEF)]
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set cut_layer $name
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type] && $type ne "CUT"} {
      set cut_layer ""
    } elseif {$cut_layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      set layer [$tech findLayer $cut_layer]
      if {$layer != "NULL"} {
        $layer setResistance $ohms
      }
      set cut_layer ""
    }
  }
  close $lef
}

proc repair_corner_spefs {prefix} {
  set nominal $prefix.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
  foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set in [open $nominal]
    set out [open ${prefix}_$corner.spef w]
    set units 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $scale PF"
        incr units
      }
      puts $out $line
    }
    close $in
    close $out
    if {$units != 1} {
      utl::error FLW 972 "$nominal has $units capacitance unit lines of the form '*C_UNIT 1 PF'."
    }
  }
}

proc repair_read_corner_spefs {prefix} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
