# Wire parasitics for estimates
# The platform's figures come from a correlation on other designs. Against
# the extraction of this chip's routed nets they put Metal5 at about half its
# capacitance (0.86 against 1.63 fF per 10 um) and Metal2 and Metal3 at 3.5
# to 6 times their resistance. The nets between the bands run long on Metal4
# and Metal5, so every repair before routing saw them too light. These
# figures are a least-squares fit of 17,821 extracted nets of run r09's final
# database to their routed length per layer. The slow and fast corners take
# sign-off's rc corners, 1.12 and 0.88 of the nominal capacitance.
# Metal1 takes Metal2's figure.
set layer_capacitance {Metal1 1.306e-04 Metal2 1.306e-04 Metal3 1.608e-04 Metal4 1.479e-04 Metal5 1.626e-04}
set layer_resistance 4.40e-04
set wire_capacitance 1.519e-04

foreach corner [sta::scenes] {
  switch -glob $corner {
    slow* { set scale 1.12 }
    fast* { set scale 0.88 }
    default { set scale 1.0 }
  }
  dict for {layer capacitance} $layer_capacitance {
    set_layer_rc -corner $corner -layer $layer -resistance $layer_resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner $corner -signal -resistance $layer_resistance \
    -capacitance [expr {$wire_capacitance * $scale}]
  set_wire_rc -corner $corner -clock -resistance $layer_resistance \
    -capacitance [expr {$wire_capacitance * $scale}]
}

# Cut resistances of the technology LEF, in kOhm
foreach {via resistance} {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.004 TopVia2 0.0022} {
  set_layer_rc -via $via -resistance $resistance
}
