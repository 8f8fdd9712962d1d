# CORNER PARASITICS
# The platform's estimate is one nominal set with 2 ohm vias. Sign-off extracts with the
# kit's 20 ohm cuts and scales capacitance by 1.12 at the slow corners and 0.88 at the fast
# one, so repair is aimed at those figures.
set via_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set signal_rc {2.07259E-03 1.73072E-04}
set clock_rc {2.48603E-03 1.44812E-04}

foreach corner $::env(CORNERS) {
  set scale [expr {[string match fast* $corner] ? 0.88 : 1.12}]
  foreach {layer ohms farads} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
  }
  dict for {via ohms} $via_ohms {
    set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
  }
  set_wire_rc -corner $corner -signal -resistance [lindex $signal_rc 0] \
    -capacitance [expr {[lindex $signal_rc 1] * $scale}]
  set_wire_rc -corner $corner -clock -resistance [lindex $clock_rc 0] \
    -capacitance [expr {[lindex $clock_rc 1] * $scale}]
}
