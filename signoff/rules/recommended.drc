# Recommended rules of the kit that the chip's own supply drawing can break,
# written from the kit's rule text. Sign-off runs this deck on the sealed GDS
# (decks.own in signoff/woodchuck.toml and signoff/woodchuck_eco.toml); each
# marker is an item own/recommended/RULE.
#
#   TM2.bR  TopMetal2 lines of which at least one is wider than 5.0 um, over a
#           parallel run of more than 50.0 um, stand at least 5.0 um apart.
#
# The kit's deck checks TM2.bR as a separation between TopMetal2 and its own
# wide part. Run flat, as sign-off runs it on this die, an edge of a wide line
# then shields itself, and two 13 um ring edges 2 um apart gave no marker.
# Here the check is transparent: no shape can stand between two edges under
# 5.0 um apart without breaking the 2.0 um width and space rules, so
# shielding would only hide markers.

source($input, $top_cell)
report("Recommended rules of the kit on the chip's supply drawing", $report)
deep

topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
topmetal2.sep(wide, 5.0.um, projection_limits(50.001.um, nil), transparent).output("TM2.bR",
  "TM2.bR: min. space of TopMetal2 lines, one of them wider than 5.0 um, over a parallel run of more than 50.0 um: 5.0 um")
