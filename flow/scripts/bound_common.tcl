# Netlist queries shared by the error-bound scripts

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [master_of $inst]]
}

# Padding of the new cells while the detailed placer legalises them
# BOUND_PADDING sites on each side of every cell that is not locked keep the
# change's cells apart, so that their pins and wires spread over more of the
# rows beside E. The padding is taken off again after legalisation, so that
# the placement check and the fill see the cells as they are.
proc bound_pad_unlocked {sites} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]
        && ![[$inst getMaster] isPad]} {
      dpl::set_padding_inst $inst $sites $sites
    }
  }
}
